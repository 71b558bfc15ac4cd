# Metal-only ECO on the released routed top
# The edit list (scripts/eco_diff.py) is built from the spare cells alone. Each gate of the list
# takes free spares of the nearest cluster that holds all the cells it needs, a gate that no cluster
# holds is built from cluster cells, and the spares' inputs leave their tie net for the signals. No
# cell is added, moved, resized or removed, fill included, and only the nets whose pins changed are
# routed again.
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
source $::env(ECO_ROUTING_SETUP)
source $::env(ECO_EXTRACTION_SETUP)
set extraction [list -ext_model_file $::env(ECO_RCX)]

extract_parasitics -for_timing {*}$extraction
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_SPARE_REACH_UM) * $units}]

# Every cell as it stands, fill and taps included
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# Free spares by cluster
# A spare is free while every input is on its cluster's tie net and its output is open.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_free {inst tie_name} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || [$net getName] ne $tie_name} {
            return 0
        }
    }
    return 1
}

set clusters [dict create]
set free_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z]+)\d?$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
        continue
    }
    if {![is_free $inst "spare_${cluster}_low"]} {
        continue
    }
    dict lappend clusters $cluster [list $kind $inst]
    incr free_count
}
foreach cluster [dict keys $clusters] {
    set sum_x 0
    set sum_y 0
    set members [dict get $clusters $cluster]
    foreach member $members {
        lassign [centre_of [lindex $member 1]] x y
        incr sum_x $x
        incr sum_y $y
    }
    dict set centres $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
puts "eco: [dict size $clusters] clusters with $free_count free spare cells"

# Gates as cluster cells
# Each entry lists the spares of one gate: kind, the net that it drives (OUT is the gate's output,
# n0 and n1 are nets inside the gate) and its pins on the gate's pins or those nets.
set spare_output {nand Y nor Y inv Y aoi Y mux X buf X}
set built_from {
    inv   {{inv OUT {A A}}}
    buf   {{buf OUT {A A}}}
    nand2 {{nand OUT {A A B B}}}
    nor2  {{nor OUT {A A B B}}}
    and2  {{nand n0 {A A B B}} {inv OUT {A n0}}}
    or2   {{nor n0 {A A B B}} {inv OUT {A n0}}}
    a21oi {{aoi OUT {A1 A1 A2 A2 B1 B1}}}
    a21o  {{aoi n0 {A1 A1 A2 A2 B1 B1}} {inv OUT {A n0}}}
    o21a  {{nor n0 {A A1 B A2}} {inv n1 {A B1}} {nor OUT {A n0 B n1}}}
    mux2  {{mux OUT {A0 A0 A1 A1 S S}}}
}

# Edit list
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is not in the released database"
    }
    return $net
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name is not in the released database"
    }
    return $inst
}

set gates [dict create]
set new_nets {}
set moves {}
set copies [dict create]
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        net {
            lappend new_nets [lindex $fields 1]
        }
        gate {
            lassign $fields - name master
            if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_\d+$} $master -> function]
                || ![dict exists $built_from $function]} {
                error "eco: $name is a $master, which the spare clusters cannot build"
            }
            dict set gates $name [dict create function $function master $master pins {} output ""]
        }
        pin {
            lassign $fields - name pin net_name
            set master [[ord::get_db] findMaster [dict get $gates $name master]]
            if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
                dict set gates $name output $net_name
            } else {
                dict set gates $name pins $pin $net_name
            }
        }
        move {
            lappend moves [lrange $fields 1 end]
        }
        alias {
            dict set copies [lindex $fields 1] [lrange $fields 1 end]
        }
        default {
            error "eco: unknown edit '$line'"
        }
    }
}
close $edits
if {![dict size $gates]} {
    error "eco: the edit list has no gate"
}

# Loads of each new net: moved pins, then the spares chosen for the gates that read it
set loads [dict create]
foreach move $moves {
    lassign $move name pin old_name new_name
    dict lappend loads $new_name [centre_of [find_inst $block $name]]
}

# Gates in order from the loads back to the sources
set ordered {}
set waiting [dict keys $gates]
while {[llength $waiting]} {
    set next {}
    foreach gate $waiting {
        set output [dict get $gates $gate output]
        set ready 1
        foreach other $waiting {
            if {$other ne $gate && [lsearch -exact [dict values [dict get $gates $other pins]] $output] >= 0} {
                set ready 0
            }
        }
        if {$ready} {
            lappend ordered $gate
        } else {
            lappend next $gate
        }
    }
    if {[llength $next] == [llength $waiting]} {
        error "eco: the edit list's gates form a loop"
    }
    set waiting $next
}

proc distance {a b} {
    return [expr {hypot(double([lindex $a 0] - [lindex $b 0]), double([lindex $a 1] - [lindex $b 1]))}]
}

proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Spares for each gate
# The cluster nearest the gate's loads that holds every cell the gate needs is taken. Failing that,
# each cell takes the nearest free spare of its kind. Either way no spare may lie farther than the
# reach from a load that it drives.
proc take_spare {kind cluster} {
    upvar clusters clusters
    set members [dict get $clusters $cluster]
    set index [lsearch -index 0 -exact $members $kind]
    set inst [lindex $members $index 1]
    dict set clusters $cluster [lreplace $members $index $index]
    return $inst
}

set used {}
set touched_nets {}
foreach gate $ordered {
    set output [dict get $gates $gate output]
    if {![dict exists $loads $output]} {
        error "eco: $gate drives $output, which nothing reads"
    }
    set target [mean_point [dict get $loads $output]]
    set recipe [dict get $built_from [dict get $gates $gate function]]
    set needed {}
    foreach cell $recipe {
        dict incr needed [lindex $cell 0]
    }

    set chosen ""
    foreach cluster [lsort -real -index 1 [lmap {cluster centre} $centres {list $cluster [distance $centre $target]}]] {
        lassign $cluster name away
        if {$away > $reach} {
            break
        }
        set enough 1
        dict for {kind count} $needed {
            if {[llength [lsearch -all -index 0 -exact [dict get $clusters $name] $kind]] < $count} {
                set enough 0
            }
        }
        if {$enough} {
            set chosen $name
            break
        }
    }

    # Cells from the output back, each near what it drives
    set inner [dict create]
    set gate_spares {}
    foreach cell [lreverse $recipe] {
        lassign $cell kind drives connections
        set net_name [expr {$drives eq "OUT" ? $output : "${gate}_$drives"}]
        set cell_loads [expr {$drives eq "OUT" ? [dict get $loads $output] : [dict get $inner $drives]}]
        set cluster $chosen
        if {$cluster eq ""} {
            set best ""
            dict for {name members} $clusters {
                if {[lsearch -index 0 -exact $members $kind] < 0} {
                    continue
                }
                set away [distance [dict get $centres $name] [mean_point $cell_loads]]
                if {$best eq "" || $away < [lindex $best 1]} {
                    set best [list $name $away]
                }
            }
            if {$best eq ""} {
                error "eco: no free $kind spare is left for $gate"
            }
            set cluster [lindex $best 0]
        }
        set spare [take_spare $kind $cluster]
        set place [centre_of $spare]
        foreach load $cell_loads {
            if {[distance $place $load] > $reach} {
                error [format "eco: the nearest free %s spare for %s, %s, lies %.1f um from a load, over the %s um reach" \
                    $kind $gate [$spare getName] [expr {[distance $place $load] / $units}] $::env(ECO_SPARE_REACH_UM)]
            }
        }
        foreach {pin source} $connections {
            if {[dict exists [dict get $gates $gate pins] $source]
                && [string match <*> [dict get $gates $gate pins $source]]} {
                error "eco: $gate has a constant input, which this script does not tie"
            }
            if {[dict exists [dict get $gates $gate pins] $source]} {
                dict lappend inner_sources $spare [list $pin [dict get $gates $gate pins $source]]
            } else {
                dict lappend inner_sources $spare [list $pin "${gate}_$source"]
                dict lappend inner $source $place
            }
        }
        lappend gate_spares [list $spare [dict get $spare_output $kind] $net_name]
        puts [format "eco: %s takes %s (%s) for %s, %.1f um from its loads" $gate [$spare getName] \
            [[$spare getMaster] getName] $net_name [expr {[distance $place [mean_point $cell_loads]] / $units}]]
    }
    lappend used {*}$gate_spares
}

# Connections
# The spares' inputs leave the tie net, whose wire is routed again, and the changed loads leave their
# old driver, which stays in place.
# A released input can come from any buffered copy of its signal. The copy with a pin nearest the
# spare is taken, because a long branch on the source register would slow every path of its tree.
proc nearest_copy {block names place} {
    set best ""
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set away [distance [centre_of [$iterm getInst]] $place]
            if {$best eq "" || $away < [lindex $best 1]} {
                set best [list $name $away]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no released copy of [lindex $names 0]"
    }
    puts [format "eco: takes %s, a copy of %s with a pin %.1f um from the spare" [lindex $best 0] [lindex $names 0] \
        [expr {[lindex $best 1] / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    return [lindex $best 0]
}

proc net_named {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        puts "eco: adds net $name"
    }
    return $net
}

global_route -start_incremental
foreach entry $used {
    lassign $entry spare output_pin net_name
    regexp {^spare_(\d+)_} [$spare getName] -> cluster
    set tie_net [$block findNet "spare_${cluster}_low"]
    lappend touched_nets $tie_net
    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    foreach connection [dict get $inner_sources $spare] {
        lassign $connection pin source
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        if {[dict exists $copies $source]} {
            set source [nearest_copy $block [dict get $copies $source] [centre_of $spare]]
        }
        set net [net_named $block $source]
        $iterm connect $net
        lappend touched_nets $net
        puts "eco: connects [$spare getName]/$pin to $source"
    }
    set net [net_named $block $net_name]
    [$spare findITerm $output_pin] connect $net
    lappend touched_nets $net
    puts "eco: connects [$spare getName]/$output_pin to $net_name"
    $spare setDoNotTouch 1
    $tie_net setDoNotTouch 1
}

foreach move $moves {
    lassign $move name pin old_name new_name
    set iterm [[find_inst $block $name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
        error "eco: $name/$pin is on [[$iterm getNet] getName], not $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $block $new_name]
    lappend touched_nets [find_net $block $old_name] [find_net $block $new_name]
    puts "eco: moves $name/$pin from $old_name to $new_name, whose logic changed"
}

# Changed nets only
# Their wires stay. The router adds the branches to the new pins, trims what the moved pins left,
# and moves neighbouring wires where the new ones need room.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    puts "eco: routes [$net getName] again"
}
global_route -end_incremental
detailed_route -verbose 0

# Base layers as they were
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $standing $name]} {
        puts "eco: cell $name is new"
        incr changed
    } elseif {[dict get $standing $name] ne $now} {
        puts "eco: cell $name changed from [dict get $standing $name] to $now"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $standing]} {
    puts "eco: [dict size $standing] cells before, [llength [$block getInsts]] after"
    incr changed
}
if {$changed} {
    error "eco: the change touched the base layers"
}
puts "eco: every cell as released, [dict size $standing] in all"

# Timing and limits
# No repair that adds or sizes cells may run here, so a miss stops the stage.
extract_parasitics -for_timing {*}$extraction
puts "eco: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
lassign $before slew_before capacitance_before fanout_before
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
puts [format "eco: setup %.3f ns, hold %.3f ns, slew %d (%d before), capacitance %d (%d), fanout %d (%d)" \
    $setup $hold $slew $slew_before $capacitance $capacitance_before $fanout $fanout_before]
foreach entry $used {
    set pin [sta::find_pin "[[lindex $entry 0] getName]/[lindex $entry 1]"]
    puts [format "eco: %s setup slack %.3f ns, hold slack %.3f ns" [[lindex $entry 0] getName] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
if {$setup < 0 || $hold < 0 || $slew > $slew_before || $capacitance > $capacitance_before
    || $fanout > $fanout_before} {
    report_checks -path_delay max -group_count 2 -fields {cap slew fanout} -digits 3
    report_checks -path_delay min -group_count 2 -fields {cap slew fanout} -digits 3
    error "eco: the change breaks timing or a limit"
}

if {[check_antennas -report_file $::env(ECO_REPORT_DIR)/eco_antennas.log]} {
    error "eco: the new wires break the antenna rule"
}
check_placement -verbose
drt::check_drc -output_file $::env(ECO_REPORT_DIR)/eco_drc.rpt
puts "eco: [llength $used] spare cells used, [expr {$free_count - [llength $used]}] still free"
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
