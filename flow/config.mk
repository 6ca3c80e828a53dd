export PLATFORM = asap7
export DESIGN_NAME = wfe
export DESIGN_NICKNAME = wfe

WFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export WFE_SCRIPTS = $(WFE_ROOT)/flow/scripts

# sources and constraints
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WFE_ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(WFE_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(WFE_ROOT)/constraints/wfe_flow.sdc
# ORFS unsets SDC_FILE before the clock tree hooks, which source the SDC again
export WFE_SDC = $(SDC_FILE)

# macros, typical views only
MACROS = fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners and threshold voltages
# LVT first, so flops and clock buffers are LVT and SLVT is left for the critical logic
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 941
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# descriptor table to flops before flattening, and registers duplicated on purpose kept apart
export SYNTH_CANONICALIZE_TCL = $(WFE_SCRIPTS)/synth_keep.tcl

# floorplan
# outline fixed at RTL freeze: 4,273 sites by 534 rows, sized at 48% from the frozen netlist with scan flops,
# with eight rows of margin on every side (die 235.062 x 148.500 um)
export WFE_CORE_WIDTH = 230.742
export WFE_CORE_HEIGHT = 144.180
export WFE_CORE_MARGIN = 2.160
export PRE_FLOORPLAN_TCL = $(WFE_SCRIPTS)/core_size.tcl
export FOOTPRINT_TCL = $(WFE_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(WFE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(WFE_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(WFE_SCRIPTS)/check_macros.tcl
export POST_TAPCELL_TCL = $(WFE_SCRIPTS)/tap_gap.tcl
export PDN_TCL = $(WFE_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(WFE_SCRIPTS)/check_supply.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(WFE_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(WFE_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(WFE_SCRIPTS)/place_report.tcl

# clock tree of LVT buffers, with small leaf clusters for the slew at the slow corner
export PRE_CTS_TCL = $(WFE_SCRIPTS)/cts.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# port budgets follow the built tree, so repair waits for the SDC to be read again in post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WFE_SCRIPTS)/post_cts.tcl

# timing repair
# the worst paths lose 37 ps on average from global route to extraction, and the post-route repair takes what the
# margin leaves
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 5
# repair keeps 15% clear of the slew limit, since detailed routing adds up to 6% at the worst pins
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
# global route times the long nets with the layer capacitance that extraction gives them
export PRE_GLOBAL_ROUTE_TCL = $(WFE_SCRIPTS)/layer_rc.tcl
# the tree judged on global-route parasitics (clock pin slew, port registers' skew)
export POST_GLOBAL_ROUTE_TCL = $(WFE_SCRIPTS)/grt_report.tcl
export MAX_ROUTING_LAYER = M7
export OR_SEED = 7

# post-route ECO on the extracted parasitics
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 3

# final report: the extracted parasitics at each corner
export POST_FINAL_REPORT_TCL = $(WFE_SCRIPTS)/final_report.tcl
