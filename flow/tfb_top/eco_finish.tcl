# Drivers of nets still over the slew limit after the ECO's repair
# The repair rounds can stop with a few pins just over the limit, where each further round lost
# more than it won (four pins at 1.019 ns on one inverter's net in run T13). Each such net's driver
# takes the next drive strength of its own cell, the standing cells locked while it is legalized,
# and the nets at its pins are routed again.
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX)
with_output_to_variable slew_report {
    report_check_types -max_slew -violators
}
set drivers {}
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
}

set resized {}
foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
        continue
    }
    set larger NULL
    foreach stronger [list [expr {$drive * 2}] [expr {$drive + 2}] [expr {$drive * 4}]] {
        set larger [[ord::get_db] findMaster $family$stronger]
        if {$larger ne "NULL"} {
            break
        }
    }
    if {$larger eq "NULL"} {
        puts "slew: no stronger cell for $name ($master)"
        continue
    }
    lappend resized $inst [$larger getName]
    puts "slew: $name $master to [$larger getName]"
}

if {[llength $resized] > 0} {
    set resized_insts [dict keys $resized]
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized_insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend standing $inst
        }
    }
    global_route -start_incremental
    dict for {inst master} $resized {
        replace_cell [$inst getName] $master
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    set changed_nets {}
    foreach inst $resized_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend changed_nets $net
            }
        }
    }
    foreach net [lsort -unique $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
}
puts "slew: [expr {[llength $resized] / 2}] drivers resized"

# The SDC's own limit again, for the rest of the stage and the database's SDC
set_max_transition 1.0 [current_design]
