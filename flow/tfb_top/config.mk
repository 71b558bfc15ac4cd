# tfb_top layout settings, by stage

FLOW_REPO_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(FLOW_REPO_DIR)/tools/tools.mk
HOOKS := $(FLOW_REPO_DIR)/flow/scripts
HERE := $(FLOW_REPO_DIR)/flow/tfb_top

export OPENROAD_EXE := $(PNR_EXE)
export FLOW_REPO_DIR
export PLATFORM = sky130hd
export DESIGN_NAME = tfb_top
export DESIGN_NICKNAME = tfb_top

# Partition and SRAM views
# The SRAM has a typical view only, so it stands in at both corners; the constraints derate it.
PARTITION_VIEWS ?= $(BUILD_DIR)/tfb_lane_partition/abstract
PARTITION_LEF ?= $(PARTITION_VIEWS)/tfb_lane_partition.lef
export PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/tfb_lane_partition_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/tfb_lane_partition_fast.lib
SRAM_FLOW_LEF ?= $(BUILD_DIR)/views/$(SRAM_NAME).lef
export ADDITIONAL_LEFS = $(SRAM_FLOW_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_FLOW_LIB) $(PARTITION_SLOW_LIB)
export ADDITIONAL_GDS = $(PDK_DIR)/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds

# Netlist, constraints and corners
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/synth/tfb_top/synth.v
export SDC_FILE ?= $(FLOW_REPO_DIR)/constraints/tfb_top.sdc
export FLOW_SDC = $(SDC_FILE)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIB) $(SRAM_FLOW_LIB) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(FAST_CELL_LIB) $(SRAM_FLOW_LIB) $(PARTITION_FAST_LIB)

# Floorplan
# Height: two rows of SRAMs on their side (683.1 um each) and a 193.2 um middle channel, inside a
# core of 1,564 um (575 rows). The SRAM height is exactly 99 x 6.9 um, so with the south row at
# 7.7 um and the north row ending at 1,567.1 um every SRAM top edge lies 0.8 um above a multiple of
# 6.9 um. Width: the partitions (639.4 um), the logic column (400 um, which holds the source
# registers, the eight crossbar slices at 55% and the control at its north end), four SRAMs
# (4 x 416.54 um), two pin channels (2 x 80 um), a 30 um gap between the SRAM pairs and a 110 um
# east strip for the link registers and framers, 3,016.6 um in all with the core margins. That is
# 1.92:1 and 4.75 mm2, and the placement regions come to about 1.0 mm2 for 0.55 mm2 of placed cells.
export DIE_AREA = 0 0 3016.6 1574.88
export CORE_AREA = 5.52 5.44 3011.08 1569.44
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HERE)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HERE)/pins.tcl
export TAPCELL_TCL = $(HERE)/regions.tcl
export PDN_TCL = $(HERE)/pdn.tcl
export POST_PDN_TCL = $(HERE)/pdn_pins.tcl
export MACRO_PLACE_HALO = 4 4
export CROSSBAR_SLICE_PATTERN ?= u_crossbar.*g_slice\[([0-7])\]

# Placement
# The blockages leave only the placement regions, sized for 55%, so the density target sits a
# little above that.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl
export SCAN_CHAINS ?= {clk 16 7} {sc_clk 23 1}
export PRE_DETAIL_PLACE_TCL = $(HERE)/place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The SRAM clock pins and the partition clock pins stay off the tree builder. Afterwards each SRAM
# hangs on the leaf of its own data registers, and each partition on the tree net that arrives one
# partition insertion delay (the clock tree path of its slow Liberty) ahead of the top's registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.3
export PRE_CTS_TCL = $(HERE)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HERE)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/antennas.tcl
