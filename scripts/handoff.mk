# Hand-off views and the checks of their scripts
#   make handoff [HANDOFF_DIR=...] [LEVELS=tfb_top]
#   make -j8 handoff-references [HANDOFF_REFERENCES=...]     (make handoff runs it first)
#   make -j8 handoff-timing [HANDOFF_TIMING_DIR=...]
#   make check-handoff-scripts

PYTHON_EXE ?= python3

# $(1) corner, $(2) cell library
handoff_corner = $(basename $(notdir $(2))), $(notdir $(call RCX_RULES,$(1)))

# The cell GDS that the flow's merge reads: the platform's copy, which sign-off's DRC passed
CELL_GDS = $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds

# The top's views come from its own final layout. After a functional ECO (flow/eco/eco.mk),
# HANDOFF_TOP_DIR=$(ECO_LEVEL_DIR) and HANDOFF_TOP_SIGNOFF=NAME take the ECO'd top and its sign-off.
HANDOFF_TOP_DIR ?= $(BUILD_DIR)/$(TOP)
HANDOFF_TOP_SIGNOFF ?= $(TOP)
handoff_source = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_DIR),$(BUILD_DIR)/$(1))
handoff_signoff_name = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_SIGNOFF),$(1))

HANDOFF_ENV = BUILD_DIR=$(BUILD_DIR) HANDOFF_DIR=$(HANDOFF_DIR) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
    HANDOFF_SOURCE_$(TOP)=$(HANDOFF_TOP_DIR) \
    HANDOFF_REFERENCES=$(HANDOFF_REFERENCES) \
    PYTHON_EXE=$(PYTHON_EXE) \
    HANDOFF_MACROS_$(TOP)="$(PARTITION_VIEWS)/$(PARTITION).lef $(SRAM_FLOW_LEF) \
        $(PARTITION)=$(BUILD_DIR)/$(PARTITION)/final.gds $(SRAM_NAME)=$(SRAM_PDK_DIR)/gds/$(SRAM_NAME).gds" \
    HANDOFF_LIBRARIES="$(CELL_GDS)" HANDOFF_LIBRARIES_$(TOP)="$(SRAM_PDK_DIR)/gds/$(SRAM_NAME).gds" \
    HANDOFF_CORNER_slow="$(call handoff_corner,slow,$(SLOW_CELL_LIB))" \
    HANDOFF_CORNER_typical="$(call handoff_corner,typical,$(TYPICAL_CELL_LIB))" \
    HANDOFF_CORNER_fast="$(call handoff_corner,fast,$(FAST_CELL_LIB))"

HANDOFF_LEVELS := $(PARTITION) $(TOP)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
handoff_cell_lib_slow = $(SLOW_CELL_LIB)
handoff_cell_lib_typical = $(TYPICAL_CELL_LIB)
handoff_cell_lib_fast = $(FAST_CELL_LIB)
# Sign-off's name of a corner, that of its cell library (ss_100C_1v60)
handoff_signoff_corner = $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(handoff_cell_lib_$(1))))

# Reference pins of the port budgets
# Each level's final database is extracted at each corner, and each mode's constraints are read on
# it at one corner per session, as sign-off reads them, and then at all corners in one session.
# handoff.sh writes the pins into the hand-off SDCs. A pin for all corners that lies further than
# HANDOFF_REFERENCE_LIMIT_PS from a corner's own pick moves that corner's port slacks as much, so
# the mode then gets an SDC for each corner.
HANDOFF_REFERENCES ?= $(BUILD_DIR)/handoff_references
HANDOFF_REFERENCE_LIMIT_PS := 5
REFERENCE_SCRIPT := $(REPO_DIR)/scripts/reference_pins.tcl
# The layout's commit is that of the checkout that holds the build folder, or else this one.
REFERENCE_CHECKOUT = $(shell git -C $(BUILD_DIR) rev-parse --show-toplevel 2>/dev/null || echo $(REPO_DIR))
REFERENCE_COMMIT = $(shell git -C $(REFERENCE_CHECKOUT) rev-parse --short HEAD 2>/dev/null || echo unknown)$(if \
    $(shell git -C $(REFERENCE_CHECKOUT) status --porcelain -- rtl constraints flow 2>/dev/null), with local changes)

# $(1) level, $(2) corner, $(3) sign-off's name of the corner: the parasitics that the pins are
# resolved on, by default the extraction below
HANDOFF_REFERENCE_SPEF ?= $(HANDOFF_REFERENCES)/$(1)/$(2).spef

# $(1) level, $(2) corner: the libraries that the flow times with
reference_libs = $(handoff_cell_lib_$(2)) $(if $(filter $(TOP),$(1)),$(SRAM_FLOW_LIB) $(PARTITION_VIEWS)/$(PARTITION)_$(2).lib)
reference_spef = $(call HANDOFF_REFERENCE_SPEF,$(1),$(2),$(call handoff_signoff_corner,$(2)))
reference_inputs = $(call handoff_source,$(1))/final.odb $(filter-out $(SRAM_FLOW_LIB),$(call reference_libs,$(1),$(2))) $(REFERENCE_SCRIPT)

# $(1) level, $(2) corner: the hand-off's parasitics, which the pins are resolved on as well
# OpenROAD extracts them (scripts/handoff_spef.tcl), as sign-off does, since the layout tool's
# extraction put the hand-off timing up to 114 ps from sign-off's figures.
HANDOFF_SPEF_SCRIPT := $(REPO_DIR)/scripts/handoff_spef.tcl
handoff_lefs = $(TECH_LEF) $(CELL_FLOW_LEF) $(if $(filter $(TOP),$(1)),$(SRAM_FLOW_LEF) $(PARTITION_VIEWS)/$(PARTITION).lef)
define reference_parasitics
$(HANDOFF_REFERENCES)/$(1)/$(2).spef: $(call handoff_source,$(1))/final.def $(HANDOFF_SPEF_SCRIPT) $(FLOW_SCRIPTS)/extraction.tcl
	@mkdir -p $$(@D)
	@echo "handoff-references: $(1) $(2) parasitics"
	@HANDOFF_SPEF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_SPEF_DEF=$(call handoff_source,$(1))/final.def \
	HANDOFF_SPEF_RULES=$(call RCX_RULES,$(2)) HANDOFF_SPEF_EXTRACTION_SETUP=$(FLOW_SCRIPTS)/extraction.tcl \
	HANDOFF_SPEF_OUT=$$@ openroad -no_splash -no_init -threads 1 -exit $(HANDOFF_SPEF_SCRIPT) > $$@.log 2>&1 \
	    || { tail -5 $$@.log; rm -f $$@; exit 1; }
endef

# $(1) level, $(2) mode, $(3) corner
define reference_corner
$(HANDOFF_REFERENCES)/$(1)/$(2)_$(3).picks: $(call reference_spef,$(1),$(3)) $(call reference_inputs,$(1),$(3)) \
    $(CONSTRAINTS_DIR)/$(1).$(2).sdc $(CONSTRAINTS_DIR)/$(1).sdc
	@mkdir -p $$(@D)
	@REFERENCE_LEVEL=$(1) REFERENCE_MODE=$(2) REFERENCE_CORNERS=$(3) REFERENCE_LIBS_$(3)="$(call reference_libs,$(1),$(3))" \
	REFERENCE_ODB=$(call handoff_source,$(1))/final.odb REFERENCE_SPEF_$(3)=$(call reference_spef,$(1),$(3)) \
	REFERENCE_SDC=$(CONSTRAINTS_DIR)/$(1).$(2).sdc REFERENCE_OUT=$$@ \
	REFERENCE_SIGNOFF_SDC=$(HANDOFF_SIGNOFF_DIR)/$(call handoff_signoff_name,$(1))/timing/$(2)/$(call handoff_signoff_corner,$(3))/effective.sdc \
	    $(PNR_SCRIPT) $(REFERENCE_SCRIPT) > $$@.log 2>&1 || { tail -5 $$@.log; rm -f $$@; exit 1; }
	@grep '^reference_pins:' $$@.log
endef

# $(1) level, $(2) mode
define reference_all_corners
$(HANDOFF_REFERENCES)/$(1)/$(2).references: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REFERENCES)/$(1)/$(2)_$(corner).picks)
	@REFERENCE_LEVEL=$(1) REFERENCE_MODE=$(2) REFERENCE_CORNERS="$(HANDOFF_CORNERS)" \
	$(foreach corner,$(HANDOFF_CORNERS),REFERENCE_LIBS_$(corner)="$(call reference_libs,$(1),$(corner))" \
	    REFERENCE_SPEF_$(corner)=$(call reference_spef,$(1),$(corner)) \
	    REFERENCE_PICKS_$(corner)=$(HANDOFF_REFERENCES)/$(1)/$(2)_$(corner).picks) \
	REFERENCE_ODB=$(call handoff_source,$(1))/final.odb REFERENCE_SDC=$(CONSTRAINTS_DIR)/$(1).$(2).sdc REFERENCE_OUT=$$@ \
	REFERENCE_LIMIT_PS=$(HANDOFF_REFERENCE_LIMIT_PS) REFERENCE_DATABASE=final.odb REFERENCE_COMMIT="$$(REFERENCE_COMMIT)" \
	    $(PNR_SCRIPT) $(REFERENCE_SCRIPT) > $$@.log 2>&1 || { tail -5 $$@.log; rm -f $$@; exit 1; }
	@grep '^reference_pins:' $$@.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call reference_parasitics,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call reference_corner,$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call reference_all_corners,$(level),$(mode)))))

.PHONY: handoff-references
handoff-references: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REFERENCES)/$(level)/$(mode).references))

# The views from built layouts and references, without building them (make handoff builds them first)
.PHONY: handoff-views
handoff-views:
	@$(HANDOFF_ENV) bash $(REPO_DIR)/scripts/handoff.sh $(HANDOFF_LEVELS)

# Timing of the hand-off views alone
# Each level, mode and corner is timed in sta from the hand-off folder, the PDK's cell and SRAM
# Liberty and nothing else, in a shell that has only PATH and PDK_ROOT, as integration would time it.
# The worst setup and hold slack must come within HANDOFF_TIMING_TOLERANCE_PS of the sign-off
# figures in report.json. HANDOFF_TIMING_SPEF may name other parasitics, to tell the SDCs apart
# from the SPEF files when the figures differ.
HANDOFF_TIMING_DIR ?= $(BUILD_DIR)/handoff_timing
HANDOFF_TIMING_TOLERANCE_PS := 5
HANDOFF_TIMING_SCRIPT := $(REPO_DIR)/scripts/handoff_timing.tcl
HANDOFF_TIMING_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_TIMING_MODES ?= $(HANDOFF_MODES)
HANDOFF_TIMING_CORNERS ?= $(HANDOFF_CORNERS)
# $(1) level, $(2) corner, $(3) sign-off's name of the corner
HANDOFF_TIMING_SPEF ?= $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef
HANDOFF_SIGNOFF_REPORT ?= $(HANDOFF_SIGNOFF_DIR)/$(call handoff_signoff_name,$(1))/report.json
handoff_timing_run = $(HANDOFF_TIMING_DIR)/$(1)_$(2)_$(3)

# $(1) level, $(2) mode, $(3) corner
define handoff_timing
$(call handoff_timing_run,$(1),$(2),$(3)).figures: $(HANDOFF_TIMING_SCRIPT) $(wildcard $(HANDOFF_DIR)/$(1)/*) \
    $(if $(filter $(TOP),$(1)),$(wildcard $(HANDOFF_DIR)/$(PARTITION)/$(PARTITION)_$(3).lib))
	@mkdir -p $(HANDOFF_TIMING_DIR)
	@{ echo "set handoff_dir $(HANDOFF_DIR)"; echo "set level $(1)"; echo "set mode $(2)"; echo "set corner $(3)"; \
	  echo "set libraries {$(handoff_cell_lib_$(3)) $(if $(filter $(TOP),$(1)),$(SRAM_PDK_LIB) \
	      $(HANDOFF_DIR)/$(PARTITION)/$(PARTITION)_$(3).lib)}"; \
	  echo "set spef $(call HANDOFF_TIMING_SPEF,$(1),$(3),$(call handoff_signoff_corner,$(3)))"; \
	  echo "set out $$@"; echo "source $(HANDOFF_TIMING_SCRIPT)"; } > $(call handoff_timing_run,$(1),$(2),$(3)).tcl
	@env -i PATH="$$$$PATH" PDK_ROOT="$(PDK_ROOT)" sta -no_splash -exit $(call handoff_timing_run,$(1),$(2),$(3)).tcl \
	    > $(call handoff_timing_run,$(1),$(2),$(3)).log 2>&1 \
	    || { grep '^handoff_timing:' $(call handoff_timing_run,$(1),$(2),$(3)).log \
	         || tail -5 $(call handoff_timing_run,$(1),$(2),$(3)).log; exit 1; }
	@grep '^handoff_timing:' $(call handoff_timing_run,$(1),$(2),$(3)).log
endef

$(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
    $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

HANDOFF_TIMING_RUNS = $(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_TIMING_MODES),\
    $(foreach corner,$(HANDOFF_TIMING_CORNERS),{$(level) $(mode) $(corner) $(call handoff_signoff_corner,$(corner)) \
    $(call handoff_timing_run,$(level),$(mode),$(corner)).figures $(call HANDOFF_SIGNOFF_REPORT,$(level))})))

# $(1) runs, $(2) table
handoff_timing_summary = HANDOFF_TIMING_SUMMARY="$(1)" HANDOFF_TIMING_TOLERANCE_PS=$(HANDOFF_TIMING_TOLERANCE_PS) \
    HANDOFF_TIMING_TABLE=$(2) tclsh $(HANDOFF_TIMING_SCRIPT)

.PHONY: handoff-timing
handoff-timing: $(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_TIMING_MODES),\
    $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(call handoff_timing_run,$(level),$(mode),$(corner)).figures)))
	@$(call handoff_timing_summary,$(HANDOFF_TIMING_RUNS),$(HANDOFF_TIMING_DIR)/handoff_timing.rst)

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
CHECK_GDS_LIBRARY = $(PYTHON_EXE) $(REPO_DIR)/scripts/check_gds_library.py
ABSTRACT_PIN_EDGE = $(CHECK_ABSTRACT) $(HANDOFF_CASES)/abstract_pin_edge.lef $(HANDOFF_BLOCK)
ABSTRACT_SUPPLY_NAMES = $(CHECK_ABSTRACT) $(HANDOFF_CASES)/abstract_supply_names.lef $(HANDOFF_BLOCK)
ABSTRACT_EMPTY_LEF = $(CHECK_ABSTRACT) $(HANDOFF_CASES_DIR)/empty.lef $(HANDOFF_BLOCK)
GDS_CELLS_EMPTY_MACRO = $(CHECK_GDS_CELLS) $(HANDOFF_CASES)/gds_cells_empty_macro.gds.txt $(HANDOFF_CASES)/gds_cells_empty_macro.def
GDS_LIBRARY_DIODE = $(CHECK_GDS_LIBRARY) $(HANDOFF_CASES)/gds_library_diode.gds.txt $(CELL_GDS)
HANDOFF_TIMING_NO_FIGURE = $(call handoff_timing_summary,{$(PARTITION) func slow ss_100C_1v60 \
    $(HANDOFF_CASES)/handoff_timing.figures $(HANDOFF_CASES)/handoff_timing_no_figure.json},$(HANDOFF_CASES_DIR)/handoff_timing.rst)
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
	@$(call handoff_case_fails,gds_library_diode,$(GDS_LIBRARY_DIODE),^check_gds_library: sky130_fd_sc_hd__diode_2: 2 shapes here$(comma) 54 in sky130_fd_sc_hd.gds)
	@$(call handoff_case_fails,handoff_timing_no_figure,$(HANDOFF_TIMING_NO_FIGURE),func slow hold: .*hold_slack_func_ss_100C_1v60_ns cannot be read)
	@! grep -q "func slow setup" $(HANDOFF_CASES_DIR)/handoff_timing_no_figure.log \
	    || { cat $(HANDOFF_CASES_DIR)/handoff_timing_no_figure.log; echo "handoff_timing_no_figure: fails on setup too"; exit 1; }
	@$(call handoff_case_fails,handoff_missing_views,$(HANDOFF_MISSING_VIEWS),empty_build/abstract_block/final.gds is missing or empty)
	@echo "hand-off checks fail on every bad input"
