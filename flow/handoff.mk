# HAND-OFF VIEWS
# Every view is built from the final database and GDS that the last sign-off run judged, with that
# run's parasitics, so make signoff comes first. The views are built side by side, one corner to an
# OpenROAD session, and scripts/check_views then holds them to each other and to the layout.
HANDOFF := build/handoff

# The release's layout: the ECO's of release 1.2, or with HANDOFF_LAYOUT=base the frozen layout of
# release 1.1, each with the sign-off run and the constraints that judged it.
HANDOFF_LAYOUT ?= eco
ifeq ($(HANDOFF_LAYOUT),base)
HANDOFF_GDS := $(FINAL)
HANDOFF_SIGNOFF := $(SIGNOFF_OUT)
VIEW_SDC := constraints
else
HANDOFF_GDS := $(ECO_FINAL)
HANDOFF_SIGNOFF := $(ECO_SIGNOFF_OUT)
VIEW_SDC := $(ECO_SRC)/constraints
endif
HANDOFF_ODB := $(HANDOFF_GDS:.gds=.odb)
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_JOBS ?= 6
JUDGED := $(HANDOFF)/judged.txt
PARASITICS := $(HANDOFF_SIGNOFF)/parasitics
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
TIMED = /usr/bin/time -f "%e s, %M kB" -o $(HANDOFF_LOGS)/$(notdir $@).time

corner_libs = $(if $(filter SS,$1),$(SLOW_LIBS),$(if $(filter TT,$1),$(TYPICAL_LIBS),$(FAST_LIBS)))
mode_of = $(word 1,$(subst _, ,$1))
corner_of = $(word 2,$(subst _, ,$1))

# Load points of the models' output tables in fF, each twice the last, from below the smallest cell
# input to a long wire at the chip. The port timing is also read at the midpoint of each step.
MODEL_LOADS := 1 2.5 5 10 20 40 80
MODEL_STEPS := 1.75 3.75 7.5 15 30 60

MODEL_STEMS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
MODELS := $(foreach stem,$(MODEL_STEMS),$(HANDOFF)/che_$(stem)_max.lib $(HANDOFF)/che_$(stem)_min.lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,che.gds che.lef che.v che_physical.v che.pins \
  $(foreach corner,$(VIEW_CORNERS),che_func_$(corner).sdc che_shift_$(corner).sdc che_$(corner).spef)) $(MODELS)
PORT_TIMING := $(foreach stem,$(MODEL_STEMS),$(HANDOFF)/check/port_timing_$(stem).tsv)

.PHONY: handoff handoff-views check-views test-views

handoff:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory check-views
	scripts/check_no_256x128 $(HANDOFF)
	@for view in $(HANDOFF_VIEWS) $(PORT_TIMING); do \
	  printf "handoff: %-24s %8s  %s\n" $$(basename $$view) $$(du -h $$view | cut -f1) \
	    "$$(cat $(HANDOFF_LOGS)/$$(basename $$view).time 2>/dev/null || echo -)"; \
	done

handoff-views: $(HANDOFF_VIEWS) $(PORT_TIMING)

CHECK_TIMING = $(foreach stem,$(MODEL_STEMS),--timing $(call mode_of,$(stem)):$(call corner_of,$(stem))=$(HANDOFF)/check/port_timing_$(stem).tsv)

check-views: $(HANDOFF_VIEWS) $(PORT_TIMING)
	scripts/check_views --views $(HANDOFF) $(CHECK_TIMING) \
	  > $(HANDOFF_LOGS)/check_views.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/check_views.log; exit $$status

# The judged layout. The file is rewritten only when its content changes, so that the views are
# rebuilt only for a new layout or a new sign-off run.
$(JUDGED): FORCE
	mkdir -p $(HANDOFF_LOGS)
	$(PYTHON) flow/judged.py $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_GDS) $(HANDOFF_ODB) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
	cat $@

$(HANDOFF)/che.gds: $(JUDGED)
	cp $(HANDOFF_GDS) $@

$(HANDOFF)/che.pins: flow/che.pins
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/che_%.spef: $(JUDGED)
	cp $(PARASITICS)/$*.spef $@

$(HANDOFF)/che.lef $(HANDOFF)/che.v $(HANDOFF)/che_physical.v &: $(JUDGED) flow/views_layout.tcl
	CHE_ODB=$(HANDOFF_ODB) CHE_VIEWS=$(HANDOFF) /usr/bin/time -f "%e s, %M kB" -o $(HANDOFF_LOGS)/che.lef.time \
	  $(OPENROAD) -no_init -exit -threads 1 flow/views_layout.tcl > $(HANDOFF_LOGS)/che.lef.log 2>&1
	cp $(HANDOFF_LOGS)/che.lef.time $(HANDOFF_LOGS)/che.v.time
	cp $(HANDOFF_LOGS)/che.lef.time $(HANDOFF_LOGS)/che_physical.v.time

# TIMING MODELS
# write_timing_model gives each mode and corner the library's frame: units, operating conditions,
# bus types and pins with their capacitance. One session a corner, with only that corner's
# libraries loaded. flow/bound_models.py then writes every arc from the sign-off port timing of that
# mode and corner, the latest figures into the _max model and the earliest into the _min model.
$(HANDOFF)/work/che_%.frame.lib: $(JUDGED) flow/views.tcl flow/signoff_libraries.tcl $(VIEW_SDC)/che_func.sdc $(VIEW_SDC)/che_shift.sdc $(VIEW_SDC)/che.sdc
	mkdir -p $(dir $@)
	CHE_LIBS="$(call corner_libs,$(call corner_of,$*))" CHE_SIGNOFF_LIBERTY=$(HANDOFF_SIGNOFF)/liberty CHE_ODB=$(HANDOFF_ODB) \
	  CHE_SPEF=$(PARASITICS)/$(call corner_of,$*).spef CHE_SDC=$(VIEW_SDC)/che_$(call mode_of,$*).sdc CHE_VIEW=liberty \
	  CHE_CORNER=$(call corner_of,$*) CHE_OUTPUT=$@ \
	  $(TIMED) $(OPENROAD) -no_init -exit -threads 1 flow/views.tcl > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1

$(HANDOFF)/che_%_max.lib $(HANDOFF)/che_%_min.lib &: $(HANDOFF)/work/che_%.frame.lib $(HANDOFF)/check/port_timing_%.tsv flow/bound_models.py
	$(PYTHON) flow/bound_models.py --skeleton $< --timing $(HANDOFF)/check/port_timing_$*.tsv --index "$(MODEL_LOADS)" \
	  --name che_$* --max $(HANDOFF)/che_$*_max.lib --min $(HANDOFF)/che_$*_min.lib

$(HANDOFF)/che_func_%.sdc: $(JUDGED) flow/views.tcl flow/signoff_libraries.tcl $(VIEW_SDC)/che_func.sdc $(VIEW_SDC)/che.sdc
	CHE_LIBS="$(call corner_libs,$*)" CHE_SIGNOFF_LIBERTY=$(HANDOFF_SIGNOFF)/liberty CHE_ODB=$(HANDOFF_ODB) CHE_SPEF=$(PARASITICS)/$*.spef \
	  CHE_SDC=$(VIEW_SDC)/che_func.sdc CHE_VIEW=sdc CHE_CORNER=$* CHE_OUTPUT=$@ \
	  $(TIMED) $(OPENROAD) -no_init -exit -threads 1 flow/views.tcl > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1

$(HANDOFF)/che_shift_%.sdc: $(JUDGED) flow/views.tcl flow/signoff_libraries.tcl $(VIEW_SDC)/che_shift.sdc
	CHE_LIBS="$(call corner_libs,$*)" CHE_SIGNOFF_LIBERTY=$(HANDOFF_SIGNOFF)/liberty CHE_ODB=$(HANDOFF_ODB) CHE_SPEF=$(PARASITICS)/$*.spef \
	  CHE_SDC=$(VIEW_SDC)/che_shift.sdc CHE_VIEW=sdc CHE_CORNER=$* CHE_OUTPUT=$@ \
	  $(TIMED) $(OPENROAD) -no_init -exit -threads 1 flow/views.tcl > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1

# The sign-off timing at the ports, from the delivered netlist in OpenSTA, for the models and their
# check.
$(HANDOFF)/check/port_timing_%.tsv: $(HANDOFF)/che.v $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/che_$(corner).spef) \
  scripts/port_timing.tcl flow/signoff_libraries.tcl $(VIEW_SDC)/che_func.sdc $(VIEW_SDC)/che_shift.sdc $(VIEW_SDC)/che.sdc
	mkdir -p $(dir $@)
	CHE_LIBS="$(call corner_libs,$(call corner_of,$*))" CHE_SIGNOFF_LIBERTY=$(HANDOFF_SIGNOFF)/liberty CHE_NETLIST=$(HANDOFF)/che.v \
	  CHE_SPEF=$(HANDOFF)/che_$(call corner_of,$*).spef CHE_SDC=$(VIEW_SDC)/che_$(call mode_of,$*).sdc \
	  CHE_LOADS="$$(printf '%s\n' $(MODEL_LOADS) $(MODEL_STEPS) | sort -g | tr '\n' ' ')" CHE_PORT_TIMING=$@.new \
	  $(TIMED) sta -no_init -no_splash -threads 1 -exit scripts/port_timing.tcl > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1
	grep -q '^port_timing: ' $(HANDOFF_LOGS)/$(notdir $@).log
	mv $@.new $@

# The shift-mode paths from scan_en at the slow and the fast corner: the worst setup and the ten
# worst hold endpoints, for the run record.
SCAN_ENABLE_PATHS := $(foreach corner,SS FF,$(HANDOFF)/check/scan_enable_paths_$(corner).txt)
.PHONY: scan-enable-paths
scan-enable-paths: $(SCAN_ENABLE_PATHS)
	grep -h "^scan_en" $^

$(HANDOFF)/check/scan_enable_paths_%.txt: $(HANDOFF)/che.v $(HANDOFF)/che_%.spef scripts/scan_enable_paths.tcl flow/signoff_libraries.tcl $(VIEW_SDC)/che_shift.sdc
	mkdir -p $(dir $@)
	CHE_LIBS="$(call corner_libs,$*)" CHE_SIGNOFF_LIBERTY=$(HANDOFF_SIGNOFF)/liberty CHE_NETLIST=$(HANDOFF)/che.v \
	  CHE_SPEF=$(HANDOFF)/che_$*.spef CHE_CORNER=$* \
	  sta -no_init -no_splash -threads 1 -exit scripts/scan_enable_paths.tcl > $@.new 2>&1
	grep -q "^scan_en hold $*:" $@.new
	mv $@.new $@

# BAD VIEWS
# Each case spoils a copy of the built views, and the check must fail on it with the case's own
# message.
VIEW_CASES := views_renamed_pin views_shifted_arc views_pin_order views_min_missing

test-views: $(HANDOFF_VIEWS) $(PORT_TIMING)
	for case in $(VIEW_CASES); do \
	  work=$(HANDOFF)/tests/$$case; rm -rf $$work; mkdir -p $$work; \
	  cp $(addprefix $(HANDOFF)/,che.lef che.v che_physical.v) $(MODELS) $$work/ || exit 1; \
	  $(PYTHON) tests/cases/$$case/spoil.py $$work || exit 1; \
	  if scripts/check_views --views $$work $(CHECK_TIMING) > $$work/check_views.log 2>&1; then \
	    echo "test-views: $$case passed the check"; exit 1; fi; \
	  grep -f tests/cases/$$case/expected $$work/check_views.log || { echo "test-views: $$case failed for another reason"; exit 1; }; \
	done

# A chip-level netlist around the block, read with the func SS models as an integrator reads them,
# with and without the chip's derates on the block.
.PHONY: model-top
model-top: $(HANDOFF)/che_func_SS_max.lib $(HANDOFF)/che_func_SS_min.lib
	CHE_LIBS="$(SLOW_LIBS)" CHE_MAX=$(HANDOFF)/che_func_SS_max.lib CHE_MIN=$(HANDOFF)/che_func_SS_min.lib \
	  sta -no_init -no_splash -threads 1 -exit scripts/model_top.tcl > $(HANDOFF_LOGS)/model_top.log 2>&1
	grep "^model_top:" $(HANDOFF_LOGS)/model_top.log
