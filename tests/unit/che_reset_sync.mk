UNIT_RESET_SYNC_DIR := build/unit/che_reset_sync

.PHONY: unit unit-che_reset_sync
unit: unit-che_reset_sync

# The +flip run expects one wrong value and must fail.
unit-che_reset_sync:
	mkdir -p $(UNIT_RESET_SYNC_DIR)
	verilator --binary --timing --assert -Wno-fatal -j 2 --top-module che_reset_sync_tb \
	  -Mdir $(UNIT_RESET_SYNC_DIR)/obj rtl/che_reset_sync.sv tests/unit/che_reset_sync_tb.sv > $(UNIT_RESET_SYNC_DIR)/build.log 2>&1
	$(UNIT_RESET_SYNC_DIR)/obj/Vche_reset_sync_tb +seed=1
	$(UNIT_RESET_SYNC_DIR)/obj/Vche_reset_sync_tb +seed=2
	! $(UNIT_RESET_SYNC_DIR)/obj/Vche_reset_sync_tb +seed=1 +flip=10 > $(UNIT_RESET_SYNC_DIR)/flip.log 2>&1
	grep -q "UNIT FAIL che_reset_sync" $(UNIT_RESET_SYNC_DIR)/flip.log
