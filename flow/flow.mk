FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(BUILD)/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/wfe/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/wfe/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# DONT_USE_CELLS replaces the platform's list, so it repeats it: DFFHQx4 has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place place-congestion cts grt route final eco eco-round eco-copy layout-picture flow-ci flow-clean

# Each stage runs through flow/scripts/stage.py, which keeps it when its inputs' content and the stages before it are
# unchanged since it last completed, and otherwise removes its results and runs it again. A run stopped part way
# goes on from the last completed stage when the same target is made again, in this checkout or a new one.
# flow/config.mk and the constraints are inputs of every stage through synthesis.
STAGE = python3 flow/scripts/stage.py $(FLOW_WORK)/stamps
FLOW_BASE = $(FLOW_WORK)/results/asap7/wfe
FLOW_SCRIPTS = flow/scripts
STAGE_SYNTH_INPUTS = design.json $(RTL_FILES) flow/config.mk constraints $(FLOW_SCRIPTS)/synth_keep.tcl
STAGE_FLOORPLAN_INPUTS = $(addprefix $(FLOW_SCRIPTS)/,core_size.tcl pins.tcl scan_swap.tcl macros.tcl \
	check_macros.tcl tap_gap.tcl pdn.tcl check_supply.tcl)
STAGE_PLACE_INPUTS = $(addprefix $(FLOW_SCRIPTS)/,scan_stitch.tcl place_repair.tcl place_report.tcl)
STAGE_CTS_INPUTS = $(addprefix $(FLOW_SCRIPTS)/,cts.tcl post_cts.tcl clock_report.tcl clock_leaf_split.tcl clock_balance.tcl \
	eco_port_leaves.tcl)
STAGE_GRT_INPUTS = $(addprefix $(FLOW_SCRIPTS)/,grt_report.tcl clock_report.tcl layer_rc.tcl)
STAGE_FINAL_INPUTS = $(addprefix $(FLOW_SCRIPTS)/,final_report.tcl clock_report.tcl)
STAGE_ECO_INPUTS = $(addprefix $(FLOW_SCRIPTS)/,eco.tcl clock_leaf_split.tcl eco_port_leaves.tcl eco_long_nets.tcl \
	eco_route.tcl clock_report.tcl final_report.tcl)

synth:
	$(STAGE) synth --inputs $(STAGE_SYNTH_INPUTS) --outputs '$(FLOW_RESULTS)/1_*' -- $(ORFS) synth

floorplan: synth
	$(STAGE) floorplan --after synth --inputs $(STAGE_FLOORPLAN_INPUTS) --outputs '$(FLOW_RESULTS)/2_*' \
		-- $(ORFS) floorplan

place: floorplan
	$(STAGE) place --after floorplan --inputs $(STAGE_PLACE_INPUTS) --outputs '$(FLOW_RESULTS)/3_*' -- $(ORFS) place

place-congestion: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion

cts: place
	$(STAGE) cts --after place --inputs $(STAGE_CTS_INPUTS) --outputs '$(FLOW_RESULTS)/4_*' -- $(ORFS) cts

# global route on its own, so that the tree is judged on its parasitics (grt_report.tcl) before the detailed route
grt: cts
	$(STAGE) grt --after cts --inputs $(STAGE_GRT_INPUTS) --outputs '$(FLOW_RESULTS)/5_1_*' \
		-- $(ORFS) 5_1_grt

route: grt
	$(STAGE) route --after grt --outputs '$(FLOW_RESULTS)/5_2_*' '$(FLOW_RESULTS)/5_3_*' '$(FLOW_RESULTS)/5_route.*' \
		-- $(ORFS) route

final: route
	$(STAGE) final --after route --inputs $(STAGE_FINAL_INPUTS) \
		--outputs '$(FLOW_RESULTS)/6_*' $(FLOW_LOGS)/6_report.log -- $(ORFS) finish

# post-route ECO in rounds (eco.tcl), each a flow variant of its own from eco1 on. The variant eco is a copy of the
# last round, so that a round added later keeps the rounds before it.
# The detailed route of an ECO takes the whole die in its first pass, so it runs on twelve threads.
ECO_ROUNDS ?= 1
ECO_CORES ?= 12
ECO_RESULTS = $(FLOW_BASE)/eco
FINAL_RESULTS = $(ECO_RESULTS)
# The repair sees no parasitics on the nets that it and the slew rule create, so it works to 10 ps of setup margin
# rather than the configuration's 3 ps.
ECO_ROUND = $(ORFS) NUM_CORES=$(ECO_CORES) ECO_SETUP_MARGIN=10
ECO_VARIANTS = $(addprefix eco,$(shell seq 1 $(ECO_ROUNDS)))
ECO_CHAIN = base $(ECO_VARIANTS)
ECO_LAST = eco$(ECO_ROUNDS)

# one round from variant FROM to variant TO
eco-round:
	mkdir -p $(FLOW_BASE)/$(TO)
	cp $(FLOW_BASE)/$(FROM)/6_final.odb $(FLOW_BASE)/$(TO)/6_routed.odb
	cp $(FLOW_BASE)/$(FROM)/6_final.sdc $(FLOW_BASE)/$(TO)/6_routed.sdc
	cp $(FLOW_BASE)/$(FROM)/6_final.spef $(FLOW_BASE)/$(TO)/6_routed.spef
	$(ECO_ROUND) FLOW_VARIANT=$(TO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(FLOW_BASE)/$(TO)/6_1_fill.sdc $(FLOW_BASE)/$(TO)/6_final.sdc
	$(ECO_ROUND) FLOW_VARIANT=$(TO) do-6_report do-gds

# rounds after the first repair hold to 8 ps, since a net that a new buffer cuts keeps its old parasitics in the
# session and the round reads hold better than sign-off does. Later rounds are not in use, since a second round
# stops in its global route (GRT-0116).
ECO_LATER_HOLD_MARGIN = 8

# eco_target VARIANT,FROM,STAGE_BEFORE,SETTINGS
define eco_target
$(1): $(3)
	$$(STAGE) $(1) --after $(3) --inputs $$(STAGE_ECO_INPUTS) \
		--outputs $$(FLOW_BASE)/$(1) $$(FLOW_WORK)/logs/asap7/wfe/$(1) $$(FLOW_WORK)/reports/asap7/wfe/$(1) \
		-- $$(MAKE) --no-print-directory eco-round FROM=$(2) TO=$(1) $(4)
endef
$(foreach i,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call eco_target,$(word $(i),$(ECO_VARIANTS)),$(word $(i),$(ECO_CHAIN)),$(if $(filter 1,$(i)),final,$(word $(i),$(ECO_CHAIN))),$(if $(filter 1,$(i)),,ECO_HOLD_MARGIN=$(ECO_LATER_HOLD_MARGIN)))))

eco: $(ECO_LAST)
	$(STAGE) eco --after $(ECO_LAST) --outputs $(FLOW_BASE)/eco $(FLOW_WORK)/logs/asap7/wfe/eco \
		$(FLOW_WORK)/reports/asap7/wfe/eco -- $(MAKE) --no-print-directory eco-copy FROM=$(ECO_LAST)

eco-copy:
	for folder in results logs reports; do \
		rm -rf $(FLOW_WORK)/$$folder/asap7/wfe/eco; \
		cp -r $(FLOW_WORK)/$$folder/asap7/wfe/$(FROM) $(FLOW_WORK)/$$folder/asap7/wfe/eco || exit 1; \
	done

PYTHON_EXE ?= python3
PICTURE_TITLE ?= wfe, routed

layout-picture: eco
	mkdir -p $(BUILD)
	ODB=$(FINAL_RESULTS)/6_final.odb CELLS=$(BUILD)/layout_cells.txt \
		openroad -exit -no_init -no_splash -threads 1 flow/scripts/unit_picture.tcl
	$(PYTHON_EXE) flow/scripts/unit_picture.py $(BUILD)/layout_cells.txt $(BUILD)/layout.png '$(PICTURE_TITLE)'

# a name in the SDC that matches nothing is only a warning in OpenSTA
flow-ci: place
	@if grep -E "\[WARNING STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" $(FLOW_LOGS)/*.log; then \
		echo "constraints name objects that do not exist"; exit 1; fi

flow-clean:
	rm -rf $(FLOW_WORK)
