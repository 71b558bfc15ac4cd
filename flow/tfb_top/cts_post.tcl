# Held clock pins back onto the tree, then timing repair

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::sdc_mode flow
source $::env(FLOW_SDC)
estimate_parasitics -placement

proc rise_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && [$master isSequential] && [$inst findITerm CLK] ne "NULL"}]
}

proc distance {iterm net} {
    set box [$iterm getBBox]
    set driver [[$net getFirstOutput] getBBox]
    return [expr {abs([$box xCenter] - [$driver xCenter]) + abs([$box yCenter] - [$driver yCenter])}]
}

# Insertion delay of a partition's own tree: its Liberty's max_clock_tree_path on clk (rise), at the
# slew that the pin sees
proc partition_insertion {liberty slew} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set table {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $text -> clock_pin]
        || ![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $clock_pin -> template values]
        || ![regexp [string map [list TEMPLATE $template] $table] $text -> slews]} {
        error "no clock tree path on clk in $liberty"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1} {incr index} {
        if {$slew <= [lindex $slews $index]} break
    }
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set fraction [expr {($slew - $low) / ($high - $low)}]
    return [expr {[lindex $values [expr {$index - 1}]] * (1 - $fraction) + [lindex $values $index] * $fraction}]
}

# Registers that an SRAM exchanges data with, through at most one buffer
proc data_registers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![regexp {^(din0|dout0|addr0|csb0|web0)} $pin]} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {[is_flop $neighbour]} {
                lappend found $neighbour
            } elseif {[llength [$neighbour getITerms]] <= 6 && [[$neighbour getMaster] getType] eq "CORE"} {
                foreach far [$neighbour getITerms] {
                    set far_net [$far getNet]
                    if {$far_net eq "NULL" || $far_net eq $net || [$far_net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    foreach last [$far_net getITerms] {
                        if {[is_flop [$last getInst]]} {
                            lappend found [$last getInst]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Clock tree nets and the arrival at their drivers
set tree_nets {}
set arrivals {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    lappend tree_nets $net
    lappend arrivals [rise_arrival $driver]
}

# Mean arrival at the top's own registers on the main clock
set total 0.0
set count 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [lsearch -exact $tree_nets $clock_net] < 0} {
        continue
    }
    set total [expr {$total + [rise_arrival [$inst findITerm CLK]]}]
    incr count
}
if {$count == 0} {
    error "no registers on the clock tree"
}
set register_arrival [expr {$total / $count}]
puts [format "clock: mean arrival at %d registers %.3f ns" $count $register_arrival]

foreach held $::held_clock_pins {
    lassign $held inst pin root_name
    set iterm [$inst findITerm $pin]
    set choice [$block findNet $root_name]

    if {[[$inst getMaster] getName] eq "tfb_lane_partition"} {
        # The tree net that arrives closest to, and not after, the partition's own insertion delay
        # ahead of the top's registers
        set insertion [partition_insertion $::env(PARTITION_SLOW_LIB) 0.15]
        set target [expr {$register_arrival - $insertion}]
        puts [format "clock: partition insertion %.3f ns, target arrival %.3f ns" $insertion $target]
        set best_cost {}
        foreach net $tree_nets arrival $arrivals {
            if {$arrival > $target} {
                continue
            }
            set cost [expr {$target - $arrival + [distance $iterm $net] / $units * 1e-4}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set choice $net
            }
        }
    } else {
        # The leaf net that clocks most of the SRAM's own data registers
        set votes [dict create]
        foreach register [data_registers $inst] {
            set clock_net [[$register findITerm CLK] getNet]
            if {$clock_net ne "NULL"} {
                dict incr votes [$clock_net getName]
            }
        }
        set most 0
        dict for {name votes_for} $votes {
            if {$votes_for > $most} {
                set most $votes_for
                set choice [$block findNet $name]
            }
        }
    }
    $iterm connect $choice
}

estimate_parasitics -placement
foreach held $::held_clock_pins {
    lassign $held inst pin
    set iterm [$inst findITerm $pin]
    puts [format "clock: %s/%s on %s, arrival %.3f ns" [$inst getName] $pin [[$iterm getNet] getName] \
        [rise_arrival $iterm]]
}

source $::env(FLOW_REPO_DIR)/flow/scripts/post_cts.tcl
