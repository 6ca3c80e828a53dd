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

.PHONY: synth floorplan place place-congestion cts route final eco layout-picture flow-ci flow-clean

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

# post-route ECO: the routed database repaired on its extracted parasitics, in a flow variant of its own
# (on trial: its routing left markers in run r11, so sign-off and the views take the base variant)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/wfe/eco
FINAL_RESULTS = $(FLOW_RESULTS)

eco: final
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_routed.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_routed.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_routed.spef
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

PYTHON_EXE ?= python3
PICTURE_TITLE ?= wfe, routed

layout-picture: final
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
