# Flat timing of the top with the partitions' own netlists and parasitics
#   make flat-timing [FLAT_STAGE=route] [FLAT_CORNERS=slow] [FLAT_MODES=func]
#   make budget-tables RUN=T11 [COMMIT=...]    doc/budgets.rst from the port tables of the last flat-timing
#   make check-flat-timing-scripts
# In the file names of FLAT_TOP_SPEF and FLAT_PARTITION_SPEF, % stands for the corner; in FLAT_SDC,
# for the mode. The top's SPEF of a stage comes from make LEVEL=tfb_top timing STAGE=... CORNER=...,
# the partition's from make LEVEL=tfb_lane_partition abstract.

FLAT_STAGE ?= final
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_DIR ?= $(BUILD_DIR)/flat_timing
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/$(TOP)/$(FLAT_STAGE).v
FLAT_TOP_SPEF ?= $(BUILD_DIR)/$(TOP)/$(FLAT_STAGE)_%.spef
FLAT_PARTITION_NETLIST ?= $(BUILD_DIR)/$(PARTITION)/final.v
FLAT_PARTITION_SPEF ?= $(PARTITION_VIEWS)/%.spef
FLAT_SDC ?= $(CONSTRAINTS_DIR)/$(TOP).%.sdc
FLAT_PENDING ?= $(REPO_DIR)/signoff/pending
FLAT_PATHS ?= 5
FLAT_THREADS ?= 4
FLAT_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))flat_timing.tcl)
FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)_$(mode)))

# $(1) corner, $(2) mode
define flat_run
echo "flat-timing: $(1) $(2)"; \
FLAT_TOP=$(TOP) FLAT_PARTITIONS="$(addprefix u_partition_,0 1 2 3)" FLAT_SRAM=$(SRAM_NAME) \
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_PATHS=$(FLAT_PATHS) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
FLAT_LIBS="$(if $(filter slow,$(1)),$(SLOW_CELL_LIB),$(FAST_CELL_LIB)) $(SRAM_FLOW_LIB)" \
FLAT_SDC=$(subst %,$(2),$(FLAT_SDC)) \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$(1),$(FLAT_TOP_SPEF)) \
FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(subst %,$(1),$(FLAT_PARTITION_SPEF)) \
    sta -no_splash -exit -threads $(FLAT_THREADS) $(FLAT_SCRIPT) > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
    || { grep -E '^(flat_timing:|Error)' $(FLAT_DIR)/$(1)_$(2).log || tail -5 $(FLAT_DIR)/$(1)_$(2).log; exit 1; };
endef

.PHONY: flat-timing check-flat-timing-scripts
flat-timing: views
	@mkdir -p $(FLAT_DIR)
	@rm -f $(addsuffix .figures,$(FLAT_RUNS)) $(addsuffix .ports,$(FLAT_RUNS))
	@echo "flat-timing: $(FLAT_TOP_NETLIST) with $(FLAT_TOP_SPEF)"
	@echo "flat-timing: $(FLAT_PARTITION_NETLIST) with $(FLAT_PARTITION_SPEF) for each partition"
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_run,$(corner),$(mode))))
	@FLAT_SUMMARY="$(FLAT_RUNS)" FLAT_PENDING=$(FLAT_PENDING) tclsh $(FLAT_SCRIPT) > $(FLAT_DIR)/summary.txt; \
	status=$$?; \
	cat $(FLAT_DIR)/summary.txt; \
	echo "reports: $(FLAT_DIR)"; \
	exit $$status

# Port budget tables
# They need the slow and fast corners in both modes, so run flat-timing with the defaults first.
BUDGET_DOC ?= $(REPO_DIR)/doc/budgets.rst
COMMIT ?= $(shell git -C $(REPO_DIR) describe --always --dirty --abbrev=7)

.PHONY: budget-tables
budget-tables:
	@test -n "$(RUN)" || { echo "budget-tables: name the layout run, as in RUN=T11"; exit 1; }
	@python3 $(REPO_DIR)/scripts/budget_tables.py --flat-dir $(FLAT_DIR) --root $(REPO_DIR) \
	    --partition-config $(REPO_DIR)/signoff/$(PARTITION).toml --top-config $(REPO_DIR)/signoff/$(TOP).toml \
	    --run "$(RUN)" --commit "$(COMMIT)" --out $(BUDGET_DOC)

# Bad inputs
# Each case must fail for its own reason, which is a pattern in its output.
FLAT_CASES = $(REPO_DIR)/tests/cases
FLAT_CASES_DIR = $(BUILD_DIR)/flat_timing_cases

# $(1) case, $(2) make arguments, $(3) pattern
define flat_case_fails
if $(MAKE) --no-print-directory flat-timing $(2) FLAT_DIR=$(FLAT_CASES_DIR)/$(1) > $(FLAT_CASES_DIR)/$(1).log 2>&1; then \
    echo "$(1): passed, but must fail"; exit 1; \
fi; \
grep -q -E '$(3)' $(FLAT_CASES_DIR)/$(1).log || { echo "$(1): failed without '$(3)'"; tail -5 $(FLAT_CASES_DIR)/$(1).log; exit 1; }; \
echo "$(1): fails on '$(3)'"
endef

FLAT_CASE_RUN = FLAT_CORNERS=slow FLAT_MODES=func FLAT_PENDING=/dev/null

check-flat-timing-scripts:
	@mkdir -p $(FLAT_CASES_DIR)
	@$(call flat_case_fails,missing_spef,$(FLAT_CASE_RUN) FLAT_PARTITION_SPEF=$(FLAT_CASES_DIR)/none_%.spef,none_slow.spef is missing or empty)
	@$(call flat_case_fails,partition_output_budget,$(FLAT_CASE_RUN) \
	    FLAT_SDC=$(FLAT_CASES)/flat_timing_partition_output_budget.sdc,slow func setup partition_to_top: -[0-9.]+ ns.*not in pending)
	@! grep "not in pending" $(FLAT_CASES_DIR)/partition_output_budget.log | grep -v -E "overall|partition_to_top" \
	    || { echo "partition_output_budget: fails in other groups too"; exit 1; }
	@sed '/^ *sky130_fd_sc_hd__diode_2 .*;$$/d' $(FLAT_TOP_NETLIST) > $(FLAT_CASES_DIR)/no_diodes.v
	@touch -r $(FLAT_TOP_NETLIST) $(FLAT_CASES_DIR)/no_diodes.v
	@! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_CASES_DIR)/no_diodes.v || { echo "no_diodes: the top's netlist has no diode"; exit 1; }
	@$(call flat_case_fails,no_diodes,$(FLAT_CASE_RUN) FLAT_TOP_NETLIST=$(FLAT_CASES_DIR)/no_diodes.v,SPEF object\(s\) not in the netlists)
	@echo "flat timing fails on every bad input"
