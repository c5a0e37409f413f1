# FUNCTIONAL ECO OF RELEASE 1.2
# The frozen design's rtl/, tb/ and constraints/ stay as they are. The patches in eco/ are applied
# to a copy of them under build/eco/src, which the ECO's synthesis, layout stage, bench and
# sign-off configuration read.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/che_regbank.patch eco/che_sdc.patch $(wildcard eco/che_tb.patch)
ECO_SOURCES := $(ECO_SRC)/stamp

.PHONY: eco-sources eco-synth eco-layout eco-finish
eco-sources: $(ECO_SOURCES)

$(ECO_DIR)/sources.sha: FORCE
	flow/stamp $@ $(wildcard rtl/*.sv tb/*.sv constraints/*.sdc) $(ECO_PATCHES)

$(ECO_SOURCES): $(ECO_DIR)/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward -d $(ECO_SRC) -i $(PROJECT_DIR)/$$patch || exit 1; \
	done
	cp $< $@

# SYNTHESIS
# The patched RTL through the flow's synthesis, as the frozen design was. Its netlist is the one
# that the ECO's sign-off compares with, and the source of the new flops' names.
ECO_RESULTS := $(WORK_HOME)/results/asap7/che/eco
ECO_RTL_FILES = $(foreach file,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(PROJECT_DIR)/$(ECO_SRC)/$(file))
ECO_SDC := $(PROJECT_DIR)/$(ECO_SRC)/constraints/che.sdc
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(ECO_SDC) CHE_ECO_SDC=$(ECO_SDC)
ECO_SYNTH := $(ECO_RESULTS)/1_2_yosys.v

eco-synth: $(ECO_SOURCES)
	$(ECO_ORFS) synth

# LAYOUT
# eco/response.tcl edits the frozen final database and routes the changed nets,
# eco/response_restore.tcl gives the frozen wiring back to nets that the router changed far from the
# edit and fills, and eco/response_sdc.tcl writes the flow's constraints for the result. The flow's
# final report and GDS steps then run in the variant eco.
ECO_ODB := $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL := $(ECO_RESULTS)/6_final.gds
eco-layout: $(ECO_ODB)
eco-finish: $(ECO_FINAL)

# The routing step reruns when the frozen database, its own script and settings, or the RTL and
# constraints that it builds from change, and not for a change of the bench. The second step reruns
# when the routed database or its own scripts change.
ECO_ROUTED := $(ECO_RESULTS)/6_0_response_routed.odb
ECO_ROUTED_INPUTS = $(FINAL:.gds=.odb) eco/response.tcl eco/response_places.tcl eco/response_places_check.tcl eco/response_hold.tcl eco/response_route.tcl flow/eco.mk eco/che_regbank.patch eco/che_sdc.patch \
  $(wildcard rtl/*.sv constraints/*.sdc)

$(ECO_DIR)/routed.sha: $(FINAL) FORCE
	flow/stamp $@ $(ECO_ROUTED_INPUTS)

$(ECO_ROUTED): $(ECO_DIR)/routed.sha
	rm -f $@
	$(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(PROJECT_DIR)/eco/response.tcl RUN_LOG_NAME_STEM=6_0_response run
	test -f $@

$(ECO_DIR)/layout.sha: $(ECO_ROUTED) FORCE
	flow/stamp $@ $(ECO_ROUTED) eco/response_restore.tcl eco/response_sdc.tcl eco/che_sdc.patch $(wildcard constraints/*.sdc)

$(ECO_ODB): $(ECO_DIR)/layout.sha | $(ECO_SOURCES)
	rm -f $@ $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) RUN_SCRIPT=$(PROJECT_DIR)/eco/response_restore.tcl RUN_LOG_NAME_STEM=6_0_response_restore run
	test -f $@
	$(ECO_ORFS) RUN_SCRIPT=$(PROJECT_DIR)/eco/response_sdc.tcl RUN_LOG_NAME_STEM=6_0_response_sdc run
	test -f $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_FINAL): $(ECO_ODB)
	rm -f $@
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	test -f $@

# PLACES ON A BAD INPUT
# The place step with the shapes of other nets left out of the choice, on the frozen database: the
# router's checker must mark a new cell where it meets a frozen wire, and that place is left.
ECO_PLACES_BAD := $(ECO_DIR)/places_bad.log
.PHONY: eco-places-bad
eco-places-bad: $(ECO_SOURCES) $(FINAL)
	rm -f $(ECO_PLACES_BAD)
	$(ORFS) FLOW_VARIANT=eco_places_bad RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(ECO_SDC) CHE_ECO_SDC=$(ECO_SDC) \
	  CHE_ECO_PLACES_CLEAR=0 CHE_ECO_PLACES_ONLY=1 RUN_SCRIPT=$(PROJECT_DIR)/eco/response.tcl \
	  RUN_LOG_NAME_STEM=6_0_response_places_bad run > $(ECO_PLACES_BAD) 2>&1
	grep -E "^eco: places round 1, .*, [1-9][0-9]* new cells marked" $(ECO_PLACES_BAD)
	grep -E "^eco: .* marked at " $(ECO_PLACES_BAD)
	grep -E "^eco: places round [2-8], .*, 0 new cells marked" $(ECO_PLACES_BAD)

# PICTURE
# A close-up of the new cells and their wiring on the ECO's final layout, for the run record.
ECO_PICTURE ?= runs/che_eco_response.png
ECO_PICTURE_WINDOW ?= 2.5 53 7.5 58
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)
	mkdir -p build/picture
	CHE_ODB=$(ECO_FINAL_ODB) CHE_DEF=build/picture/eco_6_final.def $(OPENROAD) -no_init -exit -threads 1 flow/write_def.tcl
	$(PYTHON_EXE) flow/picture.py layout build/picture/eco_6_final.def $(ECO_PICTURE) \
	  $$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n "s/^[A-Z_]*: //p") \
	  --window $(ECO_PICTURE_WINDOW) --generator "make eco-picture (flow/picture.py)"

# PROOFS AND FOUR-STATE RESET
# Every proof of tests/formal/prove on the patched copy, those of the asynchronous response flops
# included. The four-state reset simulation patches its own copy of the RTL, and must still fail
# on its bad case with the ECO applied.
.PHONY: eco-proofs eco-four-state
eco-proofs: $(ECO_SOURCES)
	tests/formal/prove --rtl $(ECO_SRC) --work $(ECO_DIR)/formal

eco-four-state:
	mkdir -p $(ECO_DIR)
	scripts/four_state_reset --patch eco/che_regbank.patch --work $(ECO_DIR)/four_state_reset
	! scripts/four_state_reset --patch eco/che_regbank.patch \
	  --patch tests/cases/fourstate_phase_reset/che_sequencer.patch \
	  --work $(ECO_DIR)/four_state_reset_bad > $(ECO_DIR)/four_state_reset_bad.log 2>&1
	grep -q "FOURSTATE FAIL ms_ready is x" $(ECO_DIR)/four_state_reset_bad.log

# SIGN-OFF
# The ECO's own configuration, and the project's checks on its layout. ECO_SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv.
ECO_SIGNOFF_OUT ?= build/signoff/che_eco
ECO_SIGNOFF_ARGS ?=
ECO_FINAL_ODB := $(ECO_FINAL:.gds=.odb)

.PHONY: eco-signoff eco-signoff-run eco-scan-shift eco-clock-slew eco-check-cells
eco-signoff: eco-signoff-run eco-scan-shift eco-clock-slew eco-check-cells eco-four-state eco-places-bad

eco-signoff-run eco-scan-shift eco-clock-slew eco-check-cells: $(ECO_FINAL)

eco-signoff-run:
	$(MAKE) --no-print-directory eco-synth
	signoff run signoff/che_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(NUM_CORES) $(ECO_SIGNOFF_ARGS)

eco-scan-shift:
	scripts/scan_shift --odb $(ECO_FINAL_ODB) --work build/scripts/scan_shift_eco

eco-clock-slew:
	$(CORNER_LIBS) OPENROAD="$(OPENROAD)" $(PYTHON) scripts/clock_slew --odb $(ECO_FINAL_ODB) \
	  --spef $(ECO_RESULTS)/6_final.spef --threads $(CHECK_THREADS) --work $(CHECKS)/clock_slew_eco

eco-check-cells:
	$(OPENROAD) -python -no_init -exit scripts/check_cells --odb $(ECO_FINAL_ODB) --floorplan $(RESULTS)/2_floorplan.odb

$(ECO_SRC)/constraints/che.sdc $(ECO_SRC)/constraints/che_func.sdc $(ECO_SRC)/constraints/che_shift.sdc: $(ECO_SOURCES) ;

# CI
# The patched copy's design and bench checks, and the patched bench on the frozen RTL, which must
# fail on the response checks.
.PHONY: ci-eco
ci-eco: $(ECO_SOURCES)
	signoff run signoff/che_eco.toml --only lock,design,bench --out build/signoff/ci-eco -j 4
	$(MAKE) --no-print-directory eco-four-state
	$(MAKE) --no-print-directory eco-bench-frozen

# REPORT
# The response paths before and after the ECO at SS and FF, each layout with the parasitics and
# library copies of the sign-off run that judged it, for the run record.
ECO_REPORT := $(ECO_DIR)/report
.PHONY: eco-report
eco-report:
	mkdir -p $(ECO_REPORT)
	for corner in SS FF; do \
	  libs="$(SLOW_LIBS)"; test $$corner = SS || libs="$(FAST_LIBS)"; \
	  CHE_LABEL="before $$corner" CHE_LIBS="$$libs" CHE_SIGNOFF_LIBERTY=$(SIGNOFF_OUT)/liberty CHE_ODB=$(FINAL_ODB) \
	    CHE_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CHE_SDC=constraints/che_func.sdc \
	    $(OPENROAD) -no_init -exit -threads 4 eco/response_report.tcl > $(ECO_REPORT)/before_$$corner.txt 2>&1 || exit 1; \
	  CHE_LABEL="after $$corner" CHE_LIBS="$$libs" CHE_SIGNOFF_LIBERTY=$(ECO_SIGNOFF_OUT)/liberty CHE_ODB=$(ECO_FINAL_ODB) \
	    CHE_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef CHE_SDC=$(ECO_SRC)/constraints/che_func.sdc \
	    $(OPENROAD) -no_init -exit -threads 4 eco/response_report.tcl > $(ECO_REPORT)/after_$$corner.txt 2>&1 || exit 1; \
	done
	grep -h "^response:" $(ECO_REPORT)/*.txt

# PATCHED BENCH ON THE FROZEN RTL
# The patched bench must fail on the frozen RTL, whose response flops take hresetn at the hclk edge
# and so keep their value until that edge, while its workload run passes. The clock gate is the
# four-state run's model.
ECO_BENCH_FROZEN := $(ECO_DIR)/bench_frozen
ECO_BENCH_FROZEN_RUNS := ahb reset_host reset_both

.PHONY: eco-bench-frozen
eco-bench-frozen: $(ECO_SOURCES)
	rm -rf $(ECO_BENCH_FROZEN)
	mkdir -p $(ECO_BENCH_FROZEN)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module che_tb \
	  -Mdir $(ECO_BENCH_FROZEN)/obj tests/cases/eco_bench_frozen/fakeram_256x64.v tests/fourstate/ICGx1_ASAP7_75t_L.v \
	  $(RTL_FILES) $(ECO_SRC)/tb/che_tb.sv > $(ECO_BENCH_FROZEN)/build.log 2>&1
	$(ECO_BENCH_FROZEN)/obj/Vche_tb +test=workload +period_ns=0.9412 > $(ECO_BENCH_FROZEN)/workload.log 2>&1
	grep "^BENCH" $(ECO_BENCH_FROZEN)/workload.log | tail -n 1 | grep "BENCH PASS"
	for run in $(ECO_BENCH_FROZEN_RUNS); do \
	  $(ECO_BENCH_FROZEN)/obj/Vche_tb +test=$$run +period_ns=0.9412 > $(ECO_BENCH_FROZEN)/$$run.log 2>&1; \
	  ! grep "^BENCH" $(ECO_BENCH_FROZEN)/$$run.log | tail -n 1 | grep -q "BENCH PASS" || exit 1; \
	  grep -m 1 "BENCH FAIL.*1.5 ns after hresetn fell" $(ECO_BENCH_FROZEN)/$$run.log || exit 1; \
	done
