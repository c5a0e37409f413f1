# che: upstream OFDMA decision-directed channel re-estimator

`che` is the channel re-estimator of a cable headend's upstream receiver, shared by all eight
upstream OFDMA channels. It takes whole minislots from the frame-transpose buffer with the pilot
estimator's first-pass coefficients, equalizes and slices every sample, re-estimates each
subcarrier's channel from those decisions, smooths it across frequency, blends it with the pilot
estimate and inverts it into a refined coefficient, then equalizes and slices every sample a second
time for the LDPC demapper. The refined coefficients also leave the block. It is built flat on
ASAP7 at 1.0625 GHz with ten `fakeram_256x64` macros, and two lanes (one per pass) give one sample
per cycle.

![placed che](runs/che_placed.png)

The block is **not signed off**. This landing reaches global placement; clock tree, routing, GDS
and the full sign-off run are the next milestone.

## Targets and measured results

Figures from the bench are from the sign-off command's bench, mutant and coverage runs on commit 0de1595 (RTL of 68de1fb). Layout figures
are from run 08 (`runs/08_port_logic.rst`) on the same RTL, at the slow corner (SS, 0.63 V, 100 C)
with placement parasitics and ideal clocks, after the flow's setup repair. Nothing past placement
has been run.

| target | specification | measured | source |
|---|---|---|---|
| clk_core | 1.0625 GHz (941.18 ps), setup at SS with 28 ps uncertainty and 5% derate | WNS 0.00 ps, TNS 0.00 after placement and setup repair; -75 ps before repair | run 08 |
| hclk | 400 MHz, asynchronous | met at placement | run 08 |
| hold at SS and FF | 8 ps uncertainty | not run (no clock tree yet) | |
| throughput | one 256-sample minislot every 256 cycles at two lanes | `minislot_cycles` 256 | bench `workload` |
| latency | at most 180 cycles | `latency_cycles` 149 (last ms beat to first dec beat, full size); 138 by the requirements' definition for a one-row minislot, the worst case | bench `latency`, `doc/interface.rst` |
| sustained rates | L/2 samples per cycle | 16 x 3, 16 x 4, 16 x 5, 16 x 6 at one row per frame (48, 64, 80, 96 cycles); one-symbol minislots 0.5 | bench `rates`, `mixed` |
| memories | ten `fakeram_256x64`, no `fakeram_256x128` | ten placed; check passes | run 09 |
| size | about 50,000 cells (plan estimate); limit file 100,000 | 95,834 cells after repair (108,600 at first synthesis) | run 08, run 01 |
| utilization | 52%, cells and macro LEF area over the core, 2:1 | 51.9%, die 293.22 x 146.61 um | run 09 |
| SLVT share | at most 25% of cells | 3.1% | run 08 |
| routing layers | signals M1 to M7, power M8 and M9 | set in the flow; not routed yet | `flow/config.mk` |
| static IR drop | at most 3% per rail | not run | |
| scan | full scan, 16 chains | chains 0 to 14 of 978 to 979 flops, chain 15 of 150 (all hclk flops) | run 08 |
| port budgets | ms 380, fc 470, dec 425, rc 520 ps; AHB 1.0 ns | constrained with `at_mean_arrival`; met at placement | run 08, early sign-off |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 | sign-off `mutants`, commit 0de1595 |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | sign-off `coverage`, commit 0de1595 |


## Documents

- `doc/interface.rst`: the specification of everything seen at the ports and registers
- `doc/plan.rst`: the design plan, with the row pipeline, memories, clocks, resets and test
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them
- `doc/verification.rst`: the model, the vectors and the testbench runs
- `runs/`: one record for each run that decided something, and `runs/runs.csv`

## Building and testing

The test command is `make ci`. It runs the model's tests, the unit testbenches, the sign-off
command on the lock, the design and the bench, the flow through global placement with the
project's floorplan, constraint and memory checks, and the sign-off command's early checks on the
placed database. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make unit`, `make test` (each
project check on its bad input), `make cell-count`, `make picture`.

Tools that the project needs, all on the build machine: the `signoff` command (the project's
sign-off; its checks are not copied or wrapped here), OpenROAD-flow-scripts with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and Python 3 with pytest.
The flow's set-up step builds the memory list from the installed platform without
`fakeram_256x128`, and `scripts/check_no_256x128` fails if any netlist or database names it.

## Open items

- Clock tree, routing, GDS and the whole sign-off run in both modes have not been run. Hold, the
  clock-pin slew, port skew, DRC, LVS, antennas, power and static IR drop have no figure yet.
- The cell count is about twice the plan's estimate of 50,000. `LANES` stays at 2, the nearest
  allowed value; a third lane is not built.
- `make four-state` (Icarus, from all-unknown flops, both release orders) and `make scan-shift`
  (every chain of the placed netlist in shift mode; 979, 978 and 150 flops, no wrong bit) pass, each
  seen failing on its bad input. The four-state run simulates the RTL after Yosys has turned it
  into plain Verilog, because Icarus does not read some of its constructs. The clock-pin slew
  script waits for the clock tree.
- The power grid adds thin M5 straps, because pdngen cannot stack from the M1 rails to M8 straps
  that run parallel to them (`runs/02_power_grid.rst`). Signals still stay on M1 to M7.
- Five mutants survive (two rounding bits in the generator's multipliers, three control
  conditions); see `doc/verification.rst`.
- Misses stand in `signoff/pending`.

