#!/usr/bin/env python3
import argparse
import pathlib
import random

# Cell model for Verilator runs only. Sign-off supplies the kit's own, so the repository keeps none.
ICG_MODEL = """module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/unit/che_clock_gate")
    parser.add_argument("--model-dir", default="build/unit/host")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=5000)
    parser.add_argument("--flip", type=int, default=-1, help="cycle whose expected pulse is inverted")
    args = parser.parse_args()

    model_dir = pathlib.Path(args.model_dir)
    model_dir.mkdir(parents=True, exist_ok=True)
    (model_dir / "ICGx1_ASAP7_75t_L.sv").write_text(ICG_MODEL)

    # enable and scan_en are set in the high phase of cycle k and gate the edge that ends it
    rng = random.Random(args.seed)
    lines = []
    for cycle in range(args.cycles):
        enable = rng.randrange(2)
        scan_en = 1 if rng.random() < 0.2 else 0
        pulse = enable | scan_en
        if cycle == args.flip:
            pulse ^= 1
        lines.append(f"{enable} {scan_en} {pulse}\n")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "vectors.txt").write_text("".join(lines))


if __name__ == "__main__":
    main()
