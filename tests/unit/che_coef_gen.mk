UNIT_COEF_GEN_DIR := build/unit/che_coef_gen
UNIT_COEF_GEN_FILES := rtl/che_coef_gen.sv rtl/che_reestimator.sv rtl/che_recip.sv rtl/che_div_step.sv \
  rtl/che_booth_digits.sv rtl/che_booth_rows.sv rtl/che_csa_tree.sv rtl/che_clock_gate.sv \
  $(UNIT_COEF_GEN_DIR)/wide/ICGx1_ASAP7_75t_L.sv tests/unit/che_coef_gen_tb.sv
UNIT_COEF_GEN_RUN := $(UNIT_COEF_GEN_DIR)/obj/Vche_coef_gen_tb

.PHONY: unit unit-che_coef_gen
unit: unit-che_coef_gen

# Each vector set runs through the sequencer's row pipeline, word budget, held frames and gaps
# between minislots. Narrow, single and burst sets stress the pilot queue, whose assertion fails
# the run if an estimate finds no pilot estimate; holds in every other frame pack rows of one-symbol
# minislots so that an estimate arrives in every cycle. The flipped vectors carry one wrong refined
# coefficient and must fail, and c1 words handed over 24 cycles late must trip the assertion.
unit-che_coef_gen:
	python3 tests/unit/gen_che_coef_gen.py $(UNIT_COEF_GEN_DIR)/wide --seed 1 --config default --profile wide
	python3 tests/unit/gen_che_coef_gen.py $(UNIT_COEF_GEN_DIR)/extreme --seed 2 --config extreme --profile wide
	python3 tests/unit/gen_che_coef_gen.py $(UNIT_COEF_GEN_DIR)/narrow --seed 3 --config mixed --profile narrow --minislots 400
	python3 tests/unit/gen_che_coef_gen.py $(UNIT_COEF_GEN_DIR)/single --seed 4 --config default --profile single --minislots 600
	python3 tests/unit/gen_che_coef_gen.py $(UNIT_COEF_GEN_DIR)/burst --seed 5 --config mixed --profile single --minislots 300
	python3 tests/unit/gen_che_coef_gen.py $(UNIT_COEF_GEN_DIR)/flipped --seed 1 --flip 321
	verilator --binary --timing --assert -Wno-fatal -j 3 --top-module che_coef_gen_tb \
	  -Mdir $(UNIT_COEF_GEN_DIR)/obj $(UNIT_COEF_GEN_FILES) > $(UNIT_COEF_GEN_DIR)/build.log 2>&1
	$(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/wide
	$(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/wide +hold=20 +gap=30 +forward=12
	$(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/extreme +hold=10
	$(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/narrow +hold=15 +gap=20
	$(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/narrow +gap=60 +forward=12
	$(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/narrow +alternate=6
	$(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/single +gap=50
	$(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/single +hold=50 +forward=12
	$(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/burst +alternate=5
	$(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/burst +alternate=8 +forward=12
	! $(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/flipped > $(UNIT_COEF_GEN_DIR)/flipped/run.log 2>&1
	grep -q "FAIL" $(UNIT_COEF_GEN_DIR)/flipped/run.log
	! $(UNIT_COEF_GEN_RUN) +vectors=$(UNIT_COEF_GEN_DIR)/single +forward=24 > $(UNIT_COEF_GEN_DIR)/late.log 2>&1
	grep -q "pilot_ready" $(UNIT_COEF_GEN_DIR)/late.log
