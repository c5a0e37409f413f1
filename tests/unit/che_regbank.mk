UNIT_REGBANK_DIR := build/unit/che_regbank
UNIT_REGBANK_FILES := rtl/che_reset_sync.sv rtl/che_regbank.sv tests/unit/che_regbank_tb.sv

.PHONY: unit unit-che_regbank
unit: unit-che_regbank

# The flipped vectors expect one wrong read and must fail.
unit-che_regbank:
	python3 tests/unit/gen_che_regbank.py --out $(UNIT_REGBANK_DIR) --seed 1
	python3 tests/unit/gen_che_regbank.py --out $(UNIT_REGBANK_DIR)/seed2 --seed 2
	python3 tests/unit/gen_che_regbank.py --out $(UNIT_REGBANK_DIR)/flipped --seed 1 --flip 5000
	verilator --binary --timing --assert -Wno-fatal -j 2 --top-module che_regbank_tb \
	  -Mdir $(UNIT_REGBANK_DIR)/obj $(UNIT_REGBANK_FILES) > $(UNIT_REGBANK_DIR)/build.log 2>&1
	$(UNIT_REGBANK_DIR)/obj/Vche_regbank_tb +vectors=$(UNIT_REGBANK_DIR)/vectors.hex +entries=$$(cat $(UNIT_REGBANK_DIR)/entries.txt)
	$(UNIT_REGBANK_DIR)/obj/Vche_regbank_tb +vectors=$(UNIT_REGBANK_DIR)/seed2/vectors.hex +entries=$$(cat $(UNIT_REGBANK_DIR)/seed2/entries.txt)
	! $(UNIT_REGBANK_DIR)/obj/Vche_regbank_tb +vectors=$(UNIT_REGBANK_DIR)/flipped/vectors.hex \
	  +entries=$$(cat $(UNIT_REGBANK_DIR)/flipped/entries.txt) > $(UNIT_REGBANK_DIR)/flipped/run.log 2>&1
	grep -q "entry 5000" $(UNIT_REGBANK_DIR)/flipped/run.log
