# Lane partition layout settings, by stage

FLOW_REPO_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(FLOW_REPO_DIR)/tools/tools.mk
HOOKS := $(FLOW_REPO_DIR)/flow/scripts
HERE := $(FLOW_REPO_DIR)/flow/tfb_lane_partition

export OPENROAD_EXE := $(PNR_EXE)
export FLOW_REPO_DIR
export PLATFORM = sky130hd
export DESIGN_NAME = tfb_lane_partition
export DESIGN_NICKNAME = tfb_lane_partition

# Netlist, constraints and corners
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/tfb_lane_partition/synth.v
export SDC_FILE = $(FLOW_REPO_DIR)/constraints/tfb_lane_partition.sdc
export FLOW_SDC = $(SDC_FILE)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIB)
export FAST_LIB_FILES = $(FAST_CELL_LIB)

# Floorplan
# 60% of the core holds the synthesized cells with scan flops; the hook sizes the core from them.
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 0.434
export PRE_FLOORPLAN_TCL = $(HERE)/floorplan.tcl
export FOOTPRINT_TCL = $(HERE)/pins.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export PDN_TCL = $(HERE)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place_post.tcl
export SCAN_CHAINS = {clk 0 4}
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/padding.tcl
export TNS_END_PERCENT = 100

# Clock tree
# Timing repair waits for POST_CTS_TCL, which reads the constraints again once the tree is built.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.3
export PRE_CTS_TCL = $(HOOKS)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/antennas.tcl

# Final report
# The flow's final extraction takes the PDK's slow-corner rules (set on the flow's command line) and
# the cut resistances that the technology LEF lacks.
export PRE_FINAL_REPORT_TCL = $(HOOKS)/extraction.tcl
