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

# A tree net is free-running when only buffers and inverters lie between it and the clock port's
# net. Nets behind a clock gate are never used, so a held pin keeps an ungated clock.
proc free_running {net root} {
    for {set level 0} {$level < 64} {incr level} {
        if {$net eq $root} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {__(clkbuf|clkinv|buf|inv)_} [[$inst getMaster] getName]]} {
            return 0
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Clock tree nets and the arrival at their drivers
set root [$block findNet [lindex $::held_clock_pins 0 2]]
set tree_nets {}
set arrivals {}
set free_nets {}
set free_arrivals {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    lappend tree_nets $net
    lappend arrivals [rise_arrival $driver]
    if {[free_running $net $root]} {
        lappend free_nets $net
        lappend free_arrivals [lindex $arrivals end]
    }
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
        foreach net $free_nets arrival $free_arrivals {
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
        # The free-running leaf net within 300 um of the pin whose driver arrives closest to the
        # registers' mean, so that the SRAM stays level with the registers it exchanges data with
        # (most of those sit behind clock gates and cannot lend their own leaf)
        set best_cost {}
        foreach net $free_nets arrival $free_arrivals {
            set gap [expr {[distance $iterm $net] / $units}]
            if {![string match *leaf* [$net getName]] || $gap > 300} {
                continue
            }
            set cost [expr {abs($register_arrival - 0.1 - $arrival) + $gap * 1e-4}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set choice $net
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
