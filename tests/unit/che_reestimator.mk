UNIT_REESTIMATOR_DIR := build/unit/che_reestimator
UNIT_REESTIMATOR_FILES := rtl/che_reestimator.sv rtl/che_booth_digits.sv rtl/che_booth_rows.sv rtl/che_csa_tree.sv \
  rtl/che_clock_gate.sv $(UNIT_REESTIMATOR_DIR)/ICGx1_ASAP7_75t_L.sv tests/unit/che_reestimator_tb.sv

.PHONY: unit unit-che_reestimator
unit: unit-che_reestimator

# Back to back, then with gaps and idle spells that close the clock gate. The flipped vectors carry
# one wrong estimate and must fail.
unit-che_reestimator:
	python3 tests/unit/gen_che_reestimator.py $(UNIT_REESTIMATOR_DIR)
	python3 tests/unit/gen_che_reestimator.py $(UNIT_REESTIMATOR_DIR)/flipped --flip 1234
	verilator --binary --timing --assert -Wno-fatal -j 3 --top-module che_reestimator_tb \
	  -Mdir $(UNIT_REESTIMATOR_DIR)/obj $(UNIT_REESTIMATOR_FILES) > $(UNIT_REESTIMATOR_DIR)/build.log 2>&1
	$(UNIT_REESTIMATOR_DIR)/obj/Vche_reestimator_tb +vectors=$(UNIT_REESTIMATOR_DIR) +gap=0
	$(UNIT_REESTIMATOR_DIR)/obj/Vche_reestimator_tb +vectors=$(UNIT_REESTIMATOR_DIR) +gap=30 +idle=20
	! $(UNIT_REESTIMATOR_DIR)/obj/Vche_reestimator_tb +vectors=$(UNIT_REESTIMATOR_DIR)/flipped \
	  > $(UNIT_REESTIMATOR_DIR)/flipped/run.log 2>&1
	grep -q "FAIL estimate 1234" $(UNIT_REESTIMATOR_DIR)/flipped/run.log
