# CLOCK SLEW AND CELL CHECKS
FAST_LIBS = $$($(ORFS) print-FAST_LIB_FILES | sed -n "s/^FAST_LIB_FILES: //p")
TYPICAL_LIBS = $$($(ORFS) print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n "s/^[A-Z_]*: //p")
CORNER_LIBS = CHE_SLOW_LIBS="$(SLOW_LIBS)" CHE_TYPICAL_LIBS="$(TYPICAL_LIBS)" CHE_FAST_LIBS="$(FAST_LIBS)"

FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_SPEF := $(RESULTS)/6_final.spef
CHECKS := build/checks
CHECK_THREADS ?= 4

.PHONY: clock-slew check-cells test-checks

# Both modes at the slow, typical and fast corners, on the extracted parasitics.
clock-slew:
	$(CORNER_LIBS) OPENROAD="$(OPENROAD)" $(PYTHON) scripts/clock_slew --odb $(FINAL_ODB) --spef $(FINAL_SPEF) \
	  --threads $(CHECK_THREADS) --work $(CHECKS)/clock_slew

check-cells:
	$(OPENROAD) -python -no_init -exit scripts/check_cells --odb $(FINAL_ODB) --floorplan $(RESULTS)/2_floorplan.odb

# Each check must fail on its own bad case. The clock tree without the spoil already misses in
# places, so the clock slew case passes only when the spoiled buffer itself is listed.
CHECKS_CTS_ODB ?= $(CTS)
CHECKS_CELLS_ODB ?= $(PLACED)

test-checks:
	mkdir -p $(CHECKS)
	CHE_ODB=$(CHECKS_CTS_ODB) CHE_SPOILED=$(CHECKS)/clock_slew_bad.odb \
	  $(OPENROAD) -no_init -exit -threads 1 tests/cases/clock_slew_bad/spoil.tcl > $(CHECKS)/clock_slew_bad_spoil.log 2>&1
	buffer=$$(sed -n "s/^spoil: leaf buffer \([^ ]*\) .*/\1/p" $(CHECKS)/clock_slew_bad_spoil.log) && test -n "$$buffer" && \
	  ! $(CORNER_LIBS) OPENROAD="$(OPENROAD)" $(PYTHON) scripts/clock_slew --placement --odb $(CHECKS)/clock_slew_bad.odb \
	    --modes func --corners slow --threads $(CHECK_THREADS) --work $(CHECKS)/clock_slew_bad \
	    > $(CHECKS)/clock_slew_bad.log 2>&1 && \
	  grep "^clock_slew: over func slow $$buffer/Y " $(CHECKS)/clock_slew_bad.log
	CHE_ODB=$(CHECKS_CELLS_ODB) CHE_SPOILED=$(CHECKS)/cells_bad.odb \
	  $(OPENROAD) -no_init -exit -threads 1 tests/cases/cells_bad/spoil.tcl
	! $(OPENROAD) -python -no_init -exit scripts/check_cells --odb $(CHECKS)/cells_bad.odb > $(CHECKS)/cells_bad.log 2>&1
	grep "^check_cells: FAIL SLVT share" $(CHECKS)/cells_bad.log
	CHE_ODB=$(RESULTS)/2_floorplan.odb CHE_SPOILED=$(CHECKS)/floorplan_shrunk.odb \
	  $(OPENROAD) -no_init -exit -threads 1 tests/cases/cells_bad/floorplan.tcl
	! $(OPENROAD) -python -no_init -exit scripts/check_cells --odb $(CHECKS_CELLS_ODB) \
	  --floorplan $(CHECKS)/floorplan_shrunk.odb > $(CHECKS)/floorplan_shrunk.log 2>&1
	grep "^check_cells: FAIL floorplan utilization" $(CHECKS)/floorplan_shrunk.log
