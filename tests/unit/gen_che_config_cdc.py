#!/usr/bin/env python3
import argparse
import pathlib
import random

KINDS = {"load": 0, "counter": 1}
RESETS = {"core": 0, "host": 1, "both": 2, "both_core_last": 3, "both_host_last": 4}

HCLK_HALF_PS = 1250
CORE_HALF_PS = 471
ROUND_TRIP_PS = 40000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/unit/che_config_cdc")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--step-ps", type=int, default=500)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    # every crossing kind and reset kind, with the reset stepped through the whole round trip
    words = []
    for kind in KINDS.values():
        for reset in RESETS.values():
            for offset in range(0, ROUND_TRIP_PS, args.step_ps):
                hclk_half = HCLK_HALF_PS + rng.randint(-100, 100)
                core_half = CORE_HALF_PS + rng.randint(-30, 30)
                stretch = rng.randint(0, 2 * hclk_half)
                jitter = rng.randint(0, args.step_ps - 1)
                # half the resets last exactly their minimum length
                extra = 0 if rng.random() < 0.5 else rng.randint(1, 20000)
                long_lifetimes = 1 if rng.random() < 0.25 else 0
                words += [hclk_half, core_half, stretch, kind, reset, offset + jitter, extra, long_lifetimes]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scenarios.hex").write_text("".join(f"{w:08x}\n" for w in words))
    (out / "trials.txt").write_text(f"{len(words) // 8}\n")


if __name__ == "__main__":
    main()
