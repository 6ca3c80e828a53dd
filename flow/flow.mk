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

.PHONY: synth floorplan place place-congestion cts route final eco1 eco2 eco3 eco layout-picture flow-ci flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

place-congestion: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# post-route ECO in four rounds, each a flow variant of its own: the routed database repaired on its extracted
# parasitics, its changed nets routed again and the result extracted. Each round repairs what the one before showed
# once its new nets had wires (run r11: repair on nets without parasitics was optimistic). Rounds 3 and 4 also buffer
# long connections on the paths that still fail, and round 4 moves port registers clocked far from their group's
# mean (run r12).
# The detailed route of an ECO takes the whole die in its first pass, so it runs on twelve threads, pinned.
ECO_CORES ?= 12
ECO_RESULTS = $(FLOW_WORK)/results/asap7/wfe/eco
FINAL_RESULTS = $(ECO_RESULTS)
ECO_ROUND = $(ORFS) NUM_CORES=$(ECO_CORES)

# eco_round FROM,TO,LONG_NETS,PORT_LEAVES: one round from variant FROM to variant TO
define eco_round
	mkdir -p $(FLOW_WORK)/results/asap7/wfe/$(2)
	cp $(FLOW_WORK)/results/asap7/wfe/$(1)/6_final.odb $(FLOW_WORK)/results/asap7/wfe/$(2)/6_routed.odb
	cp $(FLOW_WORK)/results/asap7/wfe/$(1)/6_final.sdc $(FLOW_WORK)/results/asap7/wfe/$(2)/6_routed.sdc
	cp $(FLOW_WORK)/results/asap7/wfe/$(1)/6_final.spef $(FLOW_WORK)/results/asap7/wfe/$(2)/6_routed.spef
	$(ECO_ROUND) FLOW_VARIANT=$(2) ECO_LONG_NETS=$(3) ECO_PORT_LEAVES=$(4) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(FLOW_WORK)/results/asap7/wfe/$(2)/6_1_fill.sdc $(FLOW_WORK)/results/asap7/wfe/$(2)/6_final.sdc
	$(ECO_ROUND) FLOW_VARIANT=$(2) do-6_report do-gds
endef

eco1: final
	$(call eco_round,base,eco1,0,0)

eco2: eco1
	$(call eco_round,eco1,eco2,0,0)

eco3: eco2
	$(call eco_round,eco2,eco3,1,0)

eco: eco3
	$(call eco_round,eco3,eco,1,1)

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
