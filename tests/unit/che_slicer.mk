UNIT_SLICER_DIR := build/unit/che_slicer

.PHONY: unit unit-che_slicer
unit: unit-che_slicer

# The second run must fail: its expected results carry one wrong bit.
unit-che_slicer:
	python3 tests/unit/gen_che_slicer.py $(UNIT_SLICER_DIR)
	python3 tests/unit/gen_che_slicer.py $(UNIT_SLICER_DIR)/flipped --flip 5000
	verilator --binary --timing --assert -Wno-fatal -j 2 --top-module che_slicer_tb \
	  -Mdir $(UNIT_SLICER_DIR)/obj tests/unit/che_slicer_tb.sv rtl/che_slicer.sv > $(UNIT_SLICER_DIR)/build.log 2>&1
	$(UNIT_SLICER_DIR)/obj/Vche_slicer_tb +vectors=$(UNIT_SLICER_DIR) +seed=1
	$(UNIT_SLICER_DIR)/obj/Vche_slicer_tb +vectors=$(UNIT_SLICER_DIR) +seed=2
	! $(UNIT_SLICER_DIR)/obj/Vche_slicer_tb +vectors=$(UNIT_SLICER_DIR)/flipped > $(UNIT_SLICER_DIR)/flipped/run.log 2>&1
	grep -q "vector 5000:" $(UNIT_SLICER_DIR)/flipped/run.log
