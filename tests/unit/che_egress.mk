UNIT_EGRESS_DIR := build/unit/che_egress

.PHONY: unit unit-che_egress
unit: unit-che_egress

# The +overflow runs write into a full buffer and must stop on the overflow assertions.
unit-che_egress:
	mkdir -p $(UNIT_EGRESS_DIR)
	verilator --binary --timing --assert -Wno-fatal -j 2 --top-module che_egress_tb \
	  -Mdir $(UNIT_EGRESS_DIR)/obj tests/unit/che_egress_tb.sv rtl/che_egress.sv > $(UNIT_EGRESS_DIR)/build.log 2>&1
	$(UNIT_EGRESS_DIR)/obj/Vche_egress_tb +seed=1
	$(UNIT_EGRESS_DIR)/obj/Vche_egress_tb +seed=2
	! $(UNIT_EGRESS_DIR)/obj/Vche_egress_tb +overflow=dec > $(UNIT_EGRESS_DIR)/overflow_dec.log 2>&1
	grep -q "dec_overflow" $(UNIT_EGRESS_DIR)/overflow_dec.log
	! $(UNIT_EGRESS_DIR)/obj/Vche_egress_tb +overflow=rc > $(UNIT_EGRESS_DIR)/overflow_rc.log 2>&1
	grep -q "rc_overflow" $(UNIT_EGRESS_DIR)/overflow_rc.log
