# Setup and hold of a saved stage, at one corner, in one mode
set stage [file rootname [file tail $::env(TIMING_ODB)]]
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)

set ::clock_tree_built [expr {$stage ni {floorplan place}}]
set ::sdc_mode $::env(TIMING_MODE)
source $::env(TIMING_SDC)
source $::env(TIMING_SETRC)
if {$stage in {route eco final}} {
    # Timing sees the extracted wires once they are read back from SPEF. Each mode reads its own
    # file and then moves it to the corner's name, so that both modes of a corner can run side by side.
    source [file join [file dirname [info script]] extraction.tcl]
    extract_parasitics -ext_model_file $::env(TIMING_RCX)
    set spef [file rootname $::env(TIMING_ODB)]_$::env(TIMING_CORNER)
    write_spef ${spef}_$::sdc_mode.spef
    read_spef ${spef}_$::sdc_mode.spef
    file rename -force ${spef}_$::sdc_mode.spef $spef.spef
} else {
    estimate_parasitics -placement
}

puts "stage $stage, corner $::env(TIMING_CORNER), mode $::sdc_mode"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count $::env(TIMING_PATHS) -format end -digits 3
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
