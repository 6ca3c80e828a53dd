# revision wfe_zvo

ZVO_SOURCES = $(BUILD)/zvo/src
ZVO_PATCHES = eco/rtl.patch eco/tb.patch eco/tests.patch eco/design.patch
ZVO_CONFIG = signoff/wfe_zvo.toml

.PHONY: zvo-sources zvo-test zvo-model-test zvo-unit-lane zvo-reset-ports zvo-synth zvo-cells

# a hunk that no longer applies stops the target, and no copy is left half patched
zvo-sources:
	rm -rf $(ZVO_SOURCES)
	mkdir -p $(ZVO_SOURCES)
	cp -r rtl tb sim tests design.json $(ZVO_SOURCES)/
	for patch in $(ZVO_PATCHES); do \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(ZVO_SOURCES) -i $(CURDIR)/$$patch || \
			{ rm -rf $(ZVO_SOURCES); exit 1; }; \
	done

zvo-test: zvo-sources
	$(SIGNOFF) run $(ZVO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/zvo_test -j $(JOBS)

zvo-model-test: zvo-sources
	mkdir -p $(BUILD)/zvo/model_test
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/zvo/model_test/obj $(ZVO_SOURCES)/tb/wfe_model_pkg.sv \
		$(ZVO_SOURCES)/tests/model/model_selftest.sv --top-module model_selftest -o model_selftest
	$(BUILD)/zvo/model_test/obj/model_selftest | tee $(BUILD)/zvo/model_test/run.log
	grep -q "^MODEL PASS" $(BUILD)/zvo/model_test/run.log

ZVO_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ZVO_SOURCES)/design.json"))["files"]))'))

zvo-unit-lane: zvo-sources
	mkdir -p $(BUILD)/zvo/unit/lane_tb
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/zvo/unit/lane_tb/obj $(ZVO_RTL) $(SIM_MODELS) \
		$(ZVO_SOURCES)/tests/unit/lane_tb.sv --top-module lane_tb -o lane_tb
	cd $(BUILD)/zvo/unit/lane_tb && ./obj/lane_tb | tee run.log
	grep -q "^UNIT PASS" $(BUILD)/zvo/unit/lane_tb/run.log

zvo-reset-ports: zvo-sources
	RESET_RTL="$(ZVO_RTL)" RESET_WORK=$(BUILD)/zvo/reset_ports tests/reset/reset_ports.sh

# the revision's netlist, in the flow variant zvo that its sign-off configuration reads
zvo-synth: zvo-sources
	$(STAGE) zvo-synth --inputs $(ZVO_SOURCES)/rtl $(ZVO_SOURCES)/design.json flow/config.mk constraints \
		flow/scripts/synth_keep.tcl --outputs '$(ZVO_RESULTS)/1_*' \
		-- $(ORFS) FLOW_VARIANT=zvo VERILOG_FILES="$(ZVO_RTL)" synth

# cells that the change adds, from the two changed modules synthesized alone, base and revision alike
# A flat resynthesis moves thousands of cells elsewhere in ABC, so it cannot show the size of the change.
ZVO_CELLS = $(BUILD)/zvo/cells
ZVO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ZVO_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,-liberty $(ZVO_CELLS)/$(group).lib)
ZVO_DONT_USE = -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*

zvo-cells: zvo-sources
	mkdir -p $(ZVO_CELLS)
	for group in AO INVBUF OA SIMPLE; do \
		zcat $(ZVO_LIB_DIR)/asap7sc7p5t_$${group}_RVT_SS_nldm_*.lib.gz > $(ZVO_CELLS)/$$group.lib || exit 1; \
	done
	cp $(ZVO_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(ZVO_CELLS)/SEQ.lib
	for top in wfe_lanes wfe_regs; do \
		for revision in base zvo; do \
			if [ $$revision = base ]; then files="$(RTL_FILES)"; else files="$(ZVO_RTL)"; fi; \
			yosys -q -l $(ZVO_CELLS)/$$top.$$revision.log -p "read_liberty -lib $(ZVO_CELLS)/SEQ.lib; \
				read_slang $$files --top $$top; synth -run begin:fine; opt -full; techmap; opt -fast; \
				dfflibmap -liberty $(ZVO_CELLS)/SEQ.lib $(ZVO_DONT_USE); abc -D 941 $(ZVO_LIBS) $(ZVO_DONT_USE); \
				opt_clean -purge; tee -o $(ZVO_CELLS)/$$top.$$revision.stat stat $(ZVO_LIBS)" > /dev/null || exit 1; \
			echo "$$top $$revision $$(awk '/ cells$$/ {print $$1}' $(ZVO_CELLS)/$$top.$$revision.stat)"; \
		done; \
	done

# the revision's layout: the change made on the routed base database, then the stock final report and GDS
# The start is the base layout that is signed off, and the chain report is the one that the base flow wrote.
ZVO_START ?= $(FLOW_WORK)/results/asap7/wfe/eco/6_final.odb
ZVO_CHAINS ?= $(FLOW_WORK)/reports/asap7/wfe/base/scan_chains.txt
ZVO_RESULTS = $(FLOW_WORK)/results/asap7/wfe/zvo

.PHONY: zvo zvo-layout

# a stage (flow/scripts/stage.py) after the final base layout and the revision's synthesis
zvo: zvo-synth eco
	$(STAGE) zvo --after eco zvo-synth --inputs $(addprefix flow/scripts/,eco_zvo.tcl eco_route.tcl final_report.tcl \
		clock_report.tcl) --outputs '$(ZVO_RESULTS)/6_*' $(FLOW_WORK)/logs/asap7/wfe/zvo/6_report.log \
		-- $(MAKE) --no-print-directory zvo-layout

zvo-layout:
	cp $(ZVO_START) $(ZVO_RESULTS)/6_start.odb
	cp $(ZVO_START:.odb=.sdc) $(ZVO_RESULTS)/6_start.sdc
	$(ECO_ROUND) FLOW_VARIANT=zvo WFE_CHAIN_REPORT=$(abspath $(ZVO_CHAINS)) \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_zvo.tcl RUN_LOG_NAME_STEM=6_eco_zvo
	cp $(ZVO_RESULTS)/6_1_fill.sdc $(ZVO_RESULTS)/6_final.sdc
	$(ECO_ROUND) FLOW_VARIANT=zvo do-6_report do-gds
