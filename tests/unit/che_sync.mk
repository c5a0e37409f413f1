UNIT_SYNC_DIR := build/unit/che_sync

.PHONY: unit unit-che_sync
unit: unit-che_sync

# The +flip run expects one wrong value and must fail.
unit-che_sync:
	mkdir -p $(UNIT_SYNC_DIR)
	verilator --binary --timing --assert -Wno-fatal -j 2 --top-module che_sync_tb \
	  -Mdir $(UNIT_SYNC_DIR)/obj rtl/che_sync.sv tests/unit/che_sync_tb.sv > $(UNIT_SYNC_DIR)/build.log 2>&1
	$(UNIT_SYNC_DIR)/obj/Vche_sync_tb +seed=1
	$(UNIT_SYNC_DIR)/obj/Vche_sync_tb +seed=2
	! $(UNIT_SYNC_DIR)/obj/Vche_sync_tb +seed=1 +flip=5000 > $(UNIT_SYNC_DIR)/flip.log 2>&1
	grep -q "UNIT FAIL che_sync" $(UNIT_SYNC_DIR)/flip.log
