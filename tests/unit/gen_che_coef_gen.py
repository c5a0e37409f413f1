#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model.che_model import (Config, average, coef_gen, equalize, pack_pair,  # noqa: E402
                             reestimate_subcarrier, slice)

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

# (THRESH, BLEND, TAPS, CHAN_EN) for copy 0 and copy 1
CONFIGS = {
    "default": [(4, 0xC0, 0x00400080, 0xFF), (6, 0x100, 0x00200100, 0xFF)],
    "extreme": [(0, 0x1FF, 0x01FF01FF, 0x5A), (15, 0, 0x00000000, 0xA5)],
    "mixed":   [(1, 0x101, 0x01FF0001, 0xFE), (8, 0x80, 0x000101FF, 0x7F)],
}


def code(value):
    return max(-32768, min(32767, int(round(value))))


def realistic(rng, subcarriers, symbols, m):
    """Samples and first-pass coefficients from a smooth channel, its pilot estimate and noise."""
    gain = rng.uniform(0.25, 2.0)
    phase = rng.uniform(-math.pi, math.pi)
    slope = rng.uniform(-0.3, 0.3)
    channel = [gain * (1 + 0.2 * math.sin(0.4 * j)) * cmath.exp(1j * (phase + slope * j))
               for j in range(subcarriers)]
    pilot_error = rng.uniform(0.0, 0.08)
    noise = rng.choice([0.0, 0.002, 0.01, 0.05])
    c1 = []
    for h in channel:
        estimate = h * (1 + complex(rng.gauss(0, pilot_error), rng.gauss(0, pilot_error)))
        c = 1 / estimate
        c1.append((code(c.real * 4096), code(c.imag * 4096)))
    cell = 1 << (12 - m)
    samples = []
    for j in range(subcarriers):
        for _ in range(symbols):
            # transmitted point at the slicer's scale, then back to a received code
            a = 2 * rng.randrange(-(1 << (m - 1)), 1 << (m - 1)) + 1
            b = 2 * rng.randrange(-(1 << (m - 1)), 1 << (m - 1)) + 1
            d = complex(a, b) * cell / 2 / 2048 * 0.9
            y = channel[j] * d * 0.5 + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            samples.append((code(y.real * 32768), code(y.imag * 32768)))
    return samples, c1


def random_minislot(rng, subcarriers, symbols):
    edges = [-32768, -32767, -1, 0, 1, 32767]
    samples = [(rng.choice(edges) if rng.random() < 0.1 else rng.randint(-32768, 32767),
                rng.choice(edges) if rng.random() < 0.1 else rng.randint(-32768, 32767))
               for _ in range(subcarriers * symbols)]
    c1 = []
    for _ in range(subcarriers):
        kind = rng.random()
        if kind < 0.08:
            c1.append((0, 0))
        elif kind < 0.16:
            c1.append((rng.choice(edges), rng.choice(edges)))
        elif kind < 0.4:
            c1.append((rng.randint(-64, 64), rng.randint(-64, 64)))
        else:
            c1.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    return samples, c1


def sizes(rng, profile, count):
    for _ in range(count):
        if profile == "narrow":
            yield rng.choice([(rng.randint(1, 16), 1), (rng.randint(1, 16), 2), (1, rng.randint(1, 4)),
                              (16, 1), (16, 2)])
        elif profile == "single":
            yield rng.choice([(1, 1), (1, 2), (2, 1), (1, rng.randint(1, 16)), (rng.randint(1, 16), 1)])
        else:
            yield rng.choice([(16, 16), (16, rng.randint(3, 16)), (rng.randint(1, 16), rng.randint(1, 16)),
                              (rng.randint(1, 16), rng.randint(3, 6)), (1, 16), (2, 16), (3, 7)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--config", choices=sorted(CONFIGS), default="default")
    parser.add_argument("--profile", choices=["wide", "narrow", "single"], default="wide")
    parser.add_argument("--minislots", type=int, default=200)
    parser.add_argument("--flip", type=int, default=None,
                        help="invert bit 0 of the refined coefficient of this subcarrier, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    registers = CONFIGS[args.config]
    configs = [Config(*registers[0]), Config(*registers[1])]

    minislot_lines = []
    sample_lines = []
    c1_lines = []
    estimate_lines = []
    c2_lines = []
    excluded = 0
    pilot_kept = 0
    for index, (subcarriers, symbols) in enumerate(sizes(rng, args.profile, args.minislots)):
        m = rng.randint(1, 6)
        channel = rng.randint(0, 7)
        copy = rng.randint(0, 1)
        config = configs[copy]
        if rng.random() < 0.6:
            samples, c1 = realistic(rng, subcarriers, symbols, m)
        else:
            samples, c1 = random_minislot(rng, subcarriers, symbols)

        decisions = [slice(equalize(c1[j // symbols], y), m) for j, y in enumerate(samples)]
        if rng.random() < 0.3:
            # decisions unrelated to the samples reach every point and reliability
            decisions = []
            for _ in samples:
                label_i = rng.randrange(1 << m)
                label_q = rng.randrange(1 << m)
                point = (2 * (label_i - (1 << (m - 1))) + 1, 2 * (label_q - (1 << (m - 1))) + 1)
                decisions.append(((label_q << m) | label_i, rng.randint(0, 15), point))

        averages = []
        for j in range(subcarriers):
            rows = range(j * symbols, (j + 1) * symbols)
            total_i, total_q, used = reestimate_subcarrier(
                [samples[k] for k in rows], [decisions[k] for k in rows], m, config.thresh)
            excluded += symbols - used
            averages.append(average((total_i, total_q), used) if used else None)
            h = averages[-1] if used else (0, 0)
            estimate_lines.append(f"{(used > 0) << 32 | pack_pair(h):09x}")
        pilot_kept += averages.count(None)
        c2 = coef_gen(c1, averages, config, channel)

        minislot_lines.append(f"{(index % 16) << 18 | copy << 17 | channel << 14 | m << 11 | (symbols - 1) << 4 | (subcarriers - 1):06x}")
        for y, (label, reliability, _) in zip(samples, decisions):
            sample_lines.append(f"{reliability << 44 | label << 32 | pack_pair(y):012x}")
        for c in c1:
            c1_lines.append(f"{pack_pair(c):08x}")
        for c in c2:
            word = pack_pair(c)
            if args.flip == len(c2_lines):
                word ^= 1
            c2_lines.append(f"{word:08x}")

    def write(name, lines):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("// generated by tests/unit/gen_che_coef_gen.py\n")
            handle.write("\n".join(lines) + "\n")

    # minislot: {slot, copy, channel, m, N - 1, S - 1}; sample: {reliability, label, y}
    write("minislots.hex", minislot_lines)
    write("samples.hex", sample_lines)
    write("c1.hex", c1_lines)
    write("estimates.hex", estimate_lines)
    write("c2.hex", c2_lines)
    cfg_lines = []
    for copy in range(2):
        thresh, blend, taps, chan_en = registers[copy]
        cfg_lines += [f"{thresh:08x}", f"{blend:08x}", f"{taps:08x}", f"{chan_en:08x}"]
    write("cfg.hex", cfg_lines)
    write("counts.hex", [f"{value:08x}" for value in
                         (len(minislot_lines), len(sample_lines), len(c1_lines), excluded, pilot_kept)])
    with open(os.path.join(args.out, "ICGx1_ASAP7_75t_L.sv"), "w") as handle:
        handle.write(ICG_MODEL)
    print(f"{len(minislot_lines)} minislots, {len(sample_lines)} samples, {len(c1_lines)} subcarriers "
          f"({args.config}, {args.profile}) in {args.out}")


if __name__ == "__main__":
    main()
