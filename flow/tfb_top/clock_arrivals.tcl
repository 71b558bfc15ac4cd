# Clock arrivals at the top's registers and at the partitions' flops

proc rise_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && [$master isSequential] && [$inst findITerm CLK] ne "NULL"}]
}

# Insertion delay of a partition's own tree: its Liberty's max_clock_tree_path on clk (rise), at the
# slew that the pin sees, or min_clock_tree_path for its earliest flops
proc partition_insertion {liberty slew {bound max}} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set table {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $text -> clock_pin]
        || ![regexp [string map [list BOUND $bound] {BOUND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}] $clock_pin -> template values]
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

# Mean arrival at the top's own registers on the main clock, behind clock gates too
proc register_mean_arrival {} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        # A spare flop's clock pin is tied, so its arrival is minus infinity.
        set arrival [rise_arrival $iterm]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "no registers on the clock tree"
    }
    set mean [expr {$total / $count}]
    puts [format "clock: mean arrival at %d registers %.3f ns" $count $mean]
    return $mean
}
