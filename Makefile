# row encoder wfe: simulation, flow and sign-off

SHELL := /bin/bash
BUILD := build
JOBS ?= 8
SIGNOFF := signoff
CONFIG := signoff/wfe.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS := sim/fakeregfile_128x64.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all ci test lint model-test unit trace-check latency reset-ports bench mutants early floorplan-check signoff clean

all: ci

# what CI runs
ci: lint model-test unit trace-check reset-ports xprop-rtl selftest-xprop test flow-ci early floorplan-check

# the sign-off command on the sources
test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test -j $(JOBS)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM $(RTL_FILES) $(SIM_MODELS) --top-module wfe

model-test:
	mkdir -p $(BUILD)/model_test
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/model_test/obj tb/wfe_model_pkg.sv tests/model/model_selftest.sv --top-module model_selftest -o model_selftest
	$(BUILD)/model_test/obj/model_selftest | tee $(BUILD)/model_test/run.log
	grep -q "^MODEL PASS" $(BUILD)/model_test/run.log

UNIT_TESTS := $(filter-out aligner_tb,$(basename $(notdir $(wildcard tests/unit/*_tb.sv))))

unit: $(addprefix unit-,$(UNIT_TESTS)) unit-aligner

# the aligner runs against models and against the real packer side, in several settings
unit-aligner:
	tests/unit/aligner_run.sh

unit-%:
	mkdir -p $(BUILD)/unit/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/unit/$*/obj $(RTL_FILES) $(SIM_MODELS) $(filter-out tests/unit/$*.sv,$(wildcard tests/unit/*_pkg.sv)) tests/unit/$*.sv --top-module $* -o $*
	cd $(BUILD)/unit/$* && ./obj/$* | tee run.log
	grep -q "^UNIT PASS" $(BUILD)/unit/$*/run.log

trace-check:
	tests/trace/check_trace.sh

latency:
	scripts/latency.sh

# s_axis_tready and m_axis_tvalid through a main reset that falls between clk edges
reset-ports:
	tests/reset/reset_ports.sh

early: flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early -j $(JOBS)

floorplan-check: flow-ci
	scripts/check_floorplan.sh $(PLACED_ODB)

# every result from a clean checkout: both revisions to GDS (the base flow, its post-route ECO, and the zero-value
# omission ECO on that), their views, the sign-off command on each, and the own scripts on each
# the own scripts run even when the command fails, and any failure fails the target
ZVO_CHECKS = CHECK_NETLIST=$(FLOW_WORK)/results/asap7/wfe/zvo/6_final.v \
	CHECK_ODB=$(FLOW_WORK)/results/asap7/wfe/zvo/6_final.odb \
	CHAIN_REPORT=$(FLOW_WORK)/reports/asap7/wfe/zvo/scan_chains.txt CHECKS=$(BUILD)/checks/zvo

# The base revision's views and the wfe_zvo ECO run side by side, and so do the two sign-off runs; every flow stage
# is kept when its inputs are unchanged (flow/scripts/stage.py), so the target goes on where a stopped run ended.
# SIGNOFF_FLAGS=--record records both runs in runs/signoff.csv
signoff:
	$(MAKE) eco
	$(MAKE) views-wfe > $(BUILD)/views-wfe.log 2>&1 & views=$$!; \
	$(MAKE) zvo || status=1; \
	wait $$views || { status=1; echo "views-wfe failed: $(BUILD)/views-wfe.log"; }; \
	exit $${status:-0}
	$(MAKE) views-wfe_zvo
	status=0; \
	$(SIGNOFF) run $(ZVO_CONFIG) $(SIGNOFF_FLAGS) -j 7 --out $(BUILD)/signoff/wfe_zvo > $(BUILD)/signoff-wfe_zvo.log 2>&1 & zvo=$$!; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j 7 --out $(BUILD)/signoff/wfe || status=1; \
	wait $$zvo || status=1; \
	cat $(BUILD)/signoff-wfe_zvo.log; \
	$(MAKE) -k signoff-scripts selftest latency || status=1; \
	$(MAKE) -k signoff-scripts $(ZVO_CHECKS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

include flow/flow.mk
include flow/views.mk
include signoff.mk
include eco/eco.mk
