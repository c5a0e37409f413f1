# che: upstream OFDMA decision-directed channel re-estimator

`che` is the channel re-estimator of a cable headend's upstream receiver, shared by all eight
upstream OFDMA channels. It takes whole minislots from the frame-transpose buffer with the pilot
estimator's first-pass coefficients, equalizes and slices every sample, re-estimates each
subcarrier's channel from those decisions, smooths it across frequency, blends it with the pilot
estimate and inverts it into a refined coefficient, then equalizes and slices every sample a second
time for the LDPC demapper. The refined coefficients also leave the block. It is built flat on
ASAP7 at 1.0625 GHz with ten `fakeram_256x64` macros, and two lanes (one per pass) give one sample
per cycle.

![che, final layout of run 18 by unit](doc/che_units.png)

The final layout of run 18, drawn by `make picture-units`. Each unit's cells have a colour of their
own. A cell that keeps no unit name in the flat netlist takes the unit of the nearest register
through its nets, and the clock tree buffers are light grey. The ten macros form the row along the
south edge, labelled bank.half, with the decision and coefficient macros in the middle. North pins
are coloured by stream (ms red, fc green, dec blue, rc orange) and the other pins are black. The
dark vertical lines are the M9 straps and the brown horizontal lines the M8 straps. The routed view
is `runs/che_final.png`.

## Status

The current release is 1.2 (`runs/28_release_1_2_signoff.rst`), and it is **signed off**.
Release 1.2 is release 1.1's frozen layout with a functional ECO that sets and clears the AHB-Lite
response flops from `hresetn`, so that `hreadyout` is high and `hresp` OKAY at the pins from the
fall of a bus reset, as AHB-Lite asks (`doc/eco.rst`, `runs/26_response_eco.rst`). Run 28 rebuilt
the frozen layout from an empty build folder (`make finish` at commit 021e532, the same databases
as run 22's), and then one `make -k -j 4 signoff ECO_SIGNOFF_ARGS=--record` on that clean checkout
at commit b38e28e gave `SIGNOFF PASS che: 29 passed` on the frozen layout and `SIGNOFF PASS
che_eco: 29 passed` on the ECO's, with every project check passing on both layouts (make exit 0,
1 h 2 min). The ECO added 6 cells, removed 2, moved or resized none and routed 12 nets again,
its plan's figures: the new cells stand where no frozen wire meets their own shapes, and the
router routes the twelve nets with every other net held (`doc/eco.rst`, Places and Routing
rounds). Release 1.2's first layout, run 27 (`runs/27_release_1_2.rst`), had missed the nets goal
by one. On run 28's build, `signoff run signoff/che_eco.toml --release` at commit 7205521 gave
`SIGNOFF PASS che_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`, and `make
handoff` built every view of the ECO's layout, with `scripts/check_views` passing.

Release 1.1 stays buildable: make rebuilds its frozen layout (runs 27 and 28 rebuilt it from an
empty build folder to the same bytes as run 22), `signoff/che.toml` judges it, and `make handoff
HANDOFF_LAYOUT=base` builds its views. In that layout `hreadyout` and `hresp` keep their value from
the fall of `hresetn` to the first `hclk` edge, which release 1.2 mends.

Release 1.1 (`runs/24_release_1_1.rst`) was the
layout of run 22 with timing models that bound the block's sign-off timing in both modes, and mode
`shift` timed with `scan_en` free, so that the enable network and the capture cycle are timed
(`runs/23_scan_enable_timing.rst`). Shift passed with `scan_en` timed, so the layout did not
change. `signoff run signoff/che.toml --release` on it, from commit b114a6b, gave
`SIGNOFF PASS che: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and
`make handoff` from a clean checkout of commit 939dfde built every view, with `scripts/check_views`
passing. Run 25 (`runs/25_clean_checkout_1_1.rst`) then ran `make -k -j 4 signoff` on a fresh
clone of commit 939dfde with an empty build folder: `SIGNOFF PASS che: 28 passed` (the lock check
not applicable in a clone without the locked limits beside it), the project's own checks passing,
in 1 h 58 min. It rebuilt every database of run 22 to the same bytes, and `make handoff` on it gave
the same models.

Run 22 (`runs/22_clean_checkout.rst`) ran `make -k -j 4 signoff` on a fresh clone of commit
3c9ba4e with an empty build folder, and the sign-off command's verdict was
`SIGNOFF PASS che: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
with the project's own checks passing (`make signoff` exit 0, 2 h 31 min). Its databases, from
placement to the final layout, are the same files as those of run 18 (`runs/17_closure.rst`,
commit 4bd56d8), and its figures equal run 18's. That layout was release 1.0
(`runs/19_release_1_0.rst`). The table below names run 22 for the frozen layout, runs 23 and 24 for
the shift timing and the models, and run 28 for release 1.2's ECO layout, whose figures equal the
frozen layout's except where the table says. `signoff/pending` holds one item of the project's own
that the command does not judge (the clock tree's group spread against the plan's target).

## RTL freeze

The RTL is frozen at commit 68de1fb. From then on an RTL change needs a reason from a report, a
review or a failing test. Two have been made since. Run 12 found low bits of carry-save registers
in five places whose value reaches no output, they were removed, and the new RTL was proved equal
to the old. The register bank's two response flops take `hresetn` from its pin, so that
`hreadyout` and `hresp` are idle from the first `hclk` edge of a bus reset (`doc/interface.rst`,
Resets). Release 1.2 changes them again as a functional ECO, with the frozen RTL left as it is: the
patch `eco/che_regbank.patch` sets and clears them asynchronously from the pin (`doc/eco.rst`). The outline that 52% utilization gives on the frozen netlist after scan is derived in
`doc/plan.rst` (Outline): die 293.22 x 146.61 um, 42,988.98 um2.

## Planned size

The specification estimated about 50,000 cells. The first synthesis at two lanes (run 01) mapped
108,545, and the planned size was corrected to about 100,000 cells, the `cells = 100000` of the
limit file. By unit, run 01's hierarchical synthesis gives the coefficient generator 34% of the
cells, the sequencer 22%, the re-estimator 16%, the egress buffers 13% and the two lanes with their
slicers 12%. The design plan gives the table by unit (Planned size). The frozen RTL synthesizes to
99,104 cells in run 11.

## Targets and measured results

Layout figures are from the sign-off command in run 22 on commit 3c9ba4e, one `make signoff` from
an empty build folder, with extracted parasitics (run 18 on commit 4bd56d8 gave the same
figures). Slack is the worst over both modes. Bench, mutant and coverage figures are from the same
run.

| target | specification | measured | source |
|---|---|---|---|
| clk_core | 1.0625 GHz (941.18 ps), setup at SS with 28 ps uncertainty and 5% derate | worst setup +10.0 ps at SS (TT +126.3, FF +173.9) in func; +532.8 ps at SS in shift | run 22, sign-off `slack`; shift with `scan_en` timed, run 23 |
| hold | 8 ps uncertainty, SS, TT and FF | worst hold +1.0 ps at FF (SS +3.3, TT +2.7), the same in both modes | run 22, sign-off `slack`; run 23 |
| scan enable and capture | scan shift at 100 MHz, shift budget 3.0 ns | `scan_en` timed against both shift clocks in mode shift; at its 14,838 enable pins hold +117.0 ps at FF (SS +164.3), setup +5,972.9 ps at SS | run 23, sign-off `slack`, `make scan-enable-paths` |
| timing models | a timing model in the hand-off | `_max` and `_min` Liberty models of func and shift at SS, TT and FF from the sign-off timing; against it 0.00 ps worst optimism and 1.04 ps worst pessimism at 5 and 15 fF (release 1.0: up to 74.1 ps optimistic) | run 24, `scripts/check_views` |
| hclk | 400 MHz, asynchronous | met in both modes | run 22 |
| clock tree | clock-pin slew at most 60 ps (SDC) | 44.8 ps worst at TT (sign-off `clocks`); 57.0 ps worst at SS over every tree pin, both modes and three corners (`scripts/clock_slew`) | run 22 |
| skew | port registers near the clock's mean arrival | port skew 45.4 ps, clock skew 71.2 ps; sign-off `clocks` passes 16 of 16 | run 22 |
| throughput | one 256-sample minislot every 256 cycles at two lanes | `minislot_cycles` 256 | bench `workload` |
| latency | at most 180 cycles | `latency_cycles` 149 (last ms beat to first dec beat, full size); `one_row_latency_cycles` 148 for a one-row minislot, counted from the earliest first-pass start that its ms beat and the minislot before it allow (five cycles after the ms beat when it comes alone); from the ms beat itself 153, or 157 with three or four subcarriers, by the Timing rules of the interface specification, because its fc beat can only follow the ms beat | run 28, bench `latency` (`runs/signoff.csv`) |
| sustained rates | L/2 samples per cycle | 16 x 3, 16 x 4, 16 x 5, 16 x 6 at one row per frame (48, 64, 80, 96 cycles) | bench `rates` |
| memories | ten `fakeram_256x64`, no `fakeram_256x128` | ten placed; `scripts/check_no_256x128` reads 58 netlists, layouts and databases in `make signoff` and the ten hand-off views, none names it | run 22 |
| size | about 100,000 cells planned (the specification's estimate of 50,000, corrected by run 01); logic cells at most 1.5 times that | 99,615 cells synthesized (91,360 logic); 100,497 placed in the final layout, 3,114 of them hold buffers (run 11: 6,643) | run 22, sign-off `size` |
| utilization | 52%, cells and macro LEF area over the core, 2:1 | 52.49% at the floorplan, 53.25% in the final layout; die 293.22 x 146.61 um | run 22, `scripts/check_cells` |
| SLVT share | at most 25% of cells | 3.31% (none in the clock tree) | run 22, `scripts/check_cells` |
| routing | signals M2 to M7, power M8 and M9 | 561,131 um of wire, 1,023,652 vias, 0 router violations, no overflow at global route | run 22 |
| DRC | no rule beyond a stock block's | 0 violations; 28,201 stock markers not judged | run 22, sign-off `drc` |
| LVS | cells, opens, shorts, ports, wells | 7 of 7 pass | run 22, sign-off `lvs` |
| antennas | | not applicable: the kit has no antenna rules; the flow's own check found none | run 22 |
| power | 4 mW per macro for IR | 76.9 mW in all (macros 40.0, clock 9.2, leakage 1.4) at TT, the command's default power corner | run 22, sign-off `power` |
| static IR drop | at most 3% per rail | VDD 1.47% (10.3 mV), VSS 2.23% (15.6 mV) | run 22, sign-off `ir` |
| scan | full scan, 16 chains | chains 0 to 14 of 978 to 979 flops, chain 15 of 147 (hclk); every chain shifts with no wrong bit on the final netlist | run 22, `scripts/scan_shift` |
| reset | no control output unknown after reset | passes in both release orders | run 22, `scripts/four_state_reset` |
| equivalence | final netlist equal to the synthesized one and to the RTL | equiv 6 of 6, rtl 6 of 6 (14,829 registers), gatesim 24 of 24 | run 22 |
| port budgets | ms 380, fc 470, dec 425, rc 520 ps; AHB 1.0 ns; 3.0 ns in shift | constrained with `at_mean_arrival`; met | run 22; `scan_en` run 23 |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 | run 22, sign-off `mutants` |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | run 22, sign-off `coverage` |
| AHB-Lite reset response (release 1.2) | `hreadyout` high and `hresp` OKAY during a bus reset (AHB-Lite, section on reset); within 1.5 ns of the fall of `hresetn` | set and cleared by the pin: 196.1 ps at SS, 101.6 ps at FF from the pin to `hreadyout`; the ECO's bench passes 12 of 12 runs, and fails `ahb`, `reset_host` and `reset_both` on the frozen RTL; `reset_release_async` proved | run 28, `make eco-report`, sign-off `bench`, `make eco-bench-frozen`, `make eco-proofs` |
| ECO of release 1.2 | the plan's 6 cells added, 2 removed, 0 resized, 12 nets routed again | 6 added, 2 removed, 0 resized, 0 moved, 12 nets routed again; ports, pins, pin order, outline, placement and clock tree kept; every sign-off check of `signoff/che_eco.toml` passes (29), with the same worst setup and hold as release 1.1 and 561,137 um of wire, 1,023,713 vias | run 28, sign-off `frozen` and `goals` |

## Hand-off views

`make handoff`, after `make signoff`, builds every view of release 1.2, the ECO's layout, into
`build/handoff` from the database and GDS whose hashes its sign-off run recorded (with
`HANDOFF_LAYOUT=base`, those of release 1.1's frozen layout): the GDS, a LEF abstract (`che.lef`), Liberty timing
models of modes func and shift at SS, TT and FF (`che_func_SS_max.lib` with the latest figure of
every arc and `che_func_SS_min.lib` with the earliest, and so on, read as the late and early
library of a corner), the final netlist with and without physical cells, SPEF for each corner, the
SDC of each mode and corner as read at sign-off, and the pin order (`flow/che.pins`, the order that
the floorplan reads). The models' arcs are the block's sign-off timing with its derates, read by
`scripts/port_timing.tcl` and written by `flow/bound_models.py`. `scripts/check_views` then holds
the LEF, the models and the netlist to the same ports and every arc of every model to that timing
(at most 1 ps optimistic, and pessimistic within a bound from the table steps), and fails on a bad
input (`make test-views`). `make model-top` reads the models around one instance as a chip does.
No view is committed. `doc/integration.rst` has the integration notes, with what the chip applies
to the models and what it must not apply twice, and `doc/memory_change.rst` the note on the memory
change.

## Documents

- `doc/interface.rst`: the specification of everything seen at the ports and registers
- `doc/plan.rst`: the design plan, with the row pipeline, memories, clocks, resets and test
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them
- `doc/verification.rst`: the model, the vectors and the testbench runs
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, modes and what the views leave out
- `doc/memory_change.rst`: the rebanking of the sample memory after the 256x128 was withdrawn
- `doc/eco.rst`: the functional ECO of release 1.2, its patches, plan and stage
- `runs/`: one record for each run that decided something, and `runs/runs.csv`

## Building and testing

The test command is `make ci`. It runs the model's tests, the unit testbenches, the sign-off
command on the lock, the design and the bench, the flow through global placement with the
project's floorplan, constraint and memory checks, and the sign-off command's early checks on the
placed database. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make eco`, `make finish` (each stage saves a database and reruns when the content of
its inputs changes), `make signoff` (the level from a clean checkout to GDS, then the sign-off
command on every group and the project's own checks, best as `make -k -j 4 signoff`), `make unit`,
`make test` and `make test-checks` (each project check on its bad input), `make cell-count`,
`make picture`, `make picture-units` (the picture above), `make ir-estimate` (the flow's drop
analysis on a database, to judge a grid before routing), `make handoff`, `make test-views`,
`make model-top` and `make scan-enable-paths` (the ten worst paths from `scan_en` at SS and FF),
`make proofs` (SymbiYosys proofs of the two surviving control mutants and of the response flops
at a bus reset, about 8 minutes, outside CI), and `make worst-paths` (the ten worst setup
endpoints at SS and hold endpoints at FF of the last sign-off run in each mode, with their start and
end units, as tables for a run record).

The project's own checks in `make signoff`, on the frozen layout and again on the ECO's:
`scripts/scan_shift` (every chain of the final netlist in shift mode), `scripts/four_state_reset`
(Icarus, from all-unknown flops, both release orders), `scripts/clock_slew` (the slew at every pin
of both clock trees, both modes, three corners, on the extracted layout), `scripts/check_cells`
(SLVT share and utilization) and `scripts/check_no_256x128`.

The ECO of release 1.2 (`eco/eco.mk`): `make eco-sources` (the patched copy under
`build/eco/src`), `make eco-synth`, `make eco-layout` and `make eco-finish` (the stage on the frozen
database and the final views of the variant `eco`), `make eco-signoff` (the sign-off command on
`signoff/che_eco.toml` and the project's checks on the ECO's layout; `make signoff` runs it),
`make eco-proofs` and `make eco-four-state` (the proofs and the four-state run on the patched
copy), `make eco-bench-frozen` (the patched bench on the frozen RTL, which must fail on the response
checks) and `make eco-report` (the response paths before and after, on both sign-off runs'
parasitics). CI runs the ECO configuration's lock, design and bench checks, the four-state run and
`make eco-bench-frozen` beside its other checks. Each is seen failing on a bad input (`make test`, `make test-checks`,
`make scan-shift-broken`), and `make signoff` fails when one fails.

Tools that the project needs, all on the build machine: the `signoff` command (the project's
sign-off; its checks are not copied or wrapped here), OpenROAD-flow-scripts with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and Python 3 with pytest.
The flow's set-up step builds the memory list from the installed platform without
`fakeram_256x128`, and `scripts/check_no_256x128` fails if any netlist or database names it.

## Open items

- The ECO stage leans on three behaviours of the router (`doc/eco.rst`, Routing rounds): it keeps
  the design that it first reads for the rest of a session, so the places check and each routing
  round run in processes of their own; it cannot write its result for special nets' pins, so the
  675 port nets are not held (the restore step gives 7 changed nets their frozen wiring back in
  run 28) and the held nets' pins and global-routing guides leave them while it runs; and it does
  not price M2's corner spacing against held wiring, so its checker judges each round and marked
  neighbours stay plain in the next (three rounds in run 28). The held nets come back without
  their global-routing guides, which no later step reads.
- Of the ECO stage's own guards, only the places check was run on a spoiled input
  (`make eco-places-bad`). The rounds' conflict check fired on the real layout (2 and 1 conflicts
  in run 28's first two rounds); the restore step's checks (the 12 nets of the stage, and no
  marker between a restored net and the new wiring) were not run on a spoiled input. The restore
  step's window check covers 15 um round the new cells, and the rounds' check the box of the
  stage's pins, 2 um round it; the sign-off `routing` check covers the die.
- No gate-level simulation with delays of a bus reset on the ECO layout was run.
- `signoff/pending`, `clock_skew`: the clock tree's register groups end 30.0 ps apart at SS after
  the repair that follows the tree (the plan's target is 25 ps), with the free tree the latest.
  At FF sign-off's port reference register lies 50 ps before the free-tree port registers, and the
  ECO mends the input-port hold paths that this leaves (228 buffers). Hold at FF is +1.0 ps.
- Release 1.1's frozen layout keeps its AHB-Lite miss: `hreadyout` and `hresp` keep their value
  from the fall of `hresetn` to the first `hclk` edge. Release 1.2's ECO mends it, and the row
  `ahb_reset_first_edge` has left `signoff/pending`.
- The ECO's path from `hresetn` through the response flops' set and clear to `hreadyout` and
  `hresp` is not timed by the sign-off command, because OpenSTA leaves preset and clear arcs out
  by default. `make eco-report` times it with those arcs enabled: 196.1 ps at SS and 101.6 ps at FF
  (run 28), against the specification's 1.5 ns. The SDC's bound for it, counted from the port
  reference register's clock, is 1,529.9 ps at SS, about 30 ps looser than 1.5 ns
  (`doc/eco.rst`, Timing).
- The ECO's bench checks the response at every `hclk` edge after a fall of `hresetn`, 20 ps after
  the fall included, which the RTL and the zero-delay gate simulation meet and which is stricter
  than the specification's 1.5 ns. The proof `reset_release_async` covers the release up to the end
  of the synchronized reset, and the bench the rest.
- The ECO's detailed routing runs at a clip of 14 gcells, because at the router's default clip an
  ECO on this design needs more than 30 GB; it calls the router's internal step command.
- Two control mutants survive in the sign-off command's figures. `make proofs` proves 101
  equivalent, and 96 equivalent under three premises on the coefficient generator's inputs, which
  are checked only for 64 cycles after a reset (`doc/verification.rst`, Mutants).
- The models' setup and hold are scalars at the slew that the sign-off driver gives at each pin;
  a much weaker driver at the chip is not covered. The models carry no arc at `rst_core_n` and
  `hresetn`, which the block bounds by `set_max_delay`; the integration notes give the chip's
  budget for them instead.
- `scripts/check_views` compares the models with the project's own OpenSTA session on the sign-off
  SDC, SPEF and libraries (`scripts/port_timing.tcl`), not with the sign-off command's reports. The
  models were read by OpenSTA alone.
- In mode shift the functional crossings between `hclk` and `clk_core` keep their bound and are
  not timed for hold between the clocks, as in func. A capture that pulses both clocks on one edge
  leaves those paths unchecked, and no gate-level simulation of a capture cycle was run.
- The four-state run simulates the RTL after Yosys has turned it into plain Verilog, because Icarus
  does not read some of its constructs.
- The power grid keeps M5 straps (0.216 um, 5.6% of M5's tracks), because pdngen cannot stack from
  the rails to M8 straps that run parallel to them (`runs/02_power_grid.rst`; `doc/plan.rst`,
  Power grid). Signals stay on M2 to M7.
