# Functional ECO on the released routed top
# The edit list comes from the resynthesized change (scripts/eco_diff.py). New gates go to free sites
# near the cells they connect, every released cell stays where it is, and only the nets whose pins
# changed are routed again. The repair, antenna, fill and report steps follow as in the closure ECO.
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
source $::env(ECO_EXTRACTION_SETUP)
set extraction [list -ext_model_file $::env(ECO_RCX)]

extract_parasitics -for_timing {*}$extraction
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
set before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set released_cells [llength [$block getInsts]]

# Released cells stay put
# Every placed cell is locked while the new gates are legalized, and its status and place are
# checked afterwards. Fillers go now and are laid again at the end.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    lappend standing [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# Edits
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

set new_gates {}
set touched_nets {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
            puts "eco: adds net [lindex $fields 1]"
        }
        gate {
            lassign $fields - name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no cell $master_name"
            }
            lappend new_gates [odb::dbInst_create $block $master $name]
            puts "eco: adds $master_name $name, a gate of the changed logic"
        }
        pin {
            lassign $fields - name pin net_name
            set net [find_net $block $net_name]
            [[find_inst $block $name] findITerm $pin] connect $net
            lappend touched_nets $net_name
            puts "eco: connects $name/$pin to $net_name"
        }
        move {
            lassign $fields - name pin old_name new_name
            set iterm [[find_inst $block $name] findITerm $pin]
            if {[[$iterm getNet] getName] ne $old_name} {
                error "eco: $name/$pin is on [[$iterm getNet] getName], not $old_name"
            }
            $iterm disconnect
            $iterm connect [find_net $block $new_name]
            lappend touched_nets $old_name $new_name
            puts "eco: moves $name/$pin from $old_name to $new_name, whose logic changed"
        }
        alias {
            set copies([lindex $fields 1]) [lrange $fields 2 end]
        }
        default {
            error "eco: unknown edit '$line'"
        }
    }
}
close $edits
if {![llength $new_gates]} {
    error "eco: the edit list adds no gate"
}
global_connect

# New gates near their fan-in
# Each gate starts at the middle of the released cells that it feeds, directly or through other new
# gates, so that the new logic stands beside the registers whose function changed. Run E4 started each
# gate at its most critical driver instead: the gates then spread over the top, and the repair left
# -7.6 ns on the SRAM address registers.
set gate_names {}
foreach gate $new_gates {
    lappend gate_names [$gate getName]
}
set fed {}
foreach gate [lreverse $new_gates] {
    set xs {}
    set ys {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isInputSignal]} {
                continue
            }
            set load [$other getInst]
            if {[lsearch -exact $gate_names [$load getName]] >= 0} {
                if {[dict exists $fed [$load getName]]} {
                    foreach point [dict get $fed [$load getName]] {
                        lappend xs [lindex $point 0]
                        lappend ys [lindex $point 1]
                    }
                }
            } else {
                lassign [$load getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        error "eco: [$gate getName] feeds no released cell"
    }
    set points {}
    foreach x $xs y $ys {
        lappend points [list $x $y]
    }
    dict set fed [$gate getName] $points
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "eco: starts %s among the %d released cells that it feeds" [$gate getName] [llength $xs]]
}

# Inputs on their nearest copy
# A signal that the edit list names may be one of several buffered copies, so each new gate reads the
# copy whose driver stands nearest to it.
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}
foreach gate $new_gates {
    lassign [$gate getLocation] gate_x gate_y
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![info exists copies([$net getName])]} {
            continue
        }
        set best $net
        set best_distance ""
        foreach name [concat [list [$net getName]] $copies([$net getName])] {
            set copy [$block findNet $name]
            if {$copy eq "NULL"} {
                continue
            }
            set location [driver_location $copy]
            if {$location eq ""} {
                continue
            }
            lassign $location x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            lappend touched_nets [$net getName] [$best getName]
            puts "eco: [$gate getName]/[[$iterm getMTerm] getName] reads [$best getName], the copy of [$net getName] nearest to it"
        }
    }
}

# Far inputs through a buffer
# A released net that reaches a new gate from far away would carry a long new branch, which slows
# its driver's own paths (a 300 um branch on fast_playback_q cost 0.29 ns of setup in a trial run).
# Such an input takes a buffer beside its driver, and the long wire hangs on the buffer instead.
set far_distance [expr {$::env(ECO_BUFFER_DISTANCE_UM) * $units}]
set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
set buffers {}
foreach gate $new_gates {
    lassign [$gate getLocation] gate_x gate_y
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {![$other isOutputSignal] || [lsearch -exact $new_gates [$other getInst]] >= 0} {
                continue
            }
            lassign [[$other getInst] getLocation] x y
            if {abs($x - $gate_x) + abs($y - $gate_y) <= $far_distance} {
                continue
            }
            set name "[$gate getName]_buffer_[llength $buffers]"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set branch [odb::dbNet_create $block "${name}_net"]
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $iterm connect $branch
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            lappend touched_nets [$branch getName]
            puts [format "eco: adds %s %s beside %s, which lies %.0f um from %s" $::env(ECO_BUFFER_CELL) $name \
                [[$other getInst] getName] [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $units}] \
                [$gate getName]]
        }
    }
}
lappend new_gates {*}$buffers
global_connect

# Drive of the new logic
# The edit list takes its cells from synthesis in their smallest drive, and here they drive wires
# across the capture and playback logic, so each takes the strongest drive of its function. Run E4
# left -4.5 ns behind one nor2_1 with 93 fF on its output.
foreach gate $new_gates {
    set master_name [[$gate getMaster] getName]
    if {![regexp {^(.*)_[0-9]+$} $master_name - base]} {
        continue
    }
    set strong [[ord::get_db] findMaster ${base}_4]
    if {$strong ne "NULL" && $strong ne [$gate getMaster]} {
        $gate swapMaster $strong
        puts "eco: [$gate getName] takes ${base}_4 in place of $master_name"
    }
}

# Buffering and sizing of the new nets on placement estimates, with every released cell held
set released_names {}
foreach entry $standing {
    set name [[lindex $entry 0] getName]
    lappend released_names $name
    set released($name) 1
}
set_dont_touch [get_cells $released_names]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
unset_dont_touch [get_cells $released_names]

# The repair may resize, add or take back new cells, so the new cells are gathered again
set new_gates {}
foreach inst [$block getInsts] {
    if {![info exists released([$inst getName])]} {
        lappend new_gates $inst
    }
}
puts "eco: [llength $new_gates] new cells after the repair on placement"

detailed_placement
foreach gate $new_gates {
    lassign [$gate getLocation] x y
    puts [format "eco: places %s (%s) at %.3f %.3f um" [$gate getName] [[$gate getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

set moved 0
foreach entry $standing {
    lassign $entry inst status x y
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne [list $x $y]} {
        puts "eco: released cell [$inst getName] moved"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved released cells moved"
}

# Touched nets only: those whose pins changed, and every net on a new cell
# Nets are taken again by name, since the repair may have removed some of them.
set touched_names $touched_nets
foreach gate $new_gates {
    foreach iterm [$gate getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched_names [[$iterm getNet] getName]
        }
    }
}
foreach name [lsort -unique $touched_names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: routes $name again"
}
global_route -end_incremental
detailed_route -verbose 0

extract_parasitics -for_timing {*}$extraction
puts "eco: after the edits"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair as in the closure ECO, for what the change breaks
# The repair runs only when the edits leave a negative slack or more slew, capacitance or fanout
# violations than the released database has, because on a clean database it would work on wires
# that the change never touched.
proc violations {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

lassign [violations] setup hold slew capacitance fanout
lassign $before slew_before capacitance_before fanout_before
puts [format "eco: setup %.3f ns, hold %.3f ns, slew %d (%d before), capacitance %d (%d), fanout %d (%d)" \
    $setup $hold $slew $slew_before $capacitance $capacitance_before $fanout $fanout_before]
if {$setup < 0 || $hold < 0 || $slew > $slew_before || $capacitance > $capacitance_before
    || $fanout > $fanout_before} {
    puts "eco: the change breaks timing or a limit, so the repair runs"
    source $::env(ECO_REPAIR)
} else {
    puts "eco: timing and limits hold after the edits, so no repair runs"
}

# Antennas left on the new wires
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
puts "eco: [expr {[llength [$block getInsts]] - $released_cells}] cells more than the released database, fillers included"
drt::check_drc -output_file $::env(ECO_REPORT_DIR)/eco_drc.rpt
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
