# Setup repair before legalization
# The stock flow repairs only slew and load at placement and leaves setup to the clock tree stage,
# so the placed slack of the crossbar and the control broadcasts shows unrepaired buffer chains.
# A setup pass here, on placement parasitics and ideal clocks, gives the figure that decides
# whether the RTL needs another stage.
source $::env(FLOW_REPO_DIR)/flow/scripts/padding.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 5
