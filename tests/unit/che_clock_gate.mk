UNIT_CLOCK_GATE_DIR := build/unit/che_clock_gate
UNIT_CLOCK_GATE_FILES := rtl/che_clock_gate.sv build/unit/host/ICGx1_ASAP7_75t_L.sv tests/unit/che_clock_gate_tb.sv

.PHONY: unit unit-che_clock_gate
unit: unit-che_clock_gate

# The generator also writes the cell model. The flipped vectors carry one wrong pulse and must fail.
unit-che_clock_gate:
	python3 tests/unit/gen_che_clock_gate.py --out $(UNIT_CLOCK_GATE_DIR) --model-dir build/unit/host
	python3 tests/unit/gen_che_clock_gate.py --out $(UNIT_CLOCK_GATE_DIR)/flipped --model-dir build/unit/host --flip 1234
	verilator --binary --timing --assert -Wno-fatal -j 2 --top-module che_clock_gate_tb \
	  -Mdir $(UNIT_CLOCK_GATE_DIR)/obj $(UNIT_CLOCK_GATE_FILES) > $(UNIT_CLOCK_GATE_DIR)/build.log 2>&1
	$(UNIT_CLOCK_GATE_DIR)/obj/Vche_clock_gate_tb +vectors=$(UNIT_CLOCK_GATE_DIR)
	! $(UNIT_CLOCK_GATE_DIR)/obj/Vche_clock_gate_tb +vectors=$(UNIT_CLOCK_GATE_DIR)/flipped > $(UNIT_CLOCK_GATE_DIR)/flipped/run.log 2>&1
	grep -q "FAIL cycle 1234" $(UNIT_CLOCK_GATE_DIR)/flipped/run.log
