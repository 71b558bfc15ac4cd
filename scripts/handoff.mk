# Hand-off views and the checks of their scripts
#   make handoff [HANDOFF_DIR=...] [LEVELS=tfb_top]
#   make check-handoff-scripts

PYTHON_EXE ?= python3

# $(1) corner, $(2) cell library
handoff_corner = $(basename $(notdir $(2))), $(notdir $(call RCX_RULES,$(1)))

HANDOFF_ENV = BUILD_DIR=$(BUILD_DIR) HANDOFF_DIR=$(HANDOFF_DIR) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
    PYTHON_EXE=$(PYTHON_EXE) \
    HANDOFF_MACROS_$(TOP)="$(PARTITION_VIEWS)/$(PARTITION).lef $(SRAM_FLOW_LEF) \
        $(PARTITION)=$(BUILD_DIR)/$(PARTITION)/final.gds $(SRAM_NAME)=$(SRAM_PDK_DIR)/gds/$(SRAM_NAME).gds" \
    HANDOFF_CORNER_slow="$(call handoff_corner,slow,$(SLOW_CELL_LIB))" \
    HANDOFF_CORNER_typical="$(call handoff_corner,typical,$(TYPICAL_CELL_LIB))" \
    HANDOFF_CORNER_fast="$(call handoff_corner,fast,$(FAST_CELL_LIB))"

# Bad inputs
# Each case must fail for its own reason, which is a pattern in its output. The block that agrees
# with its layout must pass, so that the bad LEFs fail for their one difference alone.
HANDOFF_CASES = $(REPO_DIR)/tests/cases
HANDOFF_CASES_DIR = $(BUILD_DIR)/handoff_cases
HANDOFF_BLOCK = $(HANDOFF_CASES)/abstract_block.gds.txt $(HANDOFF_CASES)/abstract_block.def

# $(1) case, $(2) command, $(3) pattern
define handoff_case_fails
if $(2) > $(HANDOFF_CASES_DIR)/$(1).log 2>&1; then \
    echo "$(1): passed, but must fail"; exit 1; \
fi; \
grep -q -E '$(3)' $(HANDOFF_CASES_DIR)/$(1).log || { echo "$(1): failed without '$(3)'"; tail -5 $(HANDOFF_CASES_DIR)/$(1).log; exit 1; }; \
echo "$(1): fails on '$(3)'"
endef

CHECK_ABSTRACT = $(PYTHON_EXE) $(REPO_DIR)/scripts/check_abstract.py
CHECK_GDS_CELLS = $(PYTHON_EXE) $(REPO_DIR)/scripts/check_gds_cells.py
ABSTRACT_PIN_EDGE = $(CHECK_ABSTRACT) $(HANDOFF_CASES)/abstract_pin_edge.lef $(HANDOFF_BLOCK)
ABSTRACT_SUPPLY_NAMES = $(CHECK_ABSTRACT) $(HANDOFF_CASES)/abstract_supply_names.lef $(HANDOFF_BLOCK)
ABSTRACT_EMPTY_LEF = $(CHECK_ABSTRACT) $(HANDOFF_CASES_DIR)/empty.lef $(HANDOFF_BLOCK)
GDS_CELLS_EMPTY_MACRO = $(CHECK_GDS_CELLS) $(HANDOFF_CASES)/gds_cells_empty_macro.gds.txt $(HANDOFF_CASES)/gds_cells_empty_macro.def
HANDOFF_MISSING_VIEWS = BUILD_DIR=$(HANDOFF_CASES_DIR)/empty_build HANDOFF_DIR=$(HANDOFF_CASES_DIR)/handoff \
    bash $(REPO_DIR)/scripts/handoff.sh abstract_block

.PHONY: check-handoff-scripts
check-handoff-scripts:
	@mkdir -p $(HANDOFF_CASES_DIR)/empty_build
	@: > $(HANDOFF_CASES_DIR)/empty.lef
	@$(CHECK_ABSTRACT) $(HANDOFF_CASES)/abstract_block.lef $(HANDOFF_BLOCK) > $(HANDOFF_CASES_DIR)/abstract_block.log 2>&1 \
	    || { cat $(HANDOFF_CASES_DIR)/abstract_block.log; echo "abstract_block: fails, but must pass"; exit 1; }
	@echo "abstract_block: passes"
	@$(call handoff_case_fails,abstract_pin_edge,$(ABSTRACT_PIN_EDGE),^check_abstract: pin y: LEF met3 north$(comma) GDS met3 east$$)
	@grep -q "differs from the layout in 1 place" $(HANDOFF_CASES_DIR)/abstract_pin_edge.log \
	    || { cat $(HANDOFF_CASES_DIR)/abstract_pin_edge.log; echo "abstract_pin_edge: fails in other places too"; exit 1; }
	@$(call handoff_case_fails,abstract_supply_names,$(ABSTRACT_SUPPLY_NAMES),supply pin VPWR \(POWER\) of the LEF is no supply net of the layout$(comma) which has VDD$(comma) VSS)
	@$(call handoff_case_fails,abstract_empty_lef,$(ABSTRACT_EMPTY_LEF),cannot check$(comma) .*empty.lef has no MACRO)
	@$(call handoff_case_fails,gds_cells_empty_macro,$(GDS_CELLS_EMPTY_MACRO),macro_empty: the cell is empty)
	@$(call handoff_case_fails,handoff_missing_views,$(HANDOFF_MISSING_VIEWS),empty_build/abstract_block/final.gds is missing or empty)
	@echo "hand-off checks fail on every bad input"
