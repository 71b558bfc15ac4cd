# ECO on the routed database
# Timing, slew and load are repaired on extracted wires, the changed nets are routed again and the
# antennas that this leaves are repaired, then the fillers go back.
set_thread_count $::env(ECO_THREADS)

# Corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_SETRC)
set_dont_use $::env(ECO_DONT_USE)
source $::env(ECO_ROUTING_SETUP)
# Both corners read the slow corner's wires: the repair is for setup and the limits, and sign-off
# times hold on wires of the fast corner's rules.
source $::env(ECO_EXTRACTION_SETUP)
set extraction [list -ext_model_file $::env(ECO_RCX)]

extract_parasitics -for_timing {*}$extraction
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3

remove_fillers
if {[info exists ::env(ECO_PRE_REPAIR)] && $::env(ECO_PRE_REPAIR) ne ""} {
    source $::env(ECO_PRE_REPAIR)
    extract_parasitics -for_timing {*}$extraction
}

# Repair rounds
# Each round repairs, routes what changed, extracts again and is taken back if it lost.
repair_routed_timing -rounds $::env(ECO_ROUNDS) \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args $extraction -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN)]

# Level's own changes after the repair
if {[info exists ::env(ECO_POST_REPAIR)] && $::env(ECO_POST_REPAIR) ne ""} {
    source $::env(ECO_POST_REPAIR)
}

# Antennas left on the routed wires
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -verbose 0
}
check_antennas -report_file $::env(ECO_REPORT_DIR)/eco_antennas.log

filler_placement $::env(ECO_FILL_CELLS)
check_placement -verbose

extract_parasitics -for_timing {*}$extraction
puts "eco: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
drt::check_drc -output_file $::env(ECO_REPORT_DIR)/eco_drc.rpt
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
