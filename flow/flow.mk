# Synthesis and layout of each level, stage by stage
#
#   make LEVEL=tfb_lane_partition synth floorplan place cts route final abstract layout
#
# A stage runs again only when the content of its inputs changed: each stage keeps a checksum of
# its inputs in build/LEVEL/stamps, and its database (odb and DEF) in build/LEVEL.

ifndef FLOW_MK
FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_DIR := $(dir $(FLOW_MK))
include $(FLOW_DIR)../tools/tools.mk

LEVEL ?= tfb_lane_partition
PARTITION := tfb_lane_partition
TOP := tfb_top
RTL_DIR ?= $(REPO_DIR)/rtl
CONSTRAINTS_DIR := $(REPO_DIR)/constraints
FLOW_SCRIPTS := $(FLOW_DIR)scripts
LEVEL_DIR := $(BUILD_DIR)/$(LEVEL)
STAMPS := $(LEVEL_DIR)/stamps
VIEWS := $(BUILD_DIR)/views
SYNTH_DIR := $(BUILD_DIR)/synth/$(LEVEL)

# Sources
# The package goes first; every other module has a file of its own.
RTL_SOURCES = $(wildcard $(RTL_DIR)/tfb_pkg.sv) $(filter-out %/tfb_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# Views
SRAM_PDK_DIR := $(PDK_DIR)/libs.ref/sky130_sram_macros
SRAM_PDK_LIB := $(SRAM_PDK_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_PDK_LEF := $(SRAM_PDK_DIR)/lef/$(SRAM_NAME).lef
SRAM_FLOW_LEF := $(VIEWS)/$(SRAM_NAME).lef
CELL_FLOW_LEF := $(VIEWS)/sky130_fd_sc_hd_merged.lef
PARTITION_VIEWS := $(BUILD_DIR)/$(PARTITION)/abstract
PARTITION_SLOW_LIB := $(PARTITION_VIEWS)/$(PARTITION)_slow.lib

# Layout
ORFS_WORK := $(LEVEL_DIR)/orfs
RESULTS := $(ORFS_WORK)/results/sky130hd/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_DIR)$(LEVEL)/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
    FLOW_REPO_DIR=$(REPO_DIR) FLOW_BUILD_DIR=$(BUILD_DIR) RCX_RULES=$(call RCX_RULES,slow) SC_LEF=$(CELL_FLOW_LEF)
LEVEL_FILES = $(wildcard $(FLOW_DIR)$(LEVEL)/*) $(wildcard $(CONSTRAINTS_DIR)/$(LEVEL)*.sdc)
SHARED_HOOKS = $(wildcard $(FLOW_SCRIPTS)/*)

.PHONY: synth floorplan place cts route eco final abstract layout views timing equiv

# Content checks
# $(1) stage, $(2) inputs, $(3) result. The recipe line that calls it ends the shell when nothing changed.
# The sum covers the inputs' content alone, not their paths, so that a build folder reached from another
# checkout does not run its stages again.
define stage_check
mkdir -p $(STAMPS); \
sum=$$(for file in $(2); do [ -f $$file ] && sha256sum < $$file || echo "missing $$file"; done | sha256sum | cut -c1-64); \
if [ -f $(3) ] && [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$sum" ]; then \
    echo "$(LEVEL) $(1): inputs unchanged"; exit 0; fi; \
rm -f $(STAMPS)/$(1); \
echo "$(LEVEL) $(1): running"
endef
define stage_done
echo $$sum > $(STAMPS)/$(1)
endef

# $(1) stage name in build/LEVEL, $(2) database in the flow's results
define save_stage
cp $(RESULTS)/$(2).odb $(LEVEL_DIR)/$(1).odb; \
cp $(RESULTS)/$(2).sdc $(LEVEL_DIR)/$(1).sdc 2>/dev/null || true; \
STAGE_ODB=$(LEVEL_DIR)/$(1).odb STAGE_DEF=$(LEVEL_DIR)/$(1).def STAGE_VERILOG=$(LEVEL_DIR)/$(1).v \
    $(PNR_SCRIPT) $(FLOW_SCRIPTS)/save_def.tcl > $(LEVEL_DIR)/$(1).def.log 2>&1 \
    || { tail $(LEVEL_DIR)/$(1).def.log; exit 1; }
endef

# SRAM views for the flow
# The flow reads the SRAM's Liberty without its 0.04 ns slew limit on address and mask pins, which
# no cell meets; the SDC's design-wide limit holds them instead. Its LEF gets antenna gate area on
# the inputs, which it lacks, so that the router protects the nets into it.
views: $(SRAM_FLOW_LIB) $(SRAM_FLOW_LEF) $(CELL_FLOW_LEF)

# The cell LEF gets the contact that the set flops' SET_B pin has in the GDS (flow/scripts/cell_lef.py).
$(CELL_FLOW_LEF): $(CELL_LEF) $(FLOW_SCRIPTS)/cell_lef.py
	mkdir -p $(VIEWS)
	python3 $(FLOW_SCRIPTS)/cell_lef.py $< $@

$(SRAM_FLOW_LIB): $(SRAM_PDK_LIB)
	mkdir -p $(VIEWS)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(SRAM_FLOW_LEF): $(SRAM_PDK_LEF)
	mkdir -p $(VIEWS)
	awk '/^ *DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next } { print }' $< > $@

# Synthesis
SYNTH_SDC := $(SYNTH_DIR)/$(LEVEL).func.sdc
ifeq ($(LEVEL),$(TOP))
SYNTH_MACRO_LIBS = $(SRAM_FLOW_LIB) $(wildcard $(PARTITION_SLOW_LIB))
SYNTH_BOXES = $(if $(wildcard $(PARTITION_SLOW_LIB)),,$(PARTITION))
SYNTH_PREREQUISITES = $(SRAM_FLOW_LIB)
LAYOUT_PREREQUISITES = $(SRAM_FLOW_LIB) $(SRAM_FLOW_LEF)
TIMING_MACRO_LIBS = $(SRAM_FLOW_LIB) $(wildcard $(PARTITION_VIEWS)/$(PARTITION)_$(CORNER).lib)
else
SYNTH_MACRO_LIBS =
SYNTH_BOXES =
SYNTH_PREREQUISITES =
LAYOUT_PREREQUISITES =
TIMING_MACRO_LIBS =
endif
ABSTRACT_MACRO_LIBS = $(if $(filter $(TOP),$(LEVEL)),$(SRAM_FLOW_LIB))
ABSTRACT_PARTITION = $(if $(filter $(TOP),$(LEVEL)),$(PARTITION_VIEWS)/$(PARTITION))
SYNTH_INPUTS = $(RTL_SOURCES) $(wildcard $(CONSTRAINTS_DIR)/$(LEVEL)*.sdc) $(SYNTH_SCRIPT) $(TOOLS_MK) \
    $(SYNTH_MACRO_LIBS)

synth: $(SYNTH_PREREQUISITES)
	@$(call stage_check,synth,$(SYNTH_INPUTS),$(SYNTH_DIR)/synth.v); \
	set -e; \
	test -n "$(RTL_SOURCES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }; \
	mkdir -p $(SYNTH_DIR); \
	cp $(CONSTRAINTS_DIR)/$(LEVEL)*.sdc $(SYNTH_DIR)/; \
	$(if $(SYNTH_BOXES),echo "$(LEVEL): $(SYNTH_BOXES) is a black box until its views exist";) \
	$(call synth_command,$(LEVEL),$(RTL_SOURCES),$(SYNTH_MACRO_LIBS),$(SYNTH_SDC),$(SYNTH_BOXES),$(SYNTH_DIR)); \
	$(call stage_done,synth)

# Floorplan: netlist into the database, floorplan, scan flops, taps and grid
floorplan: synth $(LAYOUT_PREREQUISITES) $(CELL_FLOW_LEF)
	@$(call stage_check,floorplan,$(SYNTH_DIR)/synth.v $(CELL_FLOW_LEF) $(LEVEL_FILES) $(SHARED_HOOKS),$(LEVEL_DIR)/floorplan.odb); \
	set -e; \
	mkdir -p $(RESULTS); \
	cp $(SYNTH_DIR)/synth.v $(RESULTS)/1_2_yosys.v; \
	cp $(CONSTRAINTS_DIR)/$(LEVEL).sdc $(RESULTS)/1_2_yosys.sdc; \
	$(ORFS) do-1_synth do-floorplan; \
	$(call save_stage,floorplan,2_floorplan); \
	$(call stage_done,floorplan)

# Placement: global placement, scan stitching, repair, detailed placement
place: floorplan
	@$(call stage_check,place,$(LEVEL_DIR)/floorplan.odb $(LEVEL_FILES) $(SHARED_HOOKS),$(LEVEL_DIR)/place.odb); \
	set -e; \
	$(ORFS) do-place; \
	$(call save_stage,place,3_place); \
	$(call stage_done,place)

cts: place
	@$(call stage_check,cts,$(LEVEL_DIR)/place.odb $(LEVEL_FILES) $(SHARED_HOOKS),$(LEVEL_DIR)/cts.odb); \
	set -e; \
	$(ORFS) do-cts; \
	$(call save_stage,cts,4_cts); \
	$(call stage_done,cts)

route: cts
	@$(call stage_check,route,$(LEVEL_DIR)/cts.odb $(LEVEL_FILES) $(SHARED_HOOKS),$(LEVEL_DIR)/route.odb); \
	set -e; \
	$(ORFS) do-route; \
	$(call save_stage,route,5_route); \
	$(call stage_done,route)

# ECO on the routed database of the top
# Setup, hold, slew and load are repaired on extracted wires, changed nets are routed again and
# their antennas repaired (tools/eco.tcl). The final stage then starts from this database.
ECO_LEVELS := $(TOP)
FINAL_SOURCE := $(if $(filter $(LEVEL),$(ECO_LEVELS)),eco,route)
ECO_DIR := $(LEVEL_DIR)/eco_reports
# Six rounds. The repair stops once a round gains nothing, and release 1.4's top stopped after two to
# four (run T15), so the spare rounds cost nothing.
ECO_ROUNDS ?= 6
ECO_SETUP_MARGIN ?= 0.1
ECO_HOLD_MARGIN ?= 0.1
ECO_SLEW_MARGIN ?= 20

# Extraction rules of the PDK by corner
RCX_CORNER_RULES = slow:max fast:min typical:nom
RCX_RULES = $(PDK_DIR)/libs.tech/openlane/rules.openrcx.sky130A.$(patsubst $(1):%,%,$(filter $(1):%,$(RCX_CORNER_RULES))).calibre
ECO_MACRO_LIBS = $(if $(filter $(TOP),$(LEVEL)),$(SRAM_FLOW_LIB))
ECO_PARTITION_LIB = $(if $(filter $(TOP),$(LEVEL)),$(PARTITION_VIEWS)/$(PARTITION)_$(1).lib)
eco: route
	@$(call stage_check,eco,$(LEVEL_DIR)/route.odb $(LEVEL_DIR)/route.sdc $(ECO_SCRIPT) $(LEVEL_FILES) $(SHARED_HOOKS),$(LEVEL_DIR)/eco.odb); \
	set -e; \
	mkdir -p $(ECO_DIR); \
	ECO_THREADS=$(THREADS) ECO_ODB=$(LEVEL_DIR)/route.odb ECO_SDC=$(LEVEL_DIR)/route.sdc \
	ECO_SLOW_LIBS="$(SLOW_CELL_LIB) $(ECO_MACRO_LIBS) $(call ECO_PARTITION_LIB,slow)" \
	ECO_FAST_LIBS="$(FAST_CELL_LIB) $(ECO_MACRO_LIBS) $(call ECO_PARTITION_LIB,fast)" \
	ECO_SETRC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_RCX=$(call RCX_RULES,slow) \
	ECO_EXTRACTION_SETUP=$(FLOW_SCRIPTS)/extraction.tcl \
	ECO_PRE_REPAIR=$(wildcard $(FLOW_DIR)$(LEVEL)/eco_prepare.tcl) PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) \
	ECO_POST_REPAIR=$(wildcard $(FLOW_DIR)$(LEVEL)/eco_finish.tcl) \
	ECO_DONT_USE="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*" \
	ECO_FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	ECO_ROUTING_SETUP=$(FLOW_SCRIPTS)/global_route.tcl FLOW_REPO_DIR=$(REPO_DIR) \
	MIN_ROUTING_LAYER=met1 MIN_CLK_ROUTING_LAYER=met3 MAX_ROUTING_LAYER=met5 \
	ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_REPORT_DIR=$(ECO_DIR) \
	ECO_OUT=$(LEVEL_DIR)/eco.odb ECO_OUT_SDC=$(LEVEL_DIR)/eco.sdc \
	    $(PNR_SCRIPT) $(ECO_SCRIPT) > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }; \
	grep -A1 -E "^eco:|worst slack" $(ECO_DIR)/eco.log | grep -v "^--" | head -12; \
	STAGE_ODB=$(LEVEL_DIR)/eco.odb STAGE_DEF=$(LEVEL_DIR)/eco.def STAGE_VERILOG=$(LEVEL_DIR)/eco.v \
	    $(PNR_SCRIPT) $(FLOW_SCRIPTS)/save_def.tcl > $(LEVEL_DIR)/eco.def.log 2>&1 \
	    || { tail $(LEVEL_DIR)/eco.def.log; exit 1; }; \
	$(call stage_done,eco)

# A functional ECO runs this stage on its own folder, from a database that it has made (flow/eco/eco.mk).
FINAL_DEPENDS ?= $(FINAL_SOURCE)
# The top's merge reads the partition's GDS.
FINAL_MACRO_GDS = $(if $(filter $(TOP),$(LEVEL)),$(BUILD_DIR)/$(PARTITION)/final.gds)
final: $(FINAL_DEPENDS)
	@$(call stage_check,final,$(LEVEL_DIR)/$(FINAL_SOURCE).odb $(LEVEL_FILES) $(SHARED_HOOKS) $(FINAL_MACRO_GDS),$(LEVEL_DIR)/final.odb); \
	set -e; \
	cp $(LEVEL_DIR)/$(FINAL_SOURCE).odb $(RESULTS)/5_route.odb; \
	cp $(LEVEL_DIR)/$(FINAL_SOURCE).sdc $(RESULTS)/5_route.sdc; \
	$(ORFS) do-finish do-gds; \
	$(call save_stage,final,6_final); \
	klayout -zz -rd source=$(RESULTS)/6_final.gds -rd target=$(RESULTS)/6_final_pins.gds -r $(FLOW_SCRIPTS)/pin_shapes.py; \
	klayout -zz -rd source=$(RESULTS)/6_final_pins.gds -rd target=$(LEVEL_DIR)/final.gds \
	    -rd libraries="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(if $(filter $(TOP),$(LEVEL)),$(SRAM_PDK_DIR)/gds/$(SRAM_NAME).gds)" \
	    -r $(FLOW_SCRIPTS)/library_cells.py; \
	$(call stage_done,final)

# Abstract: LEF and one Liberty per corner (slow, fast and typical), each in a session of its own
# It is taken from the latest database there is, so a top can start from a placed partition. The
# top's models time through the partition and SRAM views, so a new partition view writes them again.
ABSTRACT_SOURCE = $(firstword $(wildcard $(addprefix $(LEVEL_DIR)/,final.odb route.odb cts.odb place.odb)))
ABSTRACT_DIR := $(LEVEL_DIR)/abstract
ABSTRACT_VIEWS = $(ABSTRACT_MACRO_LIBS) $(if $(ABSTRACT_PARTITION),$(foreach corner,slow fast typical,$(ABSTRACT_PARTITION)_$(corner).lib))
abstract:
	@test -n "$(ABSTRACT_SOURCE)" || { echo "$(LEVEL): no placed database for the abstract"; exit 1; }; \
	$(call stage_check,abstract,$(ABSTRACT_SOURCE) $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/extraction.tcl $(CONSTRAINTS_DIR)/$(LEVEL).sdc $(ABSTRACT_VIEWS),$(ABSTRACT_DIR)/$(LEVEL)_typical.lib); \
	set -e; \
	mkdir -p $(ABSTRACT_DIR); \
	for corner in slow fast typical; do \
	    case $$corner in \
	        slow) libs="$(SLOW_CELL_LIB) $(ABSTRACT_MACRO_LIBS)"; rcx=$(call RCX_RULES,slow);; \
	        fast) libs="$(FAST_CELL_LIB) $(ABSTRACT_MACRO_LIBS)"; rcx=$(call RCX_RULES,fast);; \
	        typical) libs="$(TYPICAL_CELL_LIB) $(ABSTRACT_MACRO_LIBS)"; rcx=$(call RCX_RULES,typical);; \
	    esac; \
	    $(if $(ABSTRACT_PARTITION),libs="$$libs $(ABSTRACT_PARTITION)_$$corner.lib";) \
	    ABSTRACT_ODB=$(ABSTRACT_SOURCE) ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" \
	    ABSTRACT_DESIGN=$(LEVEL) ABSTRACT_DIR=$(ABSTRACT_DIR) ABSTRACT_SDC=$(CONSTRAINTS_DIR)/$(LEVEL).sdc \
	    ABSTRACT_RCX=$$rcx ABSTRACT_EXTRACTION_SETUP=$(FLOW_SCRIPTS)/extraction.tcl \
	    ABSTRACT_SETRC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	        $(PNR_SCRIPT) $(FLOW_SCRIPTS)/abstract.tcl > $(ABSTRACT_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(ABSTRACT_DIR)/$$corner.log; exit 1; }; \
	done; \
	echo "$(LEVEL): abstract from $(notdir $(ABSTRACT_SOURCE))" > $(ABSTRACT_DIR)/source.txt; \
	$(call stage_done,abstract)

# Timing of a saved stage
# make LEVEL=... timing STAGE=place CORNER=slow MODE=func writes build/LEVEL/timing_STAGE_CORNER_MODE.rpt
STAGE ?= place
CORNER ?= slow
MODE ?= func
TIMING_REPORT = $(LEVEL_DIR)/timing_$(STAGE)_$(CORNER)_$(MODE).rpt
timing:
	@test -f $(LEVEL_DIR)/$(STAGE).odb || { echo "$(LEVEL): no $(STAGE) database"; exit 1; }
	TIMING_ODB=$(LEVEL_DIR)/$(STAGE).odb TIMING_CORNER=$(CORNER) TIMING_MODE=$(MODE) TIMING_PATHS=30 \
	    TIMING_LIBS="$(if $(filter slow,$(CORNER)),$(SLOW_CELL_LIB),$(FAST_CELL_LIB)) $(TIMING_MACRO_LIBS)" \
	    TIMING_SDC=$(CONSTRAINTS_DIR)/$(LEVEL).sdc \
	    TIMING_RCX=$(call RCX_RULES,$(CORNER)) \
	    TIMING_SETRC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	    $(PNR_SCRIPT) $(FLOW_SCRIPTS)/timing.tcl > $(TIMING_REPORT) 2>&1 \
	    || { tail -20 $(TIMING_REPORT); exit 1; }
	@grep -A1 -E "^stage|worst slack|tns" $(TIMING_REPORT) | grep -v "^--" | head -12
	@echo "report: $(TIMING_REPORT)"

# Equivalence of a netlist with the RTL
# make LEVEL=... equiv NETLIST=synth (the synthesized netlist) or NETLIST=final (the routed one, whose
# scan outputs are left out because the RTL ties them low)
NETLIST ?= synth
EQUIV_DIR = $(LEVEL_DIR)/equiv_$(NETLIST)
EQUIV_NETLIST = $(if $(filter synth,$(NETLIST)),$(SYNTH_DIR)/synth.v,$(LEVEL_DIR)/$(NETLIST).v)
ifeq ($(LEVEL),$(TOP))
EQUIV_CLOCKS = clk sc_clk
EQUIV_RESET = {rst_n: 0, sc_rst_n: 0}
else
EQUIV_CLOCKS = clk
EQUIV_RESET = {rst_n: 0}
endif
equiv: $(SYNTH_PREREQUISITES)
	@test -f $(EQUIV_NETLIST) || { echo "$(LEVEL): no netlist $(EQUIV_NETLIST)"; exit 1; }
	$(call equiv_command,$(LEVEL),$(RTL_SOURCES),$(SYNTH_MACRO_LIBS),$(EQUIV_NETLIST),$(SYNTH_BOXES),$(EQUIV_CLOCKS),$(EQUIV_DIR),$(if $(filter synth,$(NETLIST)),,scan_out),$(if $(filter synth,$(NETLIST)),$(SYNTH_DIR)/stages))

# Picture of the latest layout: macros, cells coloured by unit, channels and keep-outs
LAYOUT_DEF = $(firstword $(wildcard $(addprefix $(LEVEL_DIR)/,final.def route.def cts.def place.def floorplan.def)))
layout:
	@test -n "$(LAYOUT_DEF)" || { echo "$(LEVEL): no layout yet"; exit 1; }
	python3 $(FLOW_SCRIPTS)/layout_picture.py $(LAYOUT_DEF) $(LEVEL_DIR)/layout.png \
	    $(CELL_LEF) $(SRAM_PDK_LEF) $(wildcard $(PARTITION_VIEWS)/$(PARTITION).lef)
	@echo "$(LEVEL_DIR)/layout.png from $(notdir $(LAYOUT_DEF))"

endif
