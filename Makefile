# Keszthely-TFB: build, checks and hand-off
#
#   make ci          what CI runs on every landing
#   make sim TEST=workload
#   make LEVEL=tfb_lane_partition place     (stages: synth floorplan place cts route eco final abstract; eco at the top)
#   make signoff     every level from a clean checkout to GDS, then sign-off and the own checks
#   make handoff     GDS, LEF, Liberty, SPEF, netlist and SDC of each level in build/handoff

all: ci

include flow/flow.mk
include flow/eco/eco.mk

SIGNOFF ?= signoff
LEVELS := tfb_lane_partition tfb_top
TEST ?= workload

.PHONY: all ci sim signoff handoff

ci:
	bash scripts/ci.sh

# Every level from its sources to GDS, sign-off at each level and the own checks
signoff:
	bash scripts/signoff.sh

# Hand-off views of each level from its final layout, each checked against it (scripts/handoff.sh)
HANDOFF_DIR = $(BUILD_DIR)/handoff
handoff:
	@$(MAKE) --no-print-directory LEVEL=tfb_lane_partition abstract
	@$(if $(filter $(abspath $(ECO_LEVEL_DIR)),$(abspath $(HANDOFF_TOP_DIR))),$(MAKE) --no-print-directory eco-function,$(MAKE) --no-print-directory LEVEL=tfb_top abstract)
	@$(MAKE) --no-print-directory -j $(THREADS) handoff-references
	@$(MAKE) --no-print-directory handoff-views

# Testbench in the simulator, from the kit's cell and SRAM models, the RTL and the bench
SIM_LIST = $(BUILD_DIR)/sim/files.f
BENCH_FILES = model/tfb_model.sv tb/tfb_register_checker.sv tb/tfb_tb.sv
sim:
	mkdir -p $(dir $(SIM_LIST))
	{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; \
	  echo $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/verilog/primitives.v; \
	  echo $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v; \
	  echo $(PDK_DIR)/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v; \
	  for file in $(RTL_SOURCES) $(BENCH_FILES); do echo $$file; done; } > $(SIM_LIST)
	$(call sim_command,$(SIM_LIST),tfb_tb,+test=$(TEST) +seed=$(SIM_SEED) +period_ns=8.316)

# Runs against hand patches of the RTL in tests/cases, each of which the bench must fail: mutant 93
# of the mutant draw, which the mutant check sets aside by rule, and the slot limit moved to 171
MUTANT_TEST_realign_start = realign
MUTANT_TEST_last_slot = capture
.PHONY: bench-mutant
bench-mutant: bench-mutant-realign_start bench-mutant-last_slot

bench-mutant-%:
	rm -rf $(BUILD_DIR)/mutant_$*
	mkdir -p $(BUILD_DIR)/mutant_$*
	cp -r rtl $(BUILD_DIR)/mutant_$*/
	patch --quiet -p1 -d $(BUILD_DIR)/mutant_$* < tests/cases/mutant_$*.patch
	-$(MAKE) --no-print-directory sim TEST=$(MUTANT_TEST_$*) RTL_DIR=$(abspath $(BUILD_DIR)/mutant_$*)/rtl \
	    SIM_LIST=$(BUILD_DIR)/mutant_$*/files.f > $(BUILD_DIR)/mutant_$*/sim.log 2>&1
	! grep -q "BENCH PASS" $(BUILD_DIR)/mutant_$*/sim.log
	grep -m1 "BENCH FAIL" $(BUILD_DIR)/mutant_$*/sim.log

# Own checks against inputs that must fail
# The routed reports fail on hold at ff in shift mode alone: listed as pending they pass, and
# without the ff shift report they fail for the missing report.
ROUTED_REPORTS = $(addprefix tests/cases/timing_routed_,ss_func.rpt ss_shift.rpt ff_func.rpt ff_shift_negative_hold.rpt)
.PHONY: check-scripts
check-scripts:
	@mkdir -p $(BUILD_DIR)
	@! PENDING=/dev/null bash scripts/check_slack.sh tfb_top place tests/cases/timing_negative_setup.rpt > /dev/null
	@! bash scripts/check_slack.sh tfb_top place tests/cases/timing_no_figures.rpt > /dev/null
	@! PENDING=/dev/null bash scripts/check_slack.sh tfb_top eco $(ROUTED_REPORTS) > $(BUILD_DIR)/check_slack_routed.log
	@grep -q "^eco_hold_ff_shift_tfb_top: -0.012 ns is negative" $(BUILD_DIR)/check_slack_routed.log
	@PENDING=tests/cases/timing_routed_pending bash scripts/check_slack.sh tfb_top eco $(ROUTED_REPORTS) > /dev/null
	@! bash scripts/check_slack.sh tfb_top eco $(filter-out %_ff_shift_negative_hold.rpt,$(ROUTED_REPORTS)) \
	    > $(BUILD_DIR)/check_slack_missing.log
	@grep -q "no timing report at ff in shift mode" $(BUILD_DIR)/check_slack_missing.log
	@echo "check_slack.sh fails on both bad placed reports, on hold at ff in shift mode and on a missing report"
	@! PENDING=/dev/null bash scripts/check_route.sh tfb_top tests/cases/route_drc_markers.rpt > /dev/null
	@! bash scripts/check_route.sh tfb_top tests/cases/route_drc_unreadable.rpt > /dev/null
	@echo "check_route.sh fails on both bad reports"
	@! $(MAKE) --no-print-directory LEVEL=tfb_lane_partition check-floorplan \
	    FLOORPLAN_DEF=tests/cases/floorplan_bad_partition.def > $(BUILD_DIR)/check_floorplan_bad.log 2>&1
	@grep -q "check_floorplan: 8 miss(es)" $(BUILD_DIR)/check_floorplan_bad.log
	@grep -q "^spare_clusters .* MISS" $(BUILD_DIR)/check_floorplan_bad.log
	@echo "check_floorplan.tcl fails on the bad partition"
	@! $(MAKE) --no-print-directory LEVEL=tfb_lane_partition check-floorplan \
	    FLOORPLAN_DEF=tests/cases/floorplan_spares_bunched.def > $(BUILD_DIR)/check_floorplan_spares.log 2>&1
	@for item in spare_cells_missing spare_cells_part_used spare_spacing_min_um logic_beyond_spare_reach spare_share_pct; do \
	    grep -q "^$$item .* MISS" $(BUILD_DIR)/check_floorplan_spares.log || { echo "no miss on $$item"; exit 1; }; done
	@echo "check_floorplan.tcl fails on the bunched spares"

# Floorplan and scan targets on the placed DEF
FLOORPLAN_DEF ?= $(LEVEL_DIR)/place.def
FLOORPLAN_STAGE ?= place
FLOORPLAN_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_FLOW_LEF) $(wildcard $(PARTITION_VIEWS)/$(PARTITION).lef)
.PHONY: check-floorplan
check-floorplan: views
	CHECK_DEF=$(FLOORPLAN_DEF) CHECK_STAGE=$(FLOORPLAN_STAGE) CHECK_LEFS="$(FLOORPLAN_LEFS)" \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# Own checks of the simulations and of the layout
include $(wildcard scripts/*.mk)

# Feed points of the top's supplies for the sign-off's IR drop run, from the final layout
.PHONY: power-sources
power-sources:
	python3 scripts/power_sources.py $(BUILD_DIR)/tfb_top/final.def signoff/tfb_top.sources.toml
