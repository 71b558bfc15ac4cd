# Padding before the tree's legalization
# The tree builder balances the partition and SRAM clock pins with the registers: it reads each
# partition's insertion delay from its Liberty (max_clock_tree_path), so the partitions' clock pins
# are fed that much earlier. cts_post.tcl reports where each one landed.
source $::env(FLOW_REPO_DIR)/flow/scripts/padding.tcl
