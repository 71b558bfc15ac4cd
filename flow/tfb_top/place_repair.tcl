# Setup repair after legalization
# The stock flow repairs only slew and load at placement and leaves setup to the clock tree stage.
# Its repair runs before legalization, which then moved some of its buffers by up to 2.8 mm and
# left long wires on small inverters (run T4), so slew, load and setup are repaired here on the
# legal placement, with ideal clocks, and the new cells are legalized in place. A second round
# mends the paths whose buffers the first round's own legalization moved. This gives the placed
# figure that decides whether the RTL needs another stage.
source $::env(FLOW_REPO_DIR)/flow/scripts/padding.tcl
estimate_parasitics -placement
repair_design
source $::env(FLOW_REPO_DIR)/flow/tfb_top/release_buffers.tcl
for {set round 1} {$round <= 2} {incr round} {
    repair_timing -setup -setup_margin 0.0 -max_passes 5
    source $::env(FLOW_REPO_DIR)/flow/tfb_top/release_buffers.tcl
    detailed_placement
    check_placement
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
}
