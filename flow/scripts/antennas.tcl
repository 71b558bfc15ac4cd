# Antenna repair after global routing
# A margin below the rule (30% unless the level sets ANTENNA_RATIO_MARGIN) leaves room for what
# detailed routing changes.
set margin [expr {[info exists ::env(ANTENNA_RATIO_MARGIN)] ? $::env(ANTENNA_RATIO_MARGIN) : 30}]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $margin
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
