# Changes before the ECO's repair on the routed top
# The new cells are placed and their nets routed here, ahead of the repair rounds. The cells that
# stand are locked while the new ones are legalized, so that no routed wire loses its pin.
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
set changed_nets {}
global_route -start_incremental

# Registers that face a partition: the top's flops that its outputs reach and that reach its inputs
proc facing_registers {partition} {
    set outputs {}
    set inputs {}
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name eq "clk" || [string match scan_* $name]
            || $name eq "test_mode"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs "[$partition getName]/$name"
        } else {
            lappend inputs "[$partition getName]/$name"
        }
    }
    set pins [concat [get_fanout -from [get_pins $outputs] -endpoints_only -flat -trace_arcs timing] \
                  [get_fanin -to [get_pins $inputs] -startpoints_only -flat -trace_arcs timing]]
    set found {}
    foreach pin $pins {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [is_flop $inst]} {
            lappend found $inst
        }
    }
    return [lsort -unique $found]
}

# Partition clock pins on the routed wires
# On the routed wires the top's registers are clocked later than at the tree (a mean of 3.40 ns at
# the tree and 3.64 ns at ss after routing in run T9), while the partitions' clock pins, near the
# root, hardly move. The skew within a partition counts its flops, between the view's minimum and
# maximum clock tree path, with the top's registers that face its pins. Each
# partition's clock pin gets a clock buffer while that narrows the skew, up to two. The buffer is a
# clkbuf_4: a clkbuf_2 on the long wire to the pin slowed its slew so much that the view's tree path
# grew with it, and u_partition_3 came to 0.539 ns at ss, against 0.360 ns with a clkbuf_4 on the
# same layout (run R1).
source $::env(FLOW_REPO_DIR)/flow/tfb_top/clock_arrivals.tcl
set ::insertion [partition_insertion $::env(PARTITION_SLOW_LIB) 0.15]
set ::earliest_insertion [partition_insertion $::env(PARTITION_SLOW_LIB) 0.15 min]

proc group_skew {partition facing_arrivals} {
    set pin [rise_arrival [$partition findITerm clk]]
    set low [expr {$pin + $::earliest_insertion}]
    set high [expr {$pin + $::insertion}]
    foreach arrival $facing_arrivals {
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [expr {$high - $low}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tfb_lane_partition"} {
        continue
    }
    set name [$inst getName]
    set facing [facing_registers $inst]
    set facing_arrivals [lmap register $facing {rise_arrival [$register findITerm CLK]}]
    set added 0
    while {$added < 2} {
        set skew [group_skew $inst $facing_arrivals]
        set driven [[$inst findITerm clk] getNet]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins $name/clk] \
            -buffer_name partition_clock]
        if {[group_skew $inst $facing_arrivals] >= $skew} {
            # Taking the buffer back strips the wires of the net that it drove from, so that net is
            # routed again as well.
            remove_buffers $buffer
            if {$driven ni $changed_nets} {
                lappend changed_nets $driven
            }
            break
        }
        lappend changed_nets $driven [[$inst findITerm clk] getNet]
        incr added
    }
    puts [format "clock: %s/clk gets %d buffers, skew %.3f ns over its flops and the %d registers facing it" \
        $name $added [group_skew $inst $facing_arrivals] [llength $facing]]
}

# Early port registers
# A few of the registers that face a partition can sit on an early leaf of the tree (marker_seen[23]
# and markers[0] 0.54 ns before the latest in make signoff's first run), so the registers more than
# 0.40 ns ahead of the latest of their partition get a clock buffer, one for each clock net. A
# clkbuf_2 there gave five registers 150.37 ps of slew at tt, over sign-off's 150 ps (run R6), so
# the buffer is a clkbuf_4.
set skew_target 0.40
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tfb_lane_partition"} {
        continue
    }
    set facing [facing_registers $inst]
    set latest [expr {[rise_arrival [$inst findITerm clk]] + $::insertion}]
    foreach register $facing {
        set latest [expr {max($latest, [rise_arrival [$register findITerm CLK]])}]
    }
    set early [dict create]
    foreach register $facing {
        set clock_pin [$register findITerm CLK]
        if {[rise_arrival $clock_pin] < $latest - $skew_target} {
            dict lappend early [$clock_pin getNet] "[$register getName]/CLK"
        }
    }
    dict for {net pins} $early {
        lappend changed_nets $net
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins $pins] -buffer_name port_clock
        lappend changed_nets [[[$block findInst [lindex [split [lindex $pins 0] /] 0]] findITerm CLK] getNet]
    }
    puts [format "clock: %s faces %d registers, latest %.3f ns, %d early on %d clock nets" \
        [$inst getName] [llength $facing] $latest [llength [concat {*}[dict values $early]]] [dict size $early]]
}

# Diodes at the partition inputs
# The flow's antenna check leaves out the wire inside a partition that its view gives each input,
# which sign-off adds, and u_partition_2/align_restart broke the met3 rule (2,935 against 400 in
# run T9). Every input on a partition's east edge, where the top's own logic drives it from across
# the column, gets a diode beside its pin, outside the keep-out ring. Put in before global routing
# (run T10), they made the repair there take itself back, so they come with the ECO.
set units [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tfb_lane_partition"} {
        continue
    }
    set east [[$inst getBBox] xMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
            || [string match lane_data* $name]} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box xMax] < $east} {
            continue
        }
        set cell [odb::dbInst_create $block $diode "partition_diode_$count"]
        [$cell findITerm DIODE] connect $net
        lappend changed_nets $net
        $cell setLocation [expr {$east + 6 * $units}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $cell setPlacementStatus PLACED
        set_dont_touch [get_cells [$cell getName]]
        incr count
    }
}
puts "partition inputs: $count diodes"

# Slew limit of the repair rounds
# The flow's extraction reads the far end of a long wire up to 4% faster than sign-off's (run T15:
# 0.993 ns against 1.029 ns at u_sram_2.write_data[2] at ss), so the repair rounds work to 95% of the
# 1.0 ns limit. eco_finish.tcl puts the limit back.
set_max_transition 0.95 [current_design]

detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -verbose 0
