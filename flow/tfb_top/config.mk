# tfb_top layout settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR ?= $(abspath $(FLOW_DIR)/../..)
include $(REPO_DIR)/tools/tools.mk

export DESIGN_NAME = tfb_top
export PLATFORM = sky130hd
export WORK_HOME ?= $(BUILD_DIR)/tfb_top
export OPENROAD_EXE

# The netlist comes from synthesis ahead of the flow. Its script variable in tools.mk has the name of
# the flow's own, which only copies the netlist in.
export SYNTH_SCRIPT = $(SCRIPTS_DIR)/synth.tcl
export NUM_CORES ?= 4

# Views of the hardened partition and the SRAM
PARTITION_VIEWS ?= $(BUILD_DIR)/tfb_lane_partition/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/tfb_lane_partition.lef
PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/tfb_lane_partition_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/tfb_lane_partition_fast.lib
SRAM_LEF ?= $(PDK_DIR)/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef

export ADDITIONAL_LEFS = $(SRAM_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_FLOW_LIB) $(PARTITION_SLOW_LIB)
export ADDITIONAL_GDS = $(PDK_DIR)/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds

# The SRAM has a typical view only, so it stands in at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIB) $(SRAM_FLOW_LIB) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(FAST_CELL_LIB) $(SRAM_FLOW_LIB) $(PARTITION_FAST_LIB)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/tfb_top/synth/synth.v
export SDC_FILE ?= $(REPO_DIR)/constraints/tfb_top.sdc
export TOP_SDC_FILE := $(SDC_FILE)

# Floorplan
# Height: two rows of SRAMs on their side (683.1 um each) and a 193.2 um middle channel, inside a
# core of 1,564 um (575 rows) that also holds four 360 um partitions with three 38 um channels. The
# SRAM height is exactly 99 x 6.9 um, so with the south row at 7.7 um and the north row ending at
# 1,567.1 um every SRAM top edge lies 0.8 um above a multiple of 6.9 um. Both rows lie less than a
# row from the core edge, which leaves no short rows outside them. Width: twice the height gives
# 3,150 um, for the partitions (830 um), the logic column (220 um), four SRAMs (4 x 416.54 um), two
# pin channels (2 x 80 um), a 30 um gap between the SRAM pairs and a 230 um east strip. Die area
# 4.96 mm2.
export DIE_AREA = 0 0 3150 1574.88
export CORE_AREA = 5.52 5.44 3144.48 1569.44
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PRE_TAPCELL_TCL = $(FLOW_DIR)/regions.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pins.tcl
export MACRO_PLACE_HALO = 4 4

# Placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
