# Functional ECO on the released top
#   make eco-function [ECO_NAME=...] [ECO_METHOD=spares|functional]
#                                                   patched sources, resynthesis, edit list, ECO stage, final views
#   make eco-equiv [ECO_NAME=...] [ECO_NETLIST=eco] the ECO'd netlist against the patched RTL
#
# The released sources stay as they are. The ECO's patches in eco/NAME apply to a copy under the
# build folder, and the ECO stage starts from the released top's final database. By default the
# change is built from the spare cells in metal and vias alone.

PYTHON_EXE ?= python3
# The change to make, a folder in eco/
ECO_NAME ?=
ECO_PATCH_DIR := $(REPO_DIR)/eco/$(ECO_NAME)
ECO_BUILD := $(BUILD_DIR)/eco/$(ECO_NAME)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_LEVEL_DIR := $(ECO_BUILD)/$(TOP)
ECO_RELEASED := $(BUILD_DIR)/$(TOP)
ECO_PATCHES = $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_STAMPS := $(ECO_BUILD)/stamps

# $(1) step, $(2) inputs, $(3) result: as stage_check, with the ECO's stamps
define eco_check
mkdir -p $(ECO_STAMPS); \
sum=$$(for file in $(2); do [ -f $$file ] && sha256sum < $$file || echo "missing $$file"; done | sha256sum | cut -c1-64); \
if [ -f $(3) ] && [ -f $(ECO_STAMPS)/$(1) ] && [ "$$(cat $(ECO_STAMPS)/$(1))" = "$$sum" ]; then \
    echo "eco $(1): inputs unchanged"; exit 0; fi; \
rm -f $(ECO_STAMPS)/$(1); \
echo "eco $(1): running"
endef
define eco_done
echo $$sum > $(ECO_STAMPS)/$(1)
endef

.PHONY: eco-sources eco-synth eco-edits eco-stage eco-function eco-equiv

# Patched copy of the RTL, model, testbench and design file
# The design file's paths are pointed at the copy, so that sign-off reads the patched sources.
ECO_COPIED = $(RTL_SOURCES) $(wildcard $(REPO_DIR)/model/*.sv $(REPO_DIR)/tb/*.sv) $(REPO_DIR)/design.json
eco-sources:
	@$(call eco_check,sources,$(ECO_COPIED) $(ECO_PATCHES) $(FLOW_DIR)eco/eco.mk,$(ECO_SOURCES)/design.json); \
	set -e; \
	test -n "$(ECO_NAME)" || { echo "eco: ECO_NAME names no change in eco/"; exit 1; }; \
	test -n "$(ECO_PATCHES)" || { echo "eco: no patch in $(ECO_PATCH_DIR)"; exit 1; }; \
	rm -rf $(ECO_SOURCES); \
	mkdir -p $(ECO_SOURCES); \
	cp -r $(REPO_DIR)/rtl $(REPO_DIR)/model $(REPO_DIR)/tb $(REPO_DIR)/design.json $(ECO_SOURCES)/; \
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applies $$(basename $$patch)"; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $$patch; \
	done; \
	prefix=$$(realpath --relative-to=$(REPO_DIR) $(ECO_SOURCES)); \
	sed -i -E "s#\"(rtl|model|tb)/#\"$$prefix/\1/#" $(ECO_SOURCES)/design.json; \
	$(call eco_done,sources)

# Resynthesis of the patched RTL, with the release's script and views
eco-synth: eco-sources
	@$(MAKE) --no-print-directory LEVEL=$(TOP) synth RTL_DIR=$(ECO_SOURCES)/rtl \
	    SYNTH_DIR=$(ECO_BUILD)/synth LEVEL_DIR=$(ECO_BUILD)/synth_level

# Gates that differ, as an edit list on the released netlist
ECO_EDITS := $(ECO_BUILD)/edits.tsv
ECO_DIFF = $(REPO_DIR)/scripts/eco_diff.py
eco-edits: eco-synth
	@$(MAKE) --no-print-directory LEVEL=$(TOP) final
	@$(call eco_check,edits,$(ECO_RELEASED)/final.v $(ECO_BUILD)/synth/synth.v $(ECO_DIFF) $(SLOW_CELL_LIB),$(ECO_EDITS)); \
	set -e; \
	$(PYTHON_EXE) $(ECO_DIFF) --released $(ECO_RELEASED)/final.v --changed $(ECO_BUILD)/synth/synth.v \
	    --liberty $(SLOW_CELL_LIB) --hold scan_en=0 --hold test_mode=0 --ignore 'scan_out*' \
	    --edits $(ECO_EDITS) --report $(ECO_BUILD)/edits.txt; \
	$(call eco_done,edits)

# ECO stage on the released final database
# ECO_METHOD=spares builds the change from the spare cells in metal and vias alone (flow/eco/spares.tcl),
# ECO_METHOD=functional adds new cells beside the logic (flow/eco/functional.tcl).
ECO_METHOD ?= spares
ECO_STAGE_SCRIPT := $(FLOW_DIR)eco/$(ECO_METHOD).tcl
ECO_STAGE_INPUTS = $(ECO_RELEASED)/final.odb $(ECO_RELEASED)/final.sdc $(ECO_EDITS) $(ECO_STAGE_SCRIPT) \
    $(ECO_REPAIR_SCRIPT) $(FLOW_SCRIPTS)/extraction.tcl $(FLOW_SCRIPTS)/global_route.tcl $(PARTITION_VIEWS)/$(PARTITION)_slow.lib \
    $(PARTITION_VIEWS)/$(PARTITION)_fast.lib
eco-stage: eco-edits
	@$(call eco_check,stage,$(ECO_STAGE_INPUTS),$(ECO_LEVEL_DIR)/eco.odb); \
	set -e; \
	mkdir -p $(ECO_LEVEL_DIR)/eco_reports; \
	ECO_THREADS=$(THREADS) ECO_ODB=$(ECO_RELEASED)/final.odb ECO_SDC=$(ECO_RELEASED)/final.sdc \
	ECO_EDITS=$(ECO_EDITS) ECO_SPARE_REACH_UM=100 ECO_BUFFER_DISTANCE_UM=50 ECO_BUFFER_CELL=sky130_fd_sc_hd__buf_2 ECO_REPAIR=$(ECO_REPAIR_SCRIPT) ECO_ROUNDS=$(ECO_ROUNDS) \
	ECO_SLOW_LIBS="$(SLOW_CELL_LIB) $(SRAM_FLOW_LIB) $(PARTITION_VIEWS)/$(PARTITION)_slow.lib" \
	ECO_FAST_LIBS="$(FAST_CELL_LIB) $(SRAM_FLOW_LIB) $(PARTITION_VIEWS)/$(PARTITION)_fast.lib" \
	ECO_SETRC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_RCX=$(call RCX_RULES,slow) \
	ECO_EXTRACTION_SETUP=$(FLOW_SCRIPTS)/extraction.tcl \
	ECO_DONT_USE="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*" \
	ECO_FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	ECO_ROUTING_SETUP=$(FLOW_SCRIPTS)/global_route.tcl FLOW_REPO_DIR=$(REPO_DIR) \
	MIN_ROUTING_LAYER=met1 MIN_CLK_ROUTING_LAYER=met3 MAX_ROUTING_LAYER=met5 \
	ECO_REPORT_DIR=$(ECO_LEVEL_DIR)/eco_reports \
	ECO_OUT=$(ECO_LEVEL_DIR)/eco.odb ECO_OUT_SDC=$(ECO_LEVEL_DIR)/eco.sdc \
	    $(PNR_SCRIPT) $(ECO_STAGE_SCRIPT) > $(ECO_LEVEL_DIR)/eco_reports/eco.log 2>&1 \
	    || { tail -30 $(ECO_LEVEL_DIR)/eco_reports/eco.log; exit 1; }; \
	grep -E "^eco: (adds|moves|places|takes|every|[0-9])" $(ECO_LEVEL_DIR)/eco_reports/eco.log; \
	grep -A1 -E "^eco: (before|after)|worst slack" $(ECO_LEVEL_DIR)/eco_reports/eco.log | grep -v "^--" | head -12; \
	STAGE_ODB=$(ECO_LEVEL_DIR)/eco.odb STAGE_DEF=$(ECO_LEVEL_DIR)/eco.def STAGE_VERILOG=$(ECO_LEVEL_DIR)/eco.v \
	    $(PNR_SCRIPT) $(FLOW_SCRIPTS)/save_def.tcl > $(ECO_LEVEL_DIR)/eco.def.log 2>&1 \
	    || { tail $(ECO_LEVEL_DIR)/eco.def.log; exit 1; }; \
	$(call eco_done,stage)

# Final views of the ECO'd top: the release's final and abstract stages on the ECO's folder
ECO_LEVEL = $(MAKE) --no-print-directory LEVEL=$(TOP) LEVEL_DIR=$(ECO_LEVEL_DIR) FINAL_DEPENDS=
.PHONY: eco-final
eco-final: eco-stage
	@mkdir -p $(ECO_LEVEL_DIR)/orfs/results/sky130hd/$(TOP)/base
	@$(ECO_LEVEL) final

eco-function: eco-final
	@$(ECO_LEVEL) abstract

# Equivalence of the ECO'd netlist with the patched RTL
# ECO_NETLIST=eco proves the ECO stage's netlist, without the final views (as CI does).
ECO_NETLIST ?= final
eco-equiv: $(if $(filter eco,$(ECO_NETLIST)),eco-stage,eco-function)
	@$(MAKE) --no-print-directory LEVEL=$(TOP) equiv NETLIST=$(ECO_NETLIST) RTL_DIR=$(ECO_SOURCES)/rtl \
	    LEVEL_DIR=$(ECO_LEVEL_DIR)
