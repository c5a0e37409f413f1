export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Detailed routing is most of the run, so it gets more threads. Both counts are fixed, because a
# run repeats exactly only at the same count.
ROUTE_CORES ?= 12
FLOW_VARIANT ?= base
PYTHON ?= python3
OPENROAD ?= openroad
# The picture needs the Python that has the klayout module.
PYTHON_EXE ?= $(PYTHON)

PROJECT_DIR := $(CURDIR)
WORK_HOME := $(PROJECT_DIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/che/$(FLOW_VARIANT)
PLACED := $(RESULTS)/3_3_place_gp.odb
REPAIRED := $(RESULTS)/3_6_place_repaired.odb

RTL_FILES ?= $(shell $(PYTHON) flow/design_files.py design.json)

# The platform overwrites DONT_USE_CELLS from the design's configuration, so it is set here.
# DFFHQx4 has no scan twin, and the flops stay LVT, so timing repair may not swap them to RVT or SLVT.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# The flow runs one step at a time. Under make -j its goals (do-3_4_place_resized do-3_5_place_dp)
# would run side by side, and from an empty folder its copy of 2_1_floorplan.sdc has no rule until
# the floorplan step has written that file.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

SLOW_LIBS = $$($(ORFS) print-SLOW_LIB_FILES | sed -n "s/^SLOW_LIB_FILES: //p")

.PHONY: setup synth floorplan place repair cts grt route eco finish signoff signoff-run scan-shift-final check-no-256x128-final placed-timing check-place check-floorplan check-no-256x128 \
  cell-count power-sources ir-estimate early picture picture-units test clean ci unit four-state scan-shift scan-shift-broken worst-paths \
  proofs mutant-proofs

# SET-UP
setup: $(WORK_HOME)/memories.mk

$(WORK_HOME)/memories.mk: flow/memories.py
	$(PYTHON) flow/memories.py $(FLOW_HOME) $@

# FLOW
synth: setup
	$(ORFS) synth

floorplan: setup
	$(ORFS) floorplan

# STAGES
# Each stage after global placement saves a database and reruns when the content of its inputs
# changes (flow/stamp), so that a fresh checkout beside a kept build folder redoes nothing. The
# flow's own synthesis and placement steps follow its file dates.
STAMPS := $(RESULTS)/stamps
FLOW_SETTINGS := flow/config.mk constraints/che.sdc

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha: FORCE
	flow/stamp $@ $(filter-out FORCE,$^)

# Through global placement, then the checks that the placed database must pass before routing.
place: $(PLACED)
	$(MAKE) --no-print-directory check-place check-floorplan check-no-256x128

$(PLACED): FORCE setup
	$(ORFS) 3_3_place_gp

# Resizing and legalization as the flow has them, then setup repair on the legal placement.
repair: $(REPAIRED)

$(STAMPS)/repair.sha: $(PLACED) flow/repair_setup.tcl $(FLOW_SETTINGS)

$(REPAIRED): $(STAMPS)/repair.sha
	rm -f $@
	$(ORFS) do-3_4_place_resized do-3_5_place_dp
	mkdir -p $(WORK_HOME)/logs/asap7/che/$(FLOW_VARIANT)
	CHE_ODB=$(RESULTS)/3_5_place_dp.odb CHE_SDC=constraints/che.sdc CHE_LIBS="$(SLOW_LIBS)" CHE_REPAIRED=$@ \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" DETAIL_PLACEMENT_ARGS="-max_displacement {500 200}" \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/repair_setup.tcl \
	  2>&1 | tee $(WORK_HOME)/logs/asap7/che/$(FLOW_VARIANT)/3_6_place_repaired.log; test -f $@

# Clock tree on the repaired placement. The flow's own post-placement copy is replaced by it.
CTS := $(RESULTS)/4_cts.odb
cts: $(CTS)

$(STAMPS)/cts.sha: $(REPAIRED) flow/cts_pre.tcl flow/cts_post.tcl flow/cts_balance.tcl \
  flow/release_channels.tcl $(FLOW_SETTINGS)

$(CTS): $(STAMPS)/cts.sha
	rm -f $@
	cp $(REPAIRED) $(RESULTS)/3_place.odb
	cp $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	test -f $@

# Global routing with the flow's repair, then detailed routing and filler cells.
GRT := $(RESULTS)/5_1_grt.odb
ROUTED := $(RESULTS)/5_route.odb
grt: $(GRT)
route: $(ROUTED)

$(STAMPS)/grt.sha: $(CTS) $(FLOW_SETTINGS)

$(GRT): $(STAMPS)/grt.sha
	rm -f $@
	$(ORFS) do-5_1_grt
	test -f $@

$(STAMPS)/route.sha: $(GRT) $(FLOW_SETTINGS)

$(ROUTED): $(STAMPS)/route.sha
	rm -f $@
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	test -f $@

# ECO on the routed database. flow/eco.tcl extracts the layout at both corners and lists the
# threshold-voltage swaps and hold buffers (settings in flow/eco.mk); flow/eco_apply.tcl applies them
# to the routed database in a session that has not extracted it, routes the touched nets again and
# writes 5_4_eco.odb; flow/eco_check.tcl reports the slack of the result on its own extraction.
include flow/eco.mk
ECO := $(RESULTS)/5_4_eco.odb
ECO_EDITS := $(RESULTS)/5_4_eco_edits.txt
eco: $(ECO)

$(STAMPS)/eco.sha: $(ROUTED) flow/eco.tcl flow/eco_apply.tcl flow/eco_check.tcl flow/eco.mk $(FLOW_SETTINGS)

$(ECO): $(STAMPS)/eco.sha
	rm -f $@ $(ECO_EDITS)
	$(ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(ECO_EDITS)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_apply run
	test -f $@
	$(ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check run

# Final database, DEF, netlist, parasitics and GDS, from the ECO's database when flow/eco.mk
# enables the ECO stage, else from the routed database.
FINISH_FROM := $(if $(filter 1,$(CHE_ECO_ENABLED)),$(ECO),$(ROUTED))
FINAL := $(RESULTS)/6_final.gds
finish: $(FINAL)

$(STAMPS)/finish.sha: $(FINISH_FROM) flow/final_pre.tcl flow/eco.mk $(FLOW_SETTINGS)

$(FINAL): $(STAMPS)/finish.sha
	rm -f $@
	cp $(FINISH_FROM) $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	test -f $@

# Slack in mode func at the slow corner, and the endpoints within 50 ps of failing by unit.
TIMING_ODB ?= $(REPAIRED)
placed-timing:
	mkdir -p $(WORK_HOME)/reports/asap7/che/$(FLOW_VARIANT)
	CHE_ODB=$(TIMING_ODB) CHE_SDC=constraints/che_func.sdc CHE_LIBS="$(SLOW_LIBS)" \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/timing_by_unit.tcl \
	  > $(WORK_HOME)/reports/asap7/che/$(FLOW_VARIANT)/$(basename $(notdir $(TIMING_ODB))).units.txt
	grep -E "^(timing_by_unit|unit |u_|che |wns|tns)" \
	  $(WORK_HOME)/reports/asap7/che/$(FLOW_VARIANT)/$(basename $(notdir $(TIMING_ODB))).units.txt

# CHECKS
check-place:
	for sdc in che che_func che_shift; do \
	  CHE_ODB=$(PLACED) CHE_SDC=constraints/$$sdc.sdc CHE_LIBS="$(SLOW_LIBS)" \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/check_place.tcl || exit 1; \
	done

check-floorplan:
	CHE_ODB=$(PLACED) CHE_CONFIG="$$($(ORFS) print-MAX_ROUTING_LAYER print-CHE_UTILIZATION print-CHE_MACRO_CHANNEL print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y)" \
	  $(OPENROAD) -python -no_init -exit scripts/check_floorplan.py

check-no-256x128:
	scripts/check_no_256x128 build

four-state:
	scripts/four_state_reset

# Proofs that control mutants 96 and 101 of the sign-off draw change no output, and that the
# response flops on hresetn resolve alike at its release. Each has a bad case that must fail. They
# take about eight minutes, so they run outside CI.
proofs:
	tests/formal/prove

mutant-proofs: proofs

# A gate-level run on the stitched placed netlist, about 17 minutes in Icarus.
scan-shift:
	scripts/scan_shift

# With chain 3 cut from its output the same run must fail. It takes as long, so it stays out of make test.
scan-shift-broken:
	mkdir -p build/scripts
	! scripts/scan_shift --spoil tests/cases/scan_broken/spoil.tcl --work build/scripts/scan_shift_bad \
	  > build/scripts/scan_shift_bad.log 2>&1
	grep -q "SCAN FAIL chain 3: scan_out is x" build/scripts/scan_shift_bad.log

cell-count: setup
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  $(WORK_HOME)/results/asap7/che/units/1_2_yosys.v
	$(PYTHON) flow/cell_count.py $(WORK_HOME)/reports/asap7/che/units/synth_stat.txt

power-sources:
	CHE_ODB=$(PLACED) $(OPENROAD) -no_init -exit -threads 1 flow/power_sources.tcl

# The flow's drop estimate for grid changes, on a database that has the grid, with the instance
# power of a sign-off power run. It fails when the power file is missing.
IR_ODB ?= $(RESULTS)/5_1_grt.odb
IR_POWER ?= build/signoff/che/power/instances.tsv
ir-estimate:
	test -f $(IR_POWER)
	mkdir -p build/ir
	for net in VDD VSS; do \
	  CHE_ODB=$(IR_ODB) CHE_POWER=$(IR_POWER) CHE_NET=$$net CHE_MACRO_MW=4 CHE_VOLTAGES=build/ir/$$net.voltage.csv \
	    $(OPENROAD) -no_init -exit -threads 4 flow/ir_estimate.tcl 2>&1 | tee build/ir/$$net.log | grep -E '^power|^sources|IR drop|ERROR' \
	    || exit 1; \
	  grep -q 'Worstcase IR drop' build/ir/$$net.log || exit 1; \
	done

early:
	signoff run signoff/che.toml --early $(PLACED)

# PICTURES
# The layout as drawn, with PICTURE_ROUTED=1 the signal wiring too.
PICTURE_ODB ?= $(REPAIRED)
PICTURE_PNG ?= runs/che_placed.png
PICTURE_ROUTED ?= 0
picture:
	mkdir -p build/picture
	CHE_ODB=$(PICTURE_ODB) CHE_DEF=build/picture/$(notdir $(PICTURE_ODB:.odb=.def)) $(OPENROAD) -no_init -exit -threads 1 flow/write_def.tcl
	$(PYTHON_EXE) flow/picture.py layout build/picture/$(notdir $(PICTURE_ODB:.odb=.def)) $(PICTURE_PNG) \
	  $$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n "s/^[A-Z_]*: //p") \
	  $(if $(filter 1,$(PICTURE_ROUTED)),--routed)

# The README's picture: each unit's cells in a colour, the macros, the pins by stream and the M8
# and M9 straps, from the final layout.
UNITS_ODB ?= $(FINAL:.gds=.odb)
UNITS_PNG ?= doc/che_units.png
picture-units:
	mkdir -p build/picture
	CHE_ODB=$(UNITS_ODB) CHE_UNIT_MAP=build/picture/units.txt $(OPENROAD) -python -no_init -exit -threads 1 flow/unit_map.py
	$(PYTHON_EXE) flow/picture.py units build/picture/units.txt $(UNITS_PNG) \
	  --generator "Generated by make picture-units (flow/unit_map.py, flow/picture.py) from $(UNITS_ODB:$(PROJECT_DIR)/%=%)"

# Each project check must fail on its own bad case.
test:
	! scripts/check_no_256x128 tests/cases/withdrawn_macro
	scripts/check_no_256x128 tests/cases/released_macros
	mkdir -p $(WORK_HOME)/tests
	CHE_ODB=$(PLACED) CHE_SPOILED=$(WORK_HOME)/tests/floorplan_bad.odb \
	  $(OPENROAD) -no_init -exit -threads 1 tests/cases/floorplan_bad/spoil.tcl
	! CHE_ODB=$(WORK_HOME)/tests/floorplan_bad.odb CHE_CONFIG="$$(cat tests/cases/floorplan_bad/config.txt)" \
	  $(OPENROAD) -python -no_init -exit scripts/check_floorplan.py
	! CHE_ODB=$(PLACED) CHE_SDC=tests/cases/sdc_unmatched/che.sdc \
	  CHE_LIBS="$(SLOW_LIBS)" \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/check_place.tcl
	mkdir -p build/scripts
	! scripts/four_state_reset --patch tests/cases/fourstate_phase_reset/che_sequencer.patch \
	  --work build/scripts/four_state_reset_bad > build/scripts/four_state_reset_bad.log 2>&1
	grep -q "FOURSTATE FAIL ms_ready is x" build/scripts/four_state_reset_bad.log
	! scripts/worst_paths --timing tests/cases/worst_paths_bad/timing > build/scripts/worst_paths_bad.log
	grep -q "worst_paths: FAIL .*/func/SS/sta.tsv:2: slack '0.0129x6' is not a number" build/scripts/worst_paths_bad.log

clean:
	rm -rf $(WORK_HOME)/results/asap7/che/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/che/$(FLOW_VARIANT) \
	  $(WORK_HOME)/reports/asap7/che/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/che/$(FLOW_VARIANT)

# SIGN-OFF
# The level from a clean checkout to GDS, the sign-off command on every group, and the project's
# own checks on the final layout, for the frozen layout of release 1.1 and for the ECO's layout of
# release 1.2 (eco/eco.mk). make -k -j 4 signoff runs them side by side; make fails if any of them
# fails.
SIGNOFF_OUT ?= build/signoff/che

signoff: signoff-run scan-shift-final four-state clock-slew check-cells check-no-256x128-final eco-signoff

signoff-run scan-shift-final clock-slew check-cells: finish

check-no-256x128-final: finish $(ECO_FINAL) eco-synth

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which later runs compare with.
SIGNOFF_ARGS ?=
signoff-run:
	signoff run signoff/che.toml --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_ARGS)

# After the flow, so that every netlist and database of the level is read.
check-no-256x128-final:
	scripts/check_no_256x128 build

scan-shift-final:
	scripts/scan_shift --odb $(FINAL:.gds=.odb) --work build/scripts/scan_shift_final

# The ten worst setup endpoints at SS and hold endpoints at FF of the last sign-off run, in each
# mode, as tables for a run record.
worst-paths:
	scripts/worst_paths --timing $(SIGNOFF_OUT)/timing

# CI
# Every check runs, even after a failure, and the summary comes last. The signoff runs pass on
# SIGNOFF OPEN and PARTIAL, which exit 0. The ECO's checks (eco/eco.mk) run beside the others from
# the start, because placement leaves most of the cores idle.
CI_CHECKS := model unit bench place early test

ci:
	@mkdir -p build
	@eco_start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-eco > build/ci-eco.log 2>&1 & eco=$$!; \
	results=""; passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$check; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  results="$$results$$verdict $$check $$(($$(date +%s) - start)) s\n"; \
	done; \
	if wait $$eco; then \
	  verdict=PASS; passed=$$((passed + 1)); \
	else \
	  verdict=FAIL; failed=$$((failed + 1)); \
	fi; \
	cat build/ci-eco.log; \
	results="$$results$$verdict eco $$(($$(date +%s) - eco_start)) s, beside the others\n"; \
	printf "$$results"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

ci-unit:
	$(MAKE) --no-print-directory -j 4 unit

ci-bench:
	signoff run signoff/che.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench -j $(NUM_CORES)

ci-place:
	$(MAKE) --no-print-directory place

ci-early:
	signoff run signoff/che.toml --early $(PLACED) --out build/signoff/ci-early -j $(NUM_CORES)

ci-test:
	$(MAKE) --no-print-directory test

-include flow/checks.mk
include eco/eco.mk
include flow/handoff.mk

# UNIT TESTS
include $(wildcard tests/unit/*.mk)
