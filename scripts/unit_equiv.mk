# A changed unit against the same unit of a released commit
#   make unit-equiv UNIT=tfb_word_aligner BASE=caebc57 [UNIT_NEW_PORTS=word_load]
#
# The unit of the present RTL is synthesized alone, and the equivalence checker proves that netlist
# equal to the released unit's RTL, with scan off. Ports that the present unit adds are left out of
# its netlist.

BASE ?= caebc57
UNIT_NEW_PORTS ?=
UNIT_EQUIV_DIR = $(BUILD_DIR)/unit_equiv/$(UNIT)
UNIT_BASE_RTL = $(sort $(wildcard $(UNIT_EQUIV_DIR)/base/rtl/*.sv))

.PHONY: unit-equiv unit-equiv-base
unit-equiv-base:
	@test -n "$(UNIT)" || { echo "unit-equiv: UNIT names no module"; exit 1; }
	rm -rf $(UNIT_EQUIV_DIR)
	mkdir -p $(UNIT_EQUIV_DIR)/base
	git archive $(BASE) rtl | tar -x -C $(UNIT_EQUIV_DIR)/base
	printf 'create_clock -name clk -period 8.316 [get_ports clk]\n' > $(UNIT_EQUIV_DIR)/unit.sdc

# Scan constants and reset only for the ports that the unit has
UNIT_INPUTS = $(shell grep -oE 'input +logic +(scan_en|test_mode|rst_n|sc_rst_n|sc_clk)\b' $(RTL_DIR)/$(UNIT).sv | awk '{print $$3}')
unit-equiv: EQUIV_CONSTANTS = {$(subst @, ,$(subst $(space),$(comma) ,$(strip $(foreach port,$(filter scan_en test_mode,$(UNIT_INPUTS)),$(port):@0))))}
unit-equiv: EQUIV_RESET = {$(subst @, ,$(subst $(space),$(comma) ,$(strip $(foreach port,$(filter rst_n sc_rst_n,$(UNIT_INPUTS)),$(port):@0))))}
unit-equiv: unit-equiv-base views
	$(call synth_command,$(UNIT),$(RTL_SOURCES),$(SRAM_FLOW_LIB),$(UNIT_EQUIV_DIR)/unit.sdc,$(SRAM_NAME),$(UNIT_EQUIV_DIR)/synth)
	$(call equiv_command,$(UNIT),$(UNIT_BASE_RTL),$(SRAM_FLOW_LIB),$(UNIT_EQUIV_DIR)/synth/synth.v,$(SRAM_NAME),clk $(filter sc_clk,$(UNIT_INPUTS)),$(UNIT_EQUIV_DIR)/proof,$(UNIT_NEW_PORTS),)
