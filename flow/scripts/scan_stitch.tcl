# Scan chains, stitched by placement
# SCAN_CHAINS lists {clock first_chain chain_count} for each clock. A clock's flops are cut into
# bands of equal count from north to south, one chain each. A chain runs west along the upper half
# of its band and back east along the lower half, so that it starts and ends at the east edge,
# where its scan_in and scan_out pins are.

set block [ord::get_db_block]

proc scan_flops_by_clock {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set clock_pin [get_pins [$inst getName]/CLK]
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} {
            error "scan: [$inst getName] has [llength $clocks] clocks"
        }
        dict lappend found [get_name [lindex $clocks 0]] $inst
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# A chain may not end on a synchronizer, whose first stage would then feed the scan output.
proc end_clear_of_synchronizers {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match -nocase *sync* [[lindex $chain $index] getName]]} break
    }
    if {$index < 0 || $index == $last} {
        return $chain
    }
    set flop [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $flop]]
}

set by_clock [scan_flops_by_clock $block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

foreach group $::env(SCAN_CHAINS) {
    lassign $group clock first count
    if {![dict exists $by_clock $clock]} {
        error "scan: no scan flops on clock $clock"
    }
    set flops [lsort -integer -decreasing -index 2 [lmap inst [dict get $by_clock $clock] { list $inst {*}[centre $inst] }]]
    set total [llength $flops]

    for {set band 0} {$band < $count} {incr band} {
        set from [expr {$band * $total / $count}]
        set to [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $flops $from $to]
        set half [expr {[llength $members] / 2}]
        set upper [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set lower [lsort -integer -increasing -index 1 [lrange $members $half end]]
        set chain [end_clear_of_synchronizers [lmap entry [concat $upper $lower] { lindex $entry 0 }]]

        set index [expr {$first + $band}]
        set previous [port_net $block "scan_in\[$index\]"]
        foreach inst $chain {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # The scan output is driven through a buffer beside its pin, in place of the tie cell of the RTL.
        set out_name "scan_out\[$index\]"
        set out_net [port_net $block $out_name]
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                    incr used
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        set pin_box [[lindex [[$block findBTerm $out_name] getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan: chain $index on $clock has [llength $chain] flops"
    }
}
global_connect
