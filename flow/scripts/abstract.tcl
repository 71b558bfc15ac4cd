# Abstract of a level for one corner: its Liberty, and the LEF from the slow session
set design $::env(ABSTRACT_DESIGN)
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
set stage [file rootname [file tail $::env(ABSTRACT_ODB)]]

foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the model.
set ::clock_tree_built [expr {$stage ne "place"}]
set ::sdc_mode abstract
source $::env(ABSTRACT_SDC)

# The top derates the model as one cell, so the arcs are written without derates.
unset_timing_derate
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Parasitics
source $::env(ABSTRACT_SETRC)
if {$stage in {route final}} {
    # Timing sees the extracted wires once they are read back from SPEF.
    source $::env(ABSTRACT_EXTRACTION_SETUP)
    extract_parasitics -ext_model_file $::env(ABSTRACT_RCX)
    write_spef $::env(ABSTRACT_DIR)/$::env(ABSTRACT_CORNER).spef
    read_spef $::env(ABSTRACT_DIR)/$::env(ABSTRACT_CORNER).spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
