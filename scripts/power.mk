# Power by group and unit
#   make LEVEL=tfb_lane_partition power-breakdown [POWER_SIGNOFF_DIR=build/signoff/NAME]
#   make LEVEL=tfb_top power-breakdown
#
# The breakdown reads what sign-off's power check read: the exported final layout, the typical-corner
# parasitics and the workload's activity in a sign-off folder, from a whole run or from
# 'signoff run signoff/LEVEL.toml --only power --out build/signoff/NAME'. The top counts each
# partition at the total of the partition's own breakdown, as sign-off counts it at the partition's
# own report, and each SRAM at the figure that the limits give on top of its Liberty.

POWER_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(LEVEL)
POWER_DIR ?= $(BUILD_DIR)/power/$(LEVEL)
POWER_DEF ?= $(POWER_SIGNOFF_DIR)/layout/final.def
POWER_SPEF ?= $(POWER_SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef
POWER_ACTIVITY ?= $(POWER_SIGNOFF_DIR)/activity/activity.tcl
POWER_PARTITION_REPORT ?= $(BUILD_DIR)/power/$(PARTITION)/breakdown.txt
POWER_SRAM_MW = $(shell sed -n 's/^macro_mw\.$(SRAM_NAME) *= *//p' signoff/$(TOP).limits.toml)
POWER_PARTITION_MW = $(shell sed -n 's/^total  *//p' $(POWER_PARTITION_REPORT) 2>/dev/null)
POWER_TOP_LIBS = $(TYPICAL_CELL_LIB) $(PDK_DIR)/libs.ref/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib \
    $(PARTITION_VIEWS)/$(PARTITION)_typical.lib
POWER_TOP_FIGURES = {SRAM macros, assumed} 8 $(POWER_SRAM_MW) {partitions} 4 $(POWER_PARTITION_MW)

.PHONY: power-breakdown
power-breakdown: views
	@$(if $(filter $(TOP),$(LEVEL)),test -n "$(POWER_PARTITION_MW)" || { echo "power_breakdown: no partition total in $(POWER_PARTITION_REPORT)"; exit 1; })
	@$(if $(filter $(TOP),$(LEVEL)),test -n "$(POWER_SRAM_MW)" || { echo "power_breakdown: no SRAM figure in the limits"; exit 1; })
	@mkdir -p $(POWER_DIR)
	POWER_LEVEL=$(LEVEL) POWER_OUT=$(POWER_DIR) \
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(if $(filter $(TOP),$(LEVEL)),$(SRAM_FLOW_LEF) $(PARTITION_VIEWS)/$(PARTITION).lef)" \
	POWER_LIBS="$(if $(filter $(TOP),$(LEVEL)),$(POWER_TOP_LIBS),$(TYPICAL_CELL_LIB))" \
	POWER_CLOCK_PORTS="$(if $(filter $(TOP),$(LEVEL)),clk sc_clk,clk)" POWER_CLOCK_PERIOD_NS=8.316 \
	POWER_OUTPUT_LOAD_PF=0.010 \
	POWER_MACRO_FIGURES="$(if $(filter $(TOP),$(LEVEL)),$(POWER_TOP_FIGURES))" \
	    $(PNR_SCRIPT) scripts/power_breakdown.tcl > $(POWER_DIR)/breakdown.log 2>&1 \
	    || { grep -A3 "power_breakdown:" $(POWER_DIR)/breakdown.log; exit 1; }
	@grep "^power_breakdown:" $(POWER_DIR)/breakdown.log
	@sed -n '3,11p' $(POWER_DIR)/breakdown.txt

# The breakdown on bad inputs: a sign-off folder without its files, and an activity file that
# annotates no pin
POWER_CASES_DIR = $(BUILD_DIR)/power_cases
POWER_NO_ACTIVITY = POWER_DEF=tests/cases/power_no_activity.def POWER_SPEF=tests/cases/power_no_activity.spef \
    POWER_ACTIVITY=tests/cases/power_no_activity.tcl
.PHONY: check-power-scripts
check-power-scripts:
	@mkdir -p $(POWER_CASES_DIR)
	@! $(MAKE) --no-print-directory LEVEL=$(PARTITION) power-breakdown POWER_SIGNOFF_DIR=$(POWER_CASES_DIR)/none \
	    POWER_DIR=$(POWER_CASES_DIR)/missing > $(POWER_CASES_DIR)/missing.log 2>&1
	@grep -q "cannot complete: .*final.def is missing" $(POWER_CASES_DIR)/missing.log
	@echo "power_breakdown fails on a missing layout"
	@! $(MAKE) --no-print-directory LEVEL=$(PARTITION) power-breakdown $(POWER_NO_ACTIVITY) \
	    POWER_DIR=$(POWER_CASES_DIR)/no_activity > $(POWER_CASES_DIR)/no_activity.log 2>&1
	@grep -q "cannot complete: no activity in" $(POWER_CASES_DIR)/no_activity.log
	@echo "power_breakdown fails on an activity file that annotates no pin"
