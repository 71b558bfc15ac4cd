# After global placement: scan chains by location, then the spare cell clusters
source [file join $::env(FLOW_REPO_DIR) flow scripts scan_stitch.tcl]
source [file join $::env(FLOW_REPO_DIR) flow scripts spares.tcl]
