UNIT_CONFIG_CDC_DIR := build/unit/che_config_cdc
UNIT_CONFIG_CDC_FILES := rtl/che_config_cdc.sv rtl/che_regbank.sv tests/unit/che_config_cdc_tb.sv
UNIT_CONFIG_CDC_RUN = +trials=$$(cat $(UNIT_CONFIG_CDC_DIR)/trials.txt) +scenarios=$(UNIT_CONFIG_CDC_DIR)/scenarios.hex

.PHONY: unit unit-che_config_cdc
unit: unit-che_config_cdc

# The second build swaps in synchronizer models whose first flop resolves either way when its input
# changes near the edge. That adds an hclk cycle to the core reset seen on hclk, hence the wider bound.
# The +corrupt run spoils the register model and must fail.
unit-che_config_cdc:
	python3 tests/unit/gen_che_config_cdc.py --out $(UNIT_CONFIG_CDC_DIR) --step-ps 250
	verilator --binary --timing --assert -Wno-fatal --timescale 1ps/1ps -j 2 --top-module che_config_cdc_tb \
	  -Mdir $(UNIT_CONFIG_CDC_DIR)/obj rtl/che_sync.sv rtl/che_reset_sync.sv $(UNIT_CONFIG_CDC_FILES) \
	  > $(UNIT_CONFIG_CDC_DIR)/build.log 2>&1
	verilator --binary --timing --assert -Wno-fatal --timescale 1ps/1ps -j 2 --top-module che_config_cdc_tb \
	  -Mdir $(UNIT_CONFIG_CDC_DIR)/obj_metastable tests/unit/metastable/che_sync.sv \
	  tests/unit/metastable/che_reset_sync.sv $(UNIT_CONFIG_CDC_FILES) > $(UNIT_CONFIG_CDC_DIR)/build_metastable.log 2>&1
	$(UNIT_CONFIG_CDC_DIR)/obj/Vche_config_cdc_tb $(UNIT_CONFIG_CDC_RUN) +seed=1
	$(UNIT_CONFIG_CDC_DIR)/obj/Vche_config_cdc_tb $(UNIT_CONFIG_CDC_RUN) +seed=2
	$(UNIT_CONFIG_CDC_DIR)/obj_metastable/Vche_config_cdc_tb $(UNIT_CONFIG_CDC_RUN) +seed=1 +seen_hclk_cycles=3
	$(UNIT_CONFIG_CDC_DIR)/obj_metastable/Vche_config_cdc_tb $(UNIT_CONFIG_CDC_RUN) +seed=2 +seen_hclk_cycles=3
	! $(UNIT_CONFIG_CDC_DIR)/obj/Vche_config_cdc_tb $(UNIT_CONFIG_CDC_RUN) +seed=1 +corrupt=3 \
	  > $(UNIT_CONFIG_CDC_DIR)/corrupt.log 2>&1
	grep -q "THRESH reads wrong" $(UNIT_CONFIG_CDC_DIR)/corrupt.log
