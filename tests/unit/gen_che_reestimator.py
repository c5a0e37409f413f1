#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model.che_model import average, estimate_sample  # noqa: E402

# A cell model for Verilator only. Sign-off brings its own, and the repository holds none.
ICG_MODEL = """module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""

EDGE_CODES = [-32768, -32767, -16384, -1, 0, 1, 16383, 32767]


def point_of(label, m):
    return 2 * (label - (1 << (m - 1))) + 1


def random_y(rng):
    kind = rng.random()
    if kind < 0.15:
        return rng.choice(EDGE_CODES), rng.choice(EDGE_CODES)
    if kind < 0.3:
        return rng.randint(-256, 255), rng.randint(-256, 255)
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def subcarriers(rng):
    """Yields (m, thresholds, samples), samples being (y, label_i, label_q, reliability)."""
    # every decision point of every order, with edge and random samples
    for m in range(1, 7):
        points = [(li, lq) for lq in range(1 << m) for li in range(1 << m)]
        rng.shuffle(points)
        while points:
            n = rng.randint(1, 16)
            chunk, points = points[:n], points[n:]
            yield m, None, [(random_y(rng), li, lq, rng.randint(0, 15)) for li, lq in chunk]

    # every count of used samples, including none, and every threshold
    for n in range(0, 17):
        for thresh in (0, 1, 8, 15):
            m = rng.randint(1, 6)
            count = rng.randint(max(n, 1), 16)
            used = set(rng.sample(range(count), n))
            samples = []
            for k in range(count):
                reliability = rng.randint(thresh, 15) if k in used else rng.randint(0, max(thresh - 1, 0))
                if k not in used and thresh == 0:
                    continue
                samples.append((random_y(rng), rng.randrange(1 << m), rng.randrange(1 << m), reliability))
            if samples:
                yield m, thresh, samples

    # saturation of the per-sample estimate and of the average, at both ends
    for m in range(1, 7):
        for sign in (1, -1):
            for n in (1, 2, 15, 16):
                samples = []
                for _ in range(n):
                    y = (sign * 32767 if sign > 0 else -32768, rng.choice([-32768, 32767]))
                    label = (1 << (m - 1)) if sign > 0 else (1 << (m - 1)) - 1
                    samples.append((y, label, rng.choice([label, (1 << (m - 1)) - 1]), 15))
                yield m, 0, samples

    # random subcarriers
    for _ in range(3000):
        m = rng.randint(1, 6)
        n = rng.choice([1, 1, 2, 3, 4, 5, 8, 15, 16, rng.randint(1, 16)])
        yield m, None, [(random_y(rng), rng.randrange(1 << m), rng.randrange(1 << m), rng.randint(0, 15))
                        for _ in range(n)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", type=int, default=None,
                        help="invert bit 0 of this expected estimate, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    thresholds = [4, 9]
    sample_lines = []
    estimate_lines = []
    excluded = 0
    pilot_kept = 0
    slot = 0
    channel = 0
    subcarrier = 0
    copy = 0
    minislot_size = rng.randint(1, 16)
    for m, forced, samples in subcarriers(rng):
        if forced is not None:
            thresholds[copy] = forced
        last_subcarrier = subcarrier == minislot_size - 1
        total_i = total_q = used = 0
        for k, (y, label_i, label_q, reliability) in enumerate(samples):
            label = (label_q << m) | label_i
            word = ((y[0] & 0xFFFF) | ((y[1] & 0xFFFF) << 16)
                    | label << 32 | reliability << 44 | m << 48 | subcarrier << 51
                    | (k == len(samples) - 1) << 55 | last_subcarrier << 56 | slot << 57
                    | copy << 61 | channel << 62 | thresholds[copy] << 65)
            sample_lines.append(f"{word:018x}")
            if reliability >= thresholds[copy]:
                g = estimate_sample(y, (point_of(label_i, m), point_of(label_q, m)), m)
                total_i += g[0]
                total_q += g[1]
                used += 1
            else:
                excluded += 1
        h = average((total_i, total_q), used) if used else (0, 0)
        pilot_kept += used == 0
        expected = ((h[0] & 0xFFFF) | ((h[1] & 0xFFFF) << 16) | (used > 0) << 32 | subcarrier << 33
                    | last_subcarrier << 37 | slot << 38 | copy << 42 | channel << 43)
        if args.flip == len(estimate_lines):
            expected ^= 1
        estimate_lines.append(f"{expected:012x}")

        # the configuration copy changes only between minislots
        if last_subcarrier:
            subcarrier = 0
            slot = (slot + 1) % 16
            channel = rng.randint(0, 7)
            copy = rng.randint(0, 1)
            minislot_size = rng.randint(1, 16)
        else:
            subcarrier += 1

    with open(os.path.join(args.out, "samples.hex"), "w") as handle:
        handle.write("// generated by tests/unit/gen_che_reestimator.py\n")
        handle.write("\n".join(sample_lines) + "\n")
    with open(os.path.join(args.out, "estimates.hex"), "w") as handle:
        handle.write("// generated by tests/unit/gen_che_reestimator.py\n")
        handle.write("\n".join(estimate_lines) + "\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write("// samples, estimates, excluded, pilot kept\n")
        for value in (len(sample_lines), len(estimate_lines), excluded, pilot_kept):
            handle.write(f"{value:08x}\n")
    with open(os.path.join(args.out, "ICGx1_ASAP7_75t_L.sv"), "w") as handle:
        handle.write(ICG_MODEL)
    print(f"{len(sample_lines)} samples, {len(estimate_lines)} subcarriers in {args.out}")


if __name__ == "__main__":
    main()
