UNIT_SEQ_DIR := build/unit/che_sequencer
UNIT_SEQ_FILES := tests/unit/che_sequencer_tb.sv $(UNIT_SEQ_DIR)/ICGx1_ASAP7_75t_L.sv \
  $(UNIT_SEQ_DIR)/fakeram_256x64.sv $(shell python3 flow/design_files.py design.json)
UNIT_SEQ_RUN := $(UNIT_SEQ_DIR)/obj/Vche_sequencer_tb +cases=$(UNIT_SEQ_DIR)

.PHONY: unit unit-che_sequencer
unit: unit-che_sequencer

# The last run must fail: its latency_cycles figure is one cycle off.
unit-che_sequencer:
	python3 tests/unit/gen_che_sequencer.py $(UNIT_SEQ_DIR)
	python3 tests/unit/gen_che_sequencer.py $(UNIT_SEQ_DIR)/flipped --flip
	verilator --binary --timing --assert -Wno-fatal -j 3 --top-module che_sequencer_tb \
	  -Mdir $(UNIT_SEQ_DIR)/obj $(UNIT_SEQ_FILES) > $(UNIT_SEQ_DIR)/build.log 2>&1
	$(UNIT_SEQ_RUN) +test=workload | tee $(UNIT_SEQ_DIR)/workload.log | grep -q "UNIT PASS"
	$(UNIT_SEQ_RUN) +test=mixed | tee $(UNIT_SEQ_DIR)/mixed.log | grep -q "UNIT PASS"
	$(UNIT_SEQ_RUN) +test=rates | tee $(UNIT_SEQ_DIR)/rates.log | grep -q "UNIT PASS"
	$(UNIT_SEQ_RUN) +test=narrow | tee $(UNIT_SEQ_DIR)/narrow.log | grep -q "UNIT PASS"
	$(UNIT_SEQ_RUN) +test=random | tee $(UNIT_SEQ_DIR)/random.log | grep -q "UNIT PASS"
	$(UNIT_SEQ_RUN) +test=random +backpressure=1 | tee $(UNIT_SEQ_DIR)/backpressure.log | grep -q "UNIT PASS"
	$(UNIT_SEQ_RUN) +test=random +reset_at=1201 | tee $(UNIT_SEQ_DIR)/reset.log | grep -q "UNIT PASS"
	$(UNIT_SEQ_RUN) +test=random +fc_gaps=60 | tee $(UNIT_SEQ_DIR)/fc_gaps.log | grep -q "UNIT PASS"
	$(UNIT_SEQ_RUN) +test=narrow +fc_gaps=40 | tee $(UNIT_SEQ_DIR)/fc_gaps_narrow.log | grep -q "UNIT PASS"
	! $(UNIT_SEQ_DIR)/obj/Vche_sequencer_tb +cases=$(UNIT_SEQ_DIR)/flipped +test=workload \
	  > $(UNIT_SEQ_DIR)/flipped/run.log 2>&1 || ! grep -q "UNIT PASS" $(UNIT_SEQ_DIR)/flipped/run.log
	grep -q "latency_cycles 149" $(UNIT_SEQ_DIR)/flipped/run.log
