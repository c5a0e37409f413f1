UNIT_SRAM_DIR := build/unit/che_sram_256x64
UNIT_SRAM_FILES := rtl/che_sram_256x64.sv $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
  tests/unit/che_sram_256x64_tb.sv

.PHONY: unit unit-che_sram_256x64
unit: unit-che_sram_256x64

# The macro is the kit's own model. The +flip run expects one wrong word and must fail.
unit-che_sram_256x64:
	mkdir -p $(UNIT_SRAM_DIR)
	test -n "$(FLOW_HOME)"
	verilator --binary --timing --assert -Wno-fatal -j 2 --top-module che_sram_256x64_tb \
	  -Mdir $(UNIT_SRAM_DIR)/obj $(UNIT_SRAM_FILES) > $(UNIT_SRAM_DIR)/build.log 2>&1
	$(UNIT_SRAM_DIR)/obj/Vche_sram_256x64_tb +seed=1
	! $(UNIT_SRAM_DIR)/obj/Vche_sram_256x64_tb +seed=1 +flip=2 > $(UNIT_SRAM_DIR)/flip.log 2>&1
	grep -q "UNIT FAIL che_sram_256x64" $(UNIT_SRAM_DIR)/flip.log
