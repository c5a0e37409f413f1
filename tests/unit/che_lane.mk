UNIT_LANE_DIR := build/unit/che_lane
UNIT_LANE_FILES := tests/unit/che_lane_tb.sv rtl/che_lane.sv rtl/che_slicer.sv rtl/che_clock_gate.sv \
  $(UNIT_LANE_DIR)/ICGx1_ASAP7_75t_L.sv

.PHONY: unit unit-che_lane
unit: unit-che_lane

# The second run must fail: its expected results carry one wrong bit.
unit-che_lane:
	python3 tests/unit/gen_che_lane.py $(UNIT_LANE_DIR)
	python3 tests/unit/gen_che_lane.py $(UNIT_LANE_DIR)/flipped --flip 777
	verilator --binary --timing --assert -Wno-fatal -j 2 --top-module che_lane_tb \
	  -Mdir $(UNIT_LANE_DIR)/obj $(UNIT_LANE_FILES) > $(UNIT_LANE_DIR)/build.log 2>&1
	$(UNIT_LANE_DIR)/obj/Vche_lane_tb +vectors=$(UNIT_LANE_DIR) +seed=1
	$(UNIT_LANE_DIR)/obj/Vche_lane_tb +vectors=$(UNIT_LANE_DIR) +seed=2
	! $(UNIT_LANE_DIR)/obj/Vche_lane_tb +vectors=$(UNIT_LANE_DIR)/flipped > $(UNIT_LANE_DIR)/flipped/run.log 2>&1
	grep -q "vector 777: y" $(UNIT_LANE_DIR)/flipped/run.log
