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
PARTITION_GDS ?= $(BUILD_DIR)/tfb_lane_partition/final.gds
export ADDITIONAL_GDS = $(PDK_DIR)/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds $(PARTITION_GDS)

# Netlist, constraints and corners
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/synth/tfb_top/synth.v
export SDC_FILE ?= $(FLOW_REPO_DIR)/constraints/tfb_top.sdc
export FLOW_SDC = $(SDC_FILE)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIB) $(SRAM_FLOW_LIB) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(FAST_CELL_LIB) $(SRAM_FLOW_LIB) $(PARTITION_FAST_LIB)

# Floorplan
# Height: two rows of SRAMs on their side (683.1 um each) and a 434.7 um middle channel, inside a
# core of 1,806.1 um (664 rows). The SRAM height is exactly 99 x 6.9 um, so with the south row at
# 7.7 um and the north row ending at 1,808.6 um every SRAM top edge lies 0.8 um above a multiple of
# 6.9 um. The rows stand 162 x 6.9 um apart, which leaves the met5 straps room between the SRAM
# strip straps (pdn.tcl). The channel carries the crossbar outputs, the capture words and the
# playback read data across the field, about 830 wires, which overflowed the 193 um channel of
# run T3. Width: twice the height. The partitions (639.4 um), the logic column, four SRAMs
# (4 x 416.54 um), two pin channels (2 x 110 um), a 60 um gap between the SRAM pairs and a 60 um
# east strip for the link registers and framers. The logic column takes the rest, 977.4 um. That
# is 2.0:1 and 6.60 mm2.
export DIE_AREA = 0 0 3634.0 1816.96
export CORE_AREA = 5.52 5.44 3628.48 1811.52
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

# Repair aims 30% below the slew limit. The pins that routing and the antenna repair leave over
# it (42 in run T5, 171 in run T8) are repaired on the extracted wires by the ECO stage: a 50%
# margin here took 12,000 buffers at global routing, and detailed routing ended with 852 markers
# (trial of run T9).
export SLEW_MARGIN = 30
export PRE_DETAIL_PLACE_TCL = $(HERE)/release_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place_post.tcl
# The spare rounds after legalization cover only cells beyond the check's 100 um. At the plan's
# 88 um they added three clusters for four cells that the check accepts, which took the share to
# 2.02% against the 2% bar (run T18).
export SPARE_ROUND_REACH_UM = 100
export SCAN_CHAINS ?= {clk 16 7} {sc_clk 23 1}
export POST_DETAIL_PLACE_TCL = $(HERE)/place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The tree builder takes the SRAM and partition clock pins as sinks of the one tree and balances
# them with the registers, each partition by the insertion delay of its Liberty view, so that the
# partition clock pins are fed that much earlier. Holding them off the tree and hanging them on
# chosen tree nets afterwards (runs T2 to T4) loaded the root with far SRAMs and left the
# partitions 2.4 ns off their target.
# The register clock pins aim at 0.15 ns of slew at ss: with the builder's own aim the slot map's
# gated nets reached 0.20 ns at ss and 0.164 ns at tt, over sign-off's 0.15 ns (run T5).
# Left to itself, the builder keeps the whole tree to one cell family of its choice: the clock
# buffers with inverters in release 1.5 and run T18, plain buffers in runs T17 and T19, where the
# latency grew by a third (5.88 ns of insertion at ss in run T19 against 4.36 ns in release 1.5).
# The tree is therefore built from the clock buffers and inverters that release 1.5's tree took.
CTS_CELLS = $(foreach size,1 2 4 8 16,sky130_fd_sc_hd__clkbuf_$(size)) \
    $(foreach size,1 2 4 6 8 12 16,sky130_fd_sc_hd__inv_$(size))
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.3 -max_sink_slew 0.15 \
    -buf_list {$(CTS_CELLS)}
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
# Long met5 wires across the SRAM field into the SRAM data registers kept 11 antenna violations
# after the repair at global routing (run T5), and three more rounds after detailed routing left
# the same 11. The repair at global routing keeps 60% below the rule instead of 30%.
export ANTENNA_RATIO_MARGIN = 60
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Final report
# The flow's final extraction takes the PDK's slow-corner rules (set on the flow's command line) and
# the cut resistances that the technology LEF lacks.
export PRE_FINAL_REPORT_TCL = $(HOOKS)/extraction.tcl
