# Clock tree and hold buffer checks of a saved stage
#   make clock-report LEVEL=tfb_top STAGE=cts
#   make clock-report-doc LEVEL=tfb_top STAGE=final RUN=T11 [COMMIT=...]
#   make check-report-scripts
#   make check-hold-share LEVEL=tfb_lane_partition STAGE=final
# STAGE_ODB names another database, STAGE_DEF a DEF to read in its place.

STAGE_ODB ?= $(LEVEL_DIR)/$(STAGE).odb
LAYOUT_CHECKS_DIR = $(LEVEL_DIR)/layout_checks
LAYOUT_CHECKS_DEF = $(LAYOUT_CHECKS_DIR)/$(STAGE).def
STAGE_DEF ?= $(LAYOUT_CHECKS_DEF)
LAYOUT_CHECKS_SOURCE = $(if $(filter $(LAYOUT_CHECKS_DEF),$(STAGE_DEF)),$(STAGE_ODB),$(STAGE_DEF))
LAYOUT_CHECKS_THREADS ?= 4
LAYOUT_CHECKS_OPENROAD = openroad -no_splash -exit -threads $(LAYOUT_CHECKS_THREADS)
LAYOUT_CHECKS_LEFS = $(TECH_LEF) $(CELL_LEF) \
    $(if $(filter $(TOP),$(LEVEL)),$(SRAM_FLOW_LEF) $(PARTITION_VIEWS)/$(PARTITION).lef)

# Stage as DEF
# openroad can't read the router's database, so the router writes it out as DEF first. The copy
# keeps a database that the flow is rewriting from changing under the conversion, and its checksum
# saves the conversion when nothing changed.
.PHONY: layout-checks-def
layout-checks-def:
	@if [ "$(STAGE_DEF)" != "$(LAYOUT_CHECKS_DEF)" ]; then \
	    test -s $(STAGE_DEF) || { echo "$(STAGE_DEF) is missing or empty"; exit 1; }; \
	    exit 0; \
	fi; \
	test -s $(STAGE_ODB) || { echo "$(STAGE_ODB) is missing or empty"; exit 1; }; \
	mkdir -p $(LAYOUT_CHECKS_DIR); \
	cp $(STAGE_ODB) $(LAYOUT_CHECKS_DIR)/$(STAGE).odb; \
	sum=$$(sha256sum $(LAYOUT_CHECKS_DIR)/$(STAGE).odb | cut -c1-64); \
	if [ -s $(LAYOUT_CHECKS_DEF) ] && [ "$$(cat $(LAYOUT_CHECKS_DEF).source 2>/dev/null)" = "$$sum" ]; then \
	    echo "$(LAYOUT_CHECKS_DEF) is up to date"; exit 0; \
	fi; \
	rm -f $(LAYOUT_CHECKS_DEF) $(LAYOUT_CHECKS_DEF).source; \
	STAGE_ODB=$(LAYOUT_CHECKS_DIR)/$(STAGE).odb STAGE_DEF=$(LAYOUT_CHECKS_DEF) STAGE_VERILOG=$(LAYOUT_CHECKS_DIR)/$(STAGE).v \
	    $(PNR_SCRIPT) -threads $(LAYOUT_CHECKS_THREADS) $(FLOW_SCRIPTS)/save_def.tcl > $(LAYOUT_CHECKS_DEF).log 2>&1 \
	    || { tail $(LAYOUT_CHECKS_DEF).log; rm -f $(LAYOUT_CHECKS_DEF); exit 1; }; \
	echo $$sum > $(LAYOUT_CHECKS_DEF).source; \
	echo "$(LAYOUT_CHECKS_DEF) from $(STAGE_ODB)"

# Clock report
CLOCK_SDC ?= $(CONSTRAINTS_DIR)/$(LEVEL).sdc
CLOCK_MODE ?= func
CLOCK_INSERTION_LIMIT ?= 6.8
CLOCK_PARTITION_SKEW_LIMIT ?= 0.5
CLOCK_BLOCK_SKEW_LIMIT ?= 0.8
CLOCK_TABLE = $(LAYOUT_CHECKS_DIR)/clock_report_$(STAGE).txt
clock_arrivals_file = $(LAYOUT_CHECKS_DIR)/clock_$(STAGE)_$(1).tsv

# $(1) corner (slow or fast)
define clock_arrivals
rm -f $(call clock_arrivals_file,$(1)); \
CLOCK_LEVEL=$(LEVEL) CLOCK_TOP=$(TOP) CLOCK_STAGE=$(STAGE) CLOCK_CORNER=$(1) CLOCK_NAME=clk \
CLOCK_PARTITION=$(PARTITION) CLOCK_PARTITION_PIN=clk CLOCK_SRAM=$(SRAM_NAME) \
CLOCK_LEFS="$(LAYOUT_CHECKS_LEFS)" CLOCK_DEF=$(STAGE_DEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_MODE=$(CLOCK_MODE) \
CLOCK_LIBS="$(if $(filter slow,$(1)),$(SLOW_CELL_LIB),$(FAST_CELL_LIB)) \
    $(if $(filter $(TOP),$(LEVEL)),$(SRAM_FLOW_LIB) $(PARTITION_VIEWS)/$(PARTITION)_$(1).lib)" \
CLOCK_PARTITION_LIB=$(PARTITION_VIEWS)/$(PARTITION)_$(1).lib \
CLOCK_SETRC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
CLOCK_RCX=$(call RCX_RULES,$(1)) CLOCK_EXTRACTION_SETUP=$(FLOW_SCRIPTS)/extraction.tcl CLOCK_SPEF=$(LAYOUT_CHECKS_DIR)/$(STAGE)_$(1).spef \
CLOCK_OUT=$(call clock_arrivals_file,$(1)) \
    $(LAYOUT_CHECKS_OPENROAD) $(REPO_DIR)/scripts/clock_arrivals.tcl > $(LAYOUT_CHECKS_DIR)/clock_$(STAGE)_$(1).log 2>&1 \
    || { tail -3 $(LAYOUT_CHECKS_DIR)/clock_$(STAGE)_$(1).log; exit 1; }
endef

# Port groups that the registers face, from the connections alone
CLOCK_PORTS = $(LAYOUT_CHECKS_DIR)/clock_ports_$(STAGE).tsv
define clock_port_groups
rm -f $(CLOCK_PORTS); \
CLOCK_LEVEL=$(LEVEL) CLOCK_TOP=$(TOP) CLOCK_NAME=clk CLOCK_PARTITION=$(PARTITION) CLOCK_PARTITION_PIN=clk \
CLOCK_LEFS="$(LAYOUT_CHECKS_LEFS)" CLOCK_DEF=$(STAGE_DEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_MODE=$(CLOCK_MODE) \
CLOCK_LIBS="$(SLOW_CELL_LIB) $(if $(filter $(TOP),$(LEVEL)),$(SRAM_FLOW_LIB) $(PARTITION_VIEWS)/$(PARTITION)_slow.lib)" \
CLOCK_OUT=$(CLOCK_PORTS) \
    $(LAYOUT_CHECKS_OPENROAD) $(REPO_DIR)/scripts/clock_port_groups.tcl > $(LAYOUT_CHECKS_DIR)/clock_ports_$(STAGE).log 2>&1 \
    || { tail -3 $(LAYOUT_CHECKS_DIR)/clock_ports_$(STAGE).log; exit 1; }
endef

.PHONY: clock-report
clock-report: views layout-checks-def
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@$(call clock_arrivals,slow)
	@$(call clock_arrivals,fast)
	@$(clock_port_groups)
	@CLOCK_SLOW=$(call clock_arrivals_file,slow) CLOCK_FAST=$(call clock_arrivals_file,fast) \
	CLOCK_PORTS=$(CLOCK_PORTS) CLOCK_MODE=$(CLOCK_MODE) \
	CLOCK_TABLE=$(CLOCK_TABLE) CLOCK_SOURCE=$(LAYOUT_CHECKS_SOURCE) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	CLOCK_PARTITION_SKEW_LIMIT=$(CLOCK_PARTITION_SKEW_LIMIT) CLOCK_BLOCK_SKEW_LIMIT=$(CLOCK_BLOCK_SKEW_LIMIT) \
	    tclsh $(REPO_DIR)/scripts/clock_report.tcl

# Clock report as a document
# The partition's side of each port group comes from the partition's own report, made here first.
CLOCK_DOC ?= $(REPO_DIR)/doc/clock_report.rst
CLOCK_DOC_PARTITION_DIR ?= $(BUILD_DIR)/$(PARTITION)/layout_checks
COMMIT ?= $(shell git -C $(REPO_DIR) describe --always --dirty --abbrev=7)

.PHONY: clock-report-doc clock-report-doc-arguments
clock-report-doc-arguments:
	@test "$(LEVEL)" = "$(TOP)" || { echo "clock-report-doc: the document covers the top, so LEVEL=$(TOP)"; exit 1; }
	@test -n "$(RUN)" || { echo "clock-report-doc: name the layout run, as in RUN=T11"; exit 1; }

clock-report-doc: clock-report-doc-arguments clock-report
	@$(MAKE) --no-print-directory clock-report LEVEL=$(PARTITION) STAGE=final LAYOUT_CHECKS_DIR=$(CLOCK_DOC_PARTITION_DIR) \
	    STAGE_DEF=$(CLOCK_DOC_PARTITION_DIR)/final.def STAGE_ODB=$(BUILD_DIR)/$(PARTITION)/final.odb
	@python3 $(REPO_DIR)/scripts/clock_report_doc.py --table $(CLOCK_TABLE) \
	    --partition-table $(CLOCK_DOC_PARTITION_DIR)/clock_report_final.txt \
	    --run "$(RUN)" --commit "$(COMMIT)" --out $(CLOCK_DOC)

# Hold buffer share
HOLD_SHARE_LIMIT ?= 2
.PHONY: check-hold-share
check-hold-share: views layout-checks-def
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@HOLD_DEF=$(STAGE_DEF) HOLD_SOURCE=$(LAYOUT_CHECKS_SOURCE) HOLD_LEFS="$(LAYOUT_CHECKS_LEFS)" HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT) \
	    $(LAYOUT_CHECKS_OPENROAD) $(REPO_DIR)/scripts/hold_share.tcl > $(LAYOUT_CHECKS_DIR)/hold_share_$(STAGE).log 2>&1; \
	status=$$?; \
	grep -v '^\[INFO' $(LAYOUT_CHECKS_DIR)/hold_share_$(STAGE).log; \
	exit $$status

# Bad inputs
# Each case must fail for its own reason, which is a pattern in its output.
LAYOUT_CASES = $(REPO_DIR)/tests/cases
LAYOUT_CASES_DIR = $(BUILD_DIR)/layout_cases

# $(1) case, $(2) make arguments, $(3) pattern
define layout_case_fails
if $(MAKE) --no-print-directory $(2) LAYOUT_CHECKS_DIR=$(LAYOUT_CASES_DIR)/$(1) > $(LAYOUT_CASES_DIR)/$(1).log 2>&1; then \
    echo "$(1): passed, but must fail"; exit 1; \
fi; \
grep -q -E '$(3)' $(LAYOUT_CASES_DIR)/$(1).log || { echo "$(1): failed without '$(3)'"; tail -5 $(LAYOUT_CASES_DIR)/$(1).log; exit 1; }; \
echo "$(1): fails on '$(3)'"
endef

CLOCK_LONG_INSERTION = clock-report LEVEL=clock_case STAGE=cts \
    STAGE_DEF=$(LAYOUT_CASES)/clock_long_insertion.def CLOCK_SDC=$(LAYOUT_CASES)/clock_long_insertion.sdc
CLOCK_LATE_INNER_FLOP = clock-report LEVEL=clock_case STAGE=cts \
    STAGE_DEF=$(LAYOUT_CASES)/clock_late_inner_flop.def CLOCK_SDC=$(LAYOUT_CASES)/clock_late_inner_flop.sdc
HOLD_DELAY_CELLS = check-hold-share LEVEL=hold_case STAGE=final STAGE_DEF=$(LAYOUT_CASES)/hold_share_delay_cells.def
HOLD_NO_CELLS = check-hold-share LEVEL=hold_case STAGE=final STAGE_DEF=$(LAYOUT_CASES)/hold_share_no_cells.def
LAYOUT_CASE_EMPTY = LEVEL=$(PARTITION) STAGE=final STAGE_ODB=$(LAYOUT_CASES_DIR)/empty.odb

.PHONY: check-layout-scripts
check-layout-scripts: views
	@mkdir -p $(LAYOUT_CASES_DIR)
	@: > $(LAYOUT_CASES_DIR)/empty.odb
	@$(call layout_case_fails,clock_long_insertion,$(CLOCK_LONG_INSERTION),insertion.*FAIL)
	@$(call layout_case_fails,clock_late_inner_flop,$(CLOCK_LATE_INNER_FLOP),every clock pin +ss .*FAIL)
	@$(call layout_case_fails,clock_empty_database,clock-report $(LAYOUT_CASE_EMPTY),empty.odb is missing or empty)
	@$(call layout_case_fails,hold_delay_cells,$(HOLD_DELAY_CELLS),hold buffer share.*FAIL)
	@$(call layout_case_fails,hold_no_cells,$(HOLD_NO_CELLS),cannot complete: no standard cells)
	@$(call layout_case_fails,hold_empty_database,check-hold-share $(LAYOUT_CASE_EMPTY),empty.odb is missing or empty)
	@echo "clock report and hold share fail on every bad input"

# Report generators on bad inputs
# $(1) case, $(2) generator and its arguments, $(3) pattern
define report_case_fails
if python3 $(2) > $(LAYOUT_CASES_DIR)/$(1).log 2>&1; then \
    echo "$(1): passed, but must fail"; exit 1; \
fi; \
grep -q -E '$(3)' $(LAYOUT_CASES_DIR)/$(1).log || { echo "$(1): failed without '$(3)'"; tail -5 $(LAYOUT_CASES_DIR)/$(1).log; exit 1; }; \
test ! -e $(LAYOUT_CASES_DIR)/$(1).rst || { echo "$(1): wrote $(LAYOUT_CASES_DIR)/$(1).rst"; exit 1; }; \
echo "$(1): fails on '$(3)'"
endef

CLOCK_DOC_CASE = $(REPO_DIR)/scripts/clock_report_doc.py --run case --commit case \
    --partition-table $(LAYOUT_CASES)/clock_report_unreadable.txt
CLOCK_DOC_UNREADABLE = $(CLOCK_DOC_CASE) --table $(LAYOUT_CASES)/clock_report_unreadable.txt \
    --out $(LAYOUT_CASES_DIR)/clock_doc_unreadable.rst
CLOCK_DOC_EMPTY = $(CLOCK_DOC_CASE) --table $(LAYOUT_CASES_DIR)/empty_table.txt --out $(LAYOUT_CASES_DIR)/clock_doc_empty.rst
CLOCK_DOC_MISSING = $(CLOCK_DOC_CASE) --table $(LAYOUT_CASES_DIR)/none.txt --out $(LAYOUT_CASES_DIR)/clock_doc_missing.rst
BUDGET_MISSING = $(REPO_DIR)/scripts/budget_tables.py --run case --commit case --root $(REPO_DIR) \
    --partition-config $(REPO_DIR)/signoff/$(PARTITION).toml --top-config $(REPO_DIR)/signoff/$(TOP).toml \
    --flat-dir $(LAYOUT_CASES_DIR)/none --out $(LAYOUT_CASES_DIR)/budget_tables_missing.rst

.PHONY: check-report-scripts
check-report-scripts:
	@mkdir -p $(LAYOUT_CASES_DIR)
	@rm -f $(LAYOUT_CASES_DIR)/*.rst
	@: > $(LAYOUT_CASES_DIR)/empty_table.txt
	@$(call report_case_fails,clock_doc_unreadable,$(CLOCK_DOC_UNREADABLE),clock_report_unreadable.txt:12: cannot parse)
	@$(call report_case_fails,clock_doc_empty,$(CLOCK_DOC_EMPTY),empty_table.txt is missing or empty)
	@$(call report_case_fails,clock_doc_missing,$(CLOCK_DOC_MISSING),none.txt is missing or empty)
	@$(call report_case_fails,budget_tables_missing,$(BUDGET_MISSING),none/slow_func.ports is missing or empty)
	@echo "report generators fail on every bad input"

# Reset distribution of a saved stage, for the run records
#   make reset-tree LEVEL=tfb_top STAGE=final [RESET_FAR=12]
RESET_FAR ?= 12
.PHONY: reset-tree
reset-tree:
	@test -s $(STAGE_ODB) || { echo "$(STAGE_ODB) is missing or empty"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	RESET_ODB=$(STAGE_ODB) RESET_FAR=$(RESET_FAR) $(PNR_SCRIPT) $(REPO_DIR)/scripts/reset_tree.tcl \
	    > $(LAYOUT_CHECKS_DIR)/reset_tree_$(STAGE).txt 2> $(LAYOUT_CHECKS_DIR)/reset_tree_$(STAGE).log \
	    || { cat $(LAYOUT_CHECKS_DIR)/reset_tree_$(STAGE).log; exit 1; }
	@grep -E "^(source|repeater)" $(LAYOUT_CHECKS_DIR)/reset_tree_$(STAGE).txt
	@echo "report: $(LAYOUT_CHECKS_DIR)/reset_tree_$(STAGE).txt"
