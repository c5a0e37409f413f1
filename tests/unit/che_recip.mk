UNIT_RECIP_DIR := build/unit/che_recip
UNIT_RECIP_FILES := rtl/che_recip.sv rtl/che_div_step.sv rtl/che_booth_digits.sv rtl/che_booth_rows.sv \
  rtl/che_csa_tree.sv tests/unit/che_recip_tb.sv

.PHONY: unit unit-che_recip
unit: unit-che_recip

# The flipped vectors carry one wrong result and must fail.
unit-che_recip:
	python3 tests/unit/gen_che_recip.py $(UNIT_RECIP_DIR)
	python3 tests/unit/gen_che_recip.py $(UNIT_RECIP_DIR)/flipped --flip 777
	verilator --binary --timing --assert -Wno-fatal -j 3 --top-module che_recip_tb \
	  -Mdir $(UNIT_RECIP_DIR)/obj $(UNIT_RECIP_FILES) > $(UNIT_RECIP_DIR)/build.log 2>&1
	$(UNIT_RECIP_DIR)/obj/Vche_recip_tb +vectors=$(UNIT_RECIP_DIR)
	! $(UNIT_RECIP_DIR)/obj/Vche_recip_tb +vectors=$(UNIT_RECIP_DIR)/flipped > $(UNIT_RECIP_DIR)/flipped/run.log 2>&1
	grep -q "FAIL vector 777" $(UNIT_RECIP_DIR)/flipped/run.log
