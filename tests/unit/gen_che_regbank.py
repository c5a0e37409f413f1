#!/usr/bin/env python3
import argparse
import pathlib
import random

WORDS = 12

TRANSFER, OTHER, IDLE, RESET, END = range(5)

BLOCK_ID = 0x43484501
CONFIG_MASK = {0x010: 0x0000000F, 0x014: 0x000001FF, 0x018: 0x01FF01FF, 0x01C: 0x000000FF}
CONFIG_RESET = {0x010: 0x00000004, 0x014: 0x000000C0, 0x018: 0x00400080, 0x01C: 0x000000FF}
COUNTERS = {0x020: 0, 0x024: 1, 0x028: 2}
READ_ONLY = [0x000, 0x004] + list(COUNTERS)

FLAG_BUSY = 1
FLAG_CORE_RESET = 2
FLAG_RESET_IN_WAIT = 4
FLAG_CHECK_DATA = 8

# wait states that a transfer taken while the bank's synchronizer holds it adds
HELD_WAITS = 2


class RegisterBank:
    def __init__(self):
        self.regs = dict(CONFIG_RESET)
        self.config_writes = 0

    def reset(self):
        self.regs = dict(CONFIG_RESET)


def pick_address(rng):
    roll = rng.random()
    if roll < 0.45:
        return rng.choice(list(CONFIG_MASK))
    if roll < 0.60:
        return rng.choice([0x000, 0x004])
    if roll < 0.75:
        return rng.choice(list(COUNTERS))
    if roll < 0.90:
        return rng.choice([0x008, 0x00C, 0x02C, 0x030, 0x011, 0x016, 0x01F, 0x022])
    return rng.randrange(0x1000)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/unit/che_regbank")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--flip", type=int, default=-1, help="first checked read at or after this entry expects one wrong bit")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    bank = RegisterBank()
    entries = []
    previous_config_write = False
    after_reset = False
    force_idle = False

    for _ in range(args.count):
        entry = [0] * WORDS
        roll = rng.random()
        if force_idle:
            kind = IDLE
        elif after_reset:
            kind = TRANSFER
        elif roll < 0.80:
            kind = TRANSFER
        elif roll < 0.88:
            kind = OTHER
        elif roll < 0.98:
            kind = IDLE
        else:
            kind = RESET
        force_idle = False
        entry[0] = kind

        if kind == OTHER:
            entry[1] = 0x800
            entry[2] = rng.randrange(2)
            entry[3] = 2
            entry[4] = 2
            entry[5] = rng.getrandbits(32)
            entry[6] = rng.randrange(5)
        elif kind == RESET:
            entry[6] = rng.randrange(4, 9)
            bank.reset()
        elif kind == TRANSFER:
            address = pick_address(rng)
            write = rng.random() < 0.45
            size = 2 if rng.random() < 0.9 else rng.choice([0, 1, 3, 4, 5, 6, 7])
            # the first transfer after a reset always lands while the bank is still held
            trans = rng.choice([2, 3]) if after_reset or rng.random() < 0.92 else rng.choice([0, 1])
            data = rng.getrandbits(32)
            flags = 0
            if rng.random() < 0.3:
                flags |= FLAG_BUSY
            if rng.random() < 0.1:
                flags |= FLAG_CORE_RESET
            delay = rng.randrange(11)
            value = rng.getrandbits(32)
            entry[1:9] = [address, int(write), size, trans, data, delay, flags, value]

            held = HELD_WAITS if after_reset and trans >= 2 else 0
            waits = held
            response = 0
            read_data = 0
            check_data = False
            error = trans >= 2 and (size != 2 or address not in CONFIG_MASK and address not in READ_ONLY
                                    or write and address not in CONFIG_MASK)
            if trans < 2:
                pass
            elif error:
                response = 1
                waits += 1
            elif write:
                bank.regs[address] = data & CONFIG_MASK[address]
                bank.config_writes += 1
            else:
                check_data = True
                if address in COUNTERS:
                    if not flags & FLAG_CORE_RESET:
                        if rng.random() < 0.1:
                            flags |= FLAG_RESET_IN_WAIT
                            read_data = 0
                        else:
                            read_data = value
                        waits += delay + 1
                        force_idle = True
                elif address == 0x000:
                    read_data = BLOCK_ID
                elif address == 0x004:
                    busy = 1 if flags & FLAG_BUSY or previous_config_write else 0
                    core_reset = 1 if flags & FLAG_CORE_RESET else 0
                    read_data = core_reset << 1 | busy
                else:
                    read_data = bank.regs[address]
            if check_data:
                flags |= FLAG_CHECK_DATA
            entry[7] = flags
            entry[9] = response
            entry[10] = read_data
            entry[11] = waits

        previous_config_write = (kind == TRANSFER and entry[4] >= 2 and not entry[9] and entry[2] == 1)
        after_reset = kind == RESET
        entries.append(entry)

    if args.flip >= 0:
        flipped = next(i for i in range(args.flip, len(entries)) if entries[i][7] & FLAG_CHECK_DATA)
        entries[flipped][10] ^= 1
    entries.append([END, bank.config_writes] + [0] * (WORDS - 2))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "vectors.hex").write_text("".join(f"{w:08x}\n" for e in entries for w in e))
    (out / "entries.txt").write_text(f"{len(entries)}\n")


if __name__ == "__main__":
    main()
