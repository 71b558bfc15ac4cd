# Power with the SRAMs working, from the workload run's capture and playback variants
#   make power-modes [POWER_MODE_TOP=build/eco/NAME/tfb_top POWER_MODE_SYNTH=build/eco/NAME/synth/synth.v]
#
# Sign-off's power check takes each variant's activity over the window that the run prints, first on
# the partition and then on the top. The top's breakdown counts each partition at the variant's
# partition total, and each SRAM from its Liberty with the variant's activity in place of the limits'
# 5 mW, which stays for the IR drop run.
POWER_MODES = capture playback
POWER_MODE_TOP ?= $(BUILD_DIR)/tfb_top
POWER_MODE_SYNTH ?= $(BUILD_DIR)/synth/tfb_top/synth.v
POWER_MODE_JOBS ?= 4
POWER_MODE_LOGS = $(BUILD_DIR)/signoff_logs

.PHONY: power-modes $(addprefix power-mode-,$(POWER_MODES)) $(addprefix power-mode-partition-,$(POWER_MODES))
power-modes: $(addprefix power-mode-,$(POWER_MODES))

$(addprefix power-mode-partition-,$(POWER_MODES)): power-mode-partition-%:
	@mkdir -p $(POWER_MODE_LOGS)
	$(SIGNOFF) run signoff/tfb_lane_partition_sram_power.toml --only power -j $(POWER_MODE_JOBS) -D mode=$* \
	    --out $(BUILD_DIR)/signoff/tfb_lane_partition_$* > $(POWER_MODE_LOGS)/tfb_lane_partition_$*.log 2>&1 \
	    || { tail -20 $(POWER_MODE_LOGS)/tfb_lane_partition_$*.log; exit 1; }
	@grep -E "power|SIGNOFF" $(POWER_MODE_LOGS)/tfb_lane_partition_$*.log
	@$(MAKE) --no-print-directory LEVEL=tfb_lane_partition power-breakdown \
	    POWER_SIGNOFF_DIR=$(BUILD_DIR)/signoff/tfb_lane_partition_$* POWER_DIR=$(BUILD_DIR)/power/tfb_lane_partition_$*

$(addprefix power-mode-,$(POWER_MODES)): power-mode-%: power-mode-partition-%
	$(SIGNOFF) run signoff/tfb_top_sram_power.toml --only power -j $(POWER_MODE_JOBS) -D mode=$* \
	    -D top=$(POWER_MODE_TOP) -D synth=$(POWER_MODE_SYNTH) --out $(BUILD_DIR)/signoff/tfb_top_$* \
	    > $(POWER_MODE_LOGS)/tfb_top_$*.log 2>&1 || { tail -20 $(POWER_MODE_LOGS)/tfb_top_$*.log; exit 1; }
	@grep -E "power|SIGNOFF" $(POWER_MODE_LOGS)/tfb_top_$*.log
	@$(MAKE) --no-print-directory LEVEL=tfb_top power-breakdown POWER_SIGNOFF_DIR=$(BUILD_DIR)/signoff/tfb_top_$* \
	    POWER_DIR=$(BUILD_DIR)/power/tfb_top_$* POWER_PARTITION_REPORT=$(BUILD_DIR)/power/tfb_lane_partition_$*/breakdown.txt \
	    POWER_TOP_FIGURES='{partitions} 4 $$(POWER_PARTITION_MW)'
