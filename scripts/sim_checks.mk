# Reset and scan checks in the simulator
#
#   make check-four-state [FOUR_STATE_CASE=tests/cases/FILE.sv]
#   make check-four-state FOUR_STATE_NETLIST=final      (the top's gate netlist with the partition's)
#   make check-scan-shift LEVEL=tfb_lane_partition NETLIST=build/tfb_lane_partition/final.v
#   make check-scan-shift LEVEL=tfb_top NETLIST=final PARTITION_NETLIST=build/tfb_lane_partition/final.v
#   make check-scan-shift ... SCAN_CUT="1 100"     (chain 1 cut at its 100th flop)
#   make check-sim-scripts

SIM_CHECK_DIR = $(BUILD_DIR)/sim_checks
SIM_CHECK_SCRIPTS := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: check-four-state check-scan-shift check-sim-scripts

# Four-state outputs after reset
# A case file stands in for the RTL file of the module that it defines.
FOUR_STATE_CASE ?=
four_state_module = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(FOUR_STATE_CASE) | head -1)
four_state_replaced = $(filter %/$(four_state_module).sv,$(RTL_SOURCES))
FOUR_STATE_NETLIST ?=
four_state_netlist = $(if $(filter %.v,$(FOUR_STATE_NETLIST)),$(FOUR_STATE_NETLIST),$(BUILD_DIR)/$(TOP)/$(FOUR_STATE_NETLIST).v)
FOUR_STATE_RTL = $(if $(FOUR_STATE_CASE),$(filter-out $(four_state_replaced),$(RTL_SOURCES)) \
    $(abspath $(FOUR_STATE_CASE)),$(RTL_SOURCES))
FOUR_STATE_SOURCES = $(if $(FOUR_STATE_NETLIST),$(abspath $(four_state_netlist) $(PARTITION_NETLIST)),$(FOUR_STATE_RTL))
FOUR_STATE_DIR = $(SIM_CHECK_DIR)/four_state$(if $(FOUR_STATE_CASE),_$(basename $(notdir $(FOUR_STATE_CASE))))$(if $(FOUR_STATE_NETLIST),_$(basename $(notdir $(FOUR_STATE_NETLIST))))
TOP_OUTPUTS = $(shell sed -n 's/^ *output .*[] ]\([A-Za-z0-9_]*\) *,\{0,1\} *$$/\1/p' $(RTL_DIR)/$(TOP).sv)
# In a gate netlist scan_out is the last flop of each chain, which has no reset and is read only in
# shift, so the netlist run leaves it out.
FOUR_STATE_OUTPUTS = $(if $(FOUR_STATE_NETLIST),$(filter-out scan_out,$(TOP_OUTPUTS)),$(TOP_OUTPUTS))

check-four-state:
	@$(if $(FOUR_STATE_CASE),test -n "$(four_state_replaced)" \
	    || { echo "check-four-state: $(FOUR_STATE_CASE) replaces no RTL module"; exit 2; };) \
	$(if $(FOUR_STATE_NETLIST),for file in $(FOUR_STATE_SOURCES); do test -f $$file \
	    || { echo "check-four-state: no netlist $$file"; exit 2; }; done;) \
	rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR); \
	{ for option in $(GATE_SIM_OPTIONS) $(SRAM_SIM_MODEL) $(FOUR_STATE_SOURCES) \
	      $(abspath $(SIM_CHECK_SCRIPTS)tfb_four_state_tb.sv); do echo $$option; done; } \
	    > $(FOUR_STATE_DIR)/files.f; \
	echo "check-four-state: $(TOP) from $(if $(FOUR_STATE_NETLIST),$(FOUR_STATE_SOURCES),$(if $(FOUR_STATE_CASE),$(FOUR_STATE_CASE) in place of $(four_state_replaced),the RTL))"; \
	status=0; \
	$(call sim_four_state_command,$(FOUR_STATE_DIR)/files.f,tfb_four_state_tb,$(FOUR_STATE_DIR)/sim.log) \
	    || status=$$?; \
	bash $(SIM_CHECK_SCRIPTS)check_sim_log.sh check-four-state $(FOUR_STATE_DIR)/sim.log $$status \
	    start $(FOUR_STATE_OUTPUTS)

# Scan shift of a gate netlist
# NETLIST is a netlist file or a stage of the level. The top also reads the partition's netlist
# for its four instances.
SCAN_BOUND ?= 4096
SCAN_CUT ?=
SCAN_NETLIST = $(if $(filter %.v,$(NETLIST)),$(NETLIST),$(LEVEL_DIR)/$(NETLIST).v)
PARTITION_NETLIST ?= $(BUILD_DIR)/$(PARTITION)/final.v
SCAN_DIR = $(SIM_CHECK_DIR)/scan_shift_$(LEVEL)$(if $(SCAN_CUT),_cut)
scan_chain_count = $$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' $(1) | head -1)

check-scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "check-scan-shift: no netlist $(SCAN_NETLIST)"; exit 2; }; \
	$(if $(filter $(TOP),$(LEVEL)),test -f $(PARTITION_NETLIST) \
	    || { echo "check-scan-shift: no partition netlist $(PARTITION_NETLIST)"; exit 2; };) \
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR); \
	netlist=$(abspath $(SCAN_NETLIST)); \
	$(if $(SCAN_CUT),python3 $(SIM_CHECK_SCRIPTS)break_scan_chain.py $$netlist $(SCAN_DIR)/netlist.v $(SCAN_CUT) \
	    || exit 2; netlist=$(SCAN_DIR)/netlist.v;) \
	last=$(call scan_chain_count,$$netlist); \
	test -n "$$last" || { echo "check-scan-shift: $(SCAN_NETLIST) has no scan_in bus"; exit 2; }; \
	chains=$$((last + 1)); \
	{ echo -DSCAN_CHAINS=$$chains; echo -DSCAN_BOUND=$(SCAN_BOUND); \
	  $(if $(filter $(TOP),$(LEVEL)),echo -DSCAN_TOP; echo $(SRAM_SIM_MODEL); echo $(abspath $(PARTITION_NETLIST));) \
	  for option in $(GATE_SIM_OPTIONS) $$netlist $(abspath $(SIM_CHECK_SCRIPTS)tfb_scan_shift_tb.sv); do \
	      echo $$option; done; } > $(SCAN_DIR)/files.f; \
	echo "check-scan-shift: $(LEVEL) from $(SCAN_NETLIST)$(if $(SCAN_CUT), with chain $(word 1,$(SCAN_CUT)) cut), $$chains chains"; \
	status=0; \
	$(call sim_four_state_command,$(SCAN_DIR)/files.f,tfb_scan_shift_tb,$(SCAN_DIR)/sim.log) || status=$$?; \
	bash $(SIM_CHECK_SCRIPTS)check_sim_log.sh check-scan-shift $(SCAN_DIR)/sim.log $$status \
	    $$(seq -f 'chain_%g' 0 $$last)

# Bad inputs, each of which must fail its check for the expected reason
FOUR_STATE_BAD_CASE = $(REPO_DIR)/tests/cases/register_port_ack_unreset.sv
SCAN_BAD_NETLIST ?= $(PARTITION_NETLIST)
SCAN_BAD_CUT = 1 100

check-sim-scripts:
	@mkdir -p $(SIM_CHECK_DIR)
	@! $(MAKE) --no-print-directory check-four-state FOUR_STATE_CASE=$(FOUR_STATE_BAD_CASE) \
	    > $(SIM_CHECK_DIR)/bad_four_state.log 2>&1 \
	    || { tail -8 $(SIM_CHECK_DIR)/bad_four_state.log; echo "check-four-state passed on $(FOUR_STATE_BAD_CASE)"; exit 1; }
	@grep -q '^reg_ack MISS unknown' $(SIM_CHECK_DIR)/bad_four_state.log \
	    || { cat $(SIM_CHECK_DIR)/bad_four_state.log; echo "check-four-state failed for another reason"; exit 1; }
	@echo "check-four-state fails on $(notdir $(FOUR_STATE_BAD_CASE)), reg_ack unknown"
	@! $(MAKE) --no-print-directory check-scan-shift LEVEL=$(PARTITION) NETLIST=$(SCAN_BAD_NETLIST) \
	    SCAN_CUT="$(SCAN_BAD_CUT)" > $(SIM_CHECK_DIR)/bad_scan_shift.log 2>&1 \
	    || { tail -8 $(SIM_CHECK_DIR)/bad_scan_shift.log; echo "check-scan-shift passed with a chain cut"; exit 1; }
	@grep -q '^chain_$(word 1,$(SCAN_BAD_CUT)) MISS no pattern' $(SIM_CHECK_DIR)/bad_scan_shift.log \
	    && [ $$(grep -c '^chain_[0-9]* MISS' $(SIM_CHECK_DIR)/bad_scan_shift.log) -eq 1 ] \
	    || { cat $(SIM_CHECK_DIR)/bad_scan_shift.log; echo "check-scan-shift failed for another reason"; exit 1; }
	@echo "check-scan-shift fails on $(notdir $(SCAN_BAD_NETLIST)) with chain $(word 1,$(SCAN_BAD_CUT)) cut"
