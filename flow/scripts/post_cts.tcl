# Timing repair after the clock tree
# Port budgets count from the mean clock arrival at the registers, which exists only once the tree
# is built, so the constraints are read again before repair.
set ::clock_tree_built 1
set ::sdc_mode flow
source $::env(FLOW_SDC)

repair_timing_helper

source $::env(FLOW_REPO_DIR)/flow/scripts/padding.tcl
detailed_placement
check_placement -verbose
