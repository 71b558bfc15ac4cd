# Floorplan and scan targets on a placed DEF, or on a final one with CHECK_STAGE=final
#   CHECK_DEF=build/tfb_top/place.def CHECK_LEFS="tech.lef cells.lef ..." \
#       openroad -no_splash -exit scripts/check_floorplan.tcl

set repo [file normalize [file join [file dirname [info script]] ..]]
set misses 0

# A miss that signoff/pending lists under floorplan_STAGE_FIGURE_LEVEL is reported and let pass.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$repo/signoff/pending"}]
set pending_keys {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        lappend pending_keys [lindex [split [string trim $line]] 0]
    }
    close $handle
}

proc figure {name value {limit ""} {pass 1}} {
    if {$limit eq ""} {
        puts [format "%-34s %s" $name $value]
        return
    }
    set key "floorplan_${::stage}_${name}_$::level"
    set verdict [expr {$pass ? "ok" : "MISS"}]
    if {!$pass && [lsearch -exact $::pending_keys $key] >= 0} {
        set verdict "MISS, listed in pending as $key"
    } elseif {!$pass} {
        incr ::misses
    }
    puts [format "%-34s %-14s %-24s %s" $name $value $limit $verdict]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {box} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bit_of {name} {
    if {![regexp {\[(\d+)\]$} $name -> bit]} {
        error "no bit index in $name"
    }
    return $bit
}

# Level targets
# utilization in percent with its band, pin edge by port pattern (first match wins)
set targets {
    tfb_lane_partition {
        utilization 60 band 2 max_layer met4 chains 4 keep_out 0
        sides {lane_data* west * east}
    }
    tfb_top {
        utilization 55 band 2 max_layer met5 chains 24 keep_out 4
        sides {lane_data* west link_data* east * north}
    }
}

proc load {} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
}

# Utilization
# The partition counts its cells (taps included, no fill or decap) over its core. The top counts its
# cells over the rows that lie outside every placement blockage, which are its placement regions.
proc check_utilization {level target band} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set type [$master getType]
        if {$type eq "BLOCK"} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"
                  && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]

    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set covered {}
        foreach blockage $blockages {
            lassign $blockage x0 y0 x1 y1
            set overlap [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {2 * $overlap > [$box yMax] - [$box yMin] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
                lappend covered [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
            }
        }
        set free [expr {[$box xMax] - [$box xMin]}]
        set reach [$box xMin]
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span x0 x1
            set x0 [expr {max($x0, $reach)}]
            if {$x1 > $x0} {
                set free [expr {$free - ($x1 - $x0)}]
                set reach $x1
            }
        }
        set row_area [expr {$row_area + [um $free] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }

    set region_area [expr {$level eq "tfb_top" ? $row_area : $core_area}]
    if {$region_area <= 0} {
        error "no placement area"
    }
    set utilization [expr {100.0 * $cell_area / $region_area}]
    figure cell_area_um2 [format %.0f $cell_area]
    figure region_area_um2 [format %.0f $region_area]
    # The target is defined on the placed database, so a final layout only reports its figure.
    if {$::stage eq "place"} {
        figure utilization_pct [format %.1f $utilization] "$target +- $band" \
            [expr {abs($utilization - $target) <= $band}]
    } else {
        figure utilization_final_pct [format %.1f $utilization]
    }
    figure core_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    if {$macro_area > 0} {
        figure free_core_utilization_pct \
            [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
    }
}

# Keep-outs
# No cell within the keep-out of a macro, none under a hard blockage, and only buffers (repair and
# clock tree) under a soft one, with at most 2% of the cells there.
proc check_keep_outs {keep_out} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set hard {}
    set soft {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$blockage isSoft]} {
            lappend soft $entry
        } else {
            lappend hard $entry
        }
    }
    set margin [expr {round($keep_out * $units)}]
    set near_macros 0
    set under_hard 0
    set under_soft 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        incr cells
        set box [$inst getBBox]
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            if {[$box xMax] > $x0 - $margin && [$box xMin] < $x1 + $margin
                && [$box yMax] > $y0 - $margin && [$box yMin] < $y1 + $margin} {
                incr near_macros
            }
        }
        set x [centre_x $box]
        set y [centre_y $box]
        foreach area $hard {
            lassign $area x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                incr under_hard
            }
        }
        if {[regexp {__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf|tapvpwrvgnd)} [$master getName]]} {
            continue
        }
        foreach area $soft {
            lassign $area x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                incr under_soft
                break
            }
        }
    }
    figure macros [llength $macros]
    figure cells_within_keep_out $near_macros "0 within $keep_out um" [expr {$near_macros == 0}]
    figure cells_under_hard_blockages $under_hard 0 [expr {$under_hard == 0}]
    set soft_limit [expr {int(0.02 * $cells)}]
    figure logic_under_soft_blockages $under_soft "<= $soft_limit (2%)" [expr {$under_soft <= $soft_limit}]
}

# Pin sides
proc edge_of {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return unplaced
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

proc pin_y {bterm} {
    return [[lindex [$bterm getBPins] 0] getBBox]
}

proc check_pins {level sides} {
    set block [ord::get_db_block]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} {
            continue
        }
        set name [$bterm getName]
        foreach {pattern side} $sides {
            if {[string match $pattern $name]} {
                break
            }
        }
        incr count
        set edge [edge_of $bterm]
        if {$edge ne $side} {
            lappend wrong "$name:$edge"
        }
    }
    figure signal_pins $count
    figure pins_off_their_edge [llength $wrong] 0 [expr {[llength $wrong] == 0}]
    if {[llength $wrong] > 0} {
        puts "  first: [lrange $wrong 0 4]"
    }

    # Bus order: lane 0 (and link 0) at the north end, so every lane's pins lie above the next one's
    foreach {bus width} {lane_data 12 link_data 48} {
        set lowest {}
        set highest {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match ${bus}* $name] || [llength [$bterm getBPins]] == 0} {
                continue
            }
            set group [expr {[bit_of $name] / $width}]
            set y [centre_y [pin_y $bterm]]
            dict set lowest $group [expr {[dict exists $lowest $group] ? min([dict get $lowest $group], $y) : $y}]
            dict set highest $group [expr {[dict exists $highest $group] ? max([dict get $highest $group], $y) : $y}]
        }
        if {[dict size $lowest] == 0} {
            continue
        }
        set out_of_order 0
        for {set group 1} {$group < [dict size $lowest]} {incr group} {
            if {![dict exists $highest $group] || [dict get $highest $group] >= [dict get $lowest [expr {$group - 1}]]} {
                incr out_of_order
            }
        }
        figure ${bus}_groups_out_of_order $out_of_order 0 [expr {$out_of_order == 0}]
    }

    # At the top each lane pin lines up with the partition pin that it feeds.
    if {$level eq "tfb_top"} {
        set worst 0.0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match lane_data* $name]} {
                continue
            }
            set bit [bit_of $name]
            set partition [$block findInst u_partition_[expr {$bit / 72}]]
            if {$partition eq "NULL"} {
                error "no u_partition_[expr {$bit / 72}] for $name"
            }
            set iterm [$partition findITerm "lane_data\[[expr {$bit % 72}]\]"]
            set offset [um [expr {abs([centre_y [pin_y $bterm]] - [centre_y [$iterm getBBox]])}]]
            set worst [expr {max($worst, $offset)}]
        }
        figure lane_pin_offset_um [format %.2f $worst] "<= 1.0" [expr {$worst <= 1.0}]
    }
}

# Macros at the top
# Partitions: R0, stacked north to south in order, channels of at most 40 um. SRAMs: on their side,
# on the manufacturing grid, pin edges of each pair facing across a channel, corner pins toward the
# middle of the die.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set middle [centre_y $die]
    set partitions {}
    set srams {}
    set off_grid 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            incr off_grid
        }
        if {$master eq "tfb_lane_partition"} {
            regexp {(\d+)$} [$inst getName] -> index
            lappend partitions [list $index $inst]
        } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
            lappend srams $inst
        }
    }
    figure macros_off_grid $off_grid 0 [expr {$off_grid == 0}]
    figure partitions [llength $partitions] 4 [expr {[llength $partitions] == 4}]
    figure srams [llength $srams] 8 [expr {[llength $srams] == 8}]

    set partitions [lsort -integer -index 0 $partitions]
    set not_r0 0
    set out_of_order 0
    set widest 0.0
    set previous {}
    foreach entry $partitions {
        set inst [lindex $entry 1]
        if {[$inst getOrient] ne "R0"} {
            incr not_r0
        }
        if {$previous ne ""} {
            set channel [um [expr {[[$previous getBBox] yMin] - [[$inst getBBox] yMax]}]]
            if {$channel < 0} {
                incr out_of_order
            }
            set widest [expr {max($widest, $channel)}]
        }
        set previous $inst
    }
    figure partitions_not_r0 $not_r0 0 [expr {$not_r0 == 0}]
    figure partitions_out_of_lane_order $out_of_order 0 [expr {$out_of_order == 0}]
    figure partition_channel_um [format %.2f $widest] "<= 40" [expr {$widest <= 40.0}]

    set upright 0
    set corners_outward 0
    set facing {}
    foreach inst $srams {
        if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
            incr upright
        }
        set box [$inst getBBox]
        set data [[$inst findITerm "din0\[0\]"] getBBox]
        set clock [[$inst findITerm clk0] getBBox]
        set pin_side [expr {[centre_x $data] > [centre_x $box] ? "east" : "west"}]
        set toward_middle [expr {([centre_y $clock] - [centre_y $box]) * ($middle - [centre_y $box]) > 0}]
        if {!$toward_middle} {
            incr corners_outward
        }
        lappend facing [list [$box xMin] [$box xMax] [$box yMin] $pin_side]
    }
    set unpaired 0
    foreach sram $facing {
        lassign $sram x0 x1 y0 side
        set partner 0
        foreach other $facing {
            lassign $other ox0 ox1 oy0 other_side
            if {$oy0 != $y0} {
                continue
            }
            if {$side eq "east" && $other_side eq "west" && $ox0 > $x1 && [um [expr {$ox0 - $x1}]] <= 120} {
                set partner 1
            }
            if {$side eq "west" && $other_side eq "east" && $ox1 < $x0 && [um [expr {$x0 - $ox1}]] <= 120} {
                set partner 1
            }
        }
        if {!$partner} {
            incr unpaired
        }
    }
    figure srams_not_on_side $upright 0 [expr {$upright == 0}]
    figure srams_pin_edge_unpaired $unpaired 0 [expr {$unpaired == 0}]
    figure srams_corner_pins_outward $corners_outward 0 [expr {$corners_outward == 0}]
}

# Outline
proc check_outline {level} {
    set die [[ord::get_db_block] getDieArea]
    set width [um [expr {[$die xMax] - [$die xMin]}]]
    set height [um [expr {[$die yMax] - [$die yMin]}]]
    set area [expr {$width * $height / 1e6}]
    figure die_um [format "%.2f x %.2f" $width $height]
    if {$level eq "tfb_top"} {
        set ratio [expr {$width / $height}]
        figure outline_ratio [format %.3f $ratio] "1.9 to 2.1" [expr {$ratio >= 1.9 && $ratio <= 2.1}]
        figure die_area_mm2 [format %.3f $area] "<= 7.0" [expr {$area <= 7.0}]
    } else {
        figure die_area_mm2 [format %.3f $area]
    }
}

# Scan chains
# Each scan_in[i] must reach scan_out[i] through scan flops (SCD in, Q out), and at the top through
# the partitions' own chains, with buffers and inverters allowed between them.
proc next_steps {net} {
    set steps {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {$pin eq "SCD"} {
            lappend steps [list flop [[$inst findITerm Q] getNet]]
        } elseif {[$master getType] eq "BLOCK" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend steps [list block [[$inst findITerm "scan_out\[$index\]"] getNet]]
        } elseif {[regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend steps [list buffer [$output getNet]]
                }
            }
        }
    }
    return $steps
}

proc trace_chain {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return "no scan_in\[$index\]"
    }
    set pending [list [list [$port getNet] 0 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net flops blocks
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]" && $flops + $blocks > 0} {
                return [list $flops $blocks]
            }
        }
        set steps [next_steps $net]
        set scan_steps [lsearch -all -inline -not -index 0 $steps buffer]
        if {[llength $scan_steps] > 1} {
            return "forks at [$net getName]"
        }
        foreach step $steps {
            lassign $step kind next
            switch $kind {
                flop { lappend pending [list $next [expr {$flops + 1}] $blocks] }
                block { lappend pending [list $next $flops [expr {$blocks + 1}]] }
                buffer { lappend pending [list $next $flops $blocks] }
            }
        }
    }
    return "open after [dict size $seen] nets"
}

proc check_scan {chains} {
    set block [ord::get_db_block]
    set scan_flops 0
    set plain_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan_flops
        } elseif {[string match *dfxtp* [$master getName]] || [string match *dfrtp* [$master getName]]} {
            incr plain_flops
        }
    }
    figure scan_flops $scan_flops
    figure flops_without_scan $plain_flops 0 [expr {$plain_flops == 0}]
    set broken 0
    set on_chains 0
    for {set index 0} {$index < $chains} {incr index} {
        set result [trace_chain $index]
        if {[llength $result] == 2 && [string is integer [lindex $result 0]]} {
            lassign $result flops blocks
            incr on_chains $flops
            puts [format "  chain %2d: %5d flops%s" $index $flops [expr {$blocks ? ", through $blocks partition" : ""}]]
        } else {
            puts "  chain $index: $result"
            incr broken
        }
    }
    figure scan_chains_broken $broken "0 of $chains" [expr {$broken == 0}]
    figure scan_flops_on_chains $on_chains $scan_flops [expr {$on_chains == $scan_flops}]
}

# Spare cell clusters
# Every cluster holds the full set, tied off and kept together, clusters stand apart, every logic
# cell lies within reach of a cluster centre, and the spares take their share of the cell area.
# Logic cells are the standard cells other than taps, fill, decap, tie cells, diodes, buffers and
# inverters, as in flow/scripts/spares.tcl; buffers and inverters beyond reach are counted apart.
set spare_set {
    nand sky130_fd_sc_hd__nand2_1 nor sky130_fd_sc_hd__nor2_1 inv0 sky130_fd_sc_hd__inv_1
    inv1 sky130_fd_sc_hd__inv_1 aoi sky130_fd_sc_hd__a21oi_1 mux sky130_fd_sc_hd__mux2_1
    buf sky130_fd_sc_hd__buf_4 flop0 sky130_fd_sc_hd__dfrtp_1 flop1 sky130_fd_sc_hd__dfrtp_1
    tie sky130_fd_sc_hd__conb_1
}
set spare_reach_um 100
set spare_spread_um 20
set spare_spacing_um 40
set spare_share_pct {1.0 2.0}

proc check_spares {} {
    set block [ord::get_db_block]
    set clusters [dict create]
    set spare_area 0.0
    set cell_area 0.0
    set logic {}
    set repeaters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        if {![string match CORE* $type] || $type eq "CORE_SPACER" || [regexp {__(fill|decap)} $name]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {$type ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set point [list [um [centre_x $box]] [um [centre_y $box]]]
        if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster suffix]} {
            dict set clusters $cluster $suffix [list $inst $point]
            set spare_area [expr {$spare_area + $area}]
        } elseif {[regexp {__(buf|inv|clkbuf|clkinv|bufinv|dly|clkdly)} $name]} {
            lappend repeaters $point
        } elseif {![regexp {__(tap|conb|diode)} $name]} {
            lappend logic [list $point [list [$inst getName] $name]]
        }
    }

    # Contents, ties and spread
    set incomplete 0
    set untied 0
    set free 0
    set used 0
    set scattered 0
    set centres {}
    dict for {cluster members} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach {suffix cell} $::spare_set {
            if {![dict exists $members $suffix]
                || [[[lindex [dict get $members $suffix] 0] getMaster] getName] ne $cell} {
                incr incomplete
                puts "  cluster $cluster: no $cell as $suffix"
            }
        }
        dict for {suffix entry} $members {
            lassign $entry inst point
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            if {$suffix eq "tie"} {
                continue
            }
            # A spare is free with every input on its tie cell and its output open, and used by a
            # metal fix with no input there and its output driving a load. Anything between fails.
            set tied {}
            set cut {}
            set output_loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$net ne "NULL"} {
                        set output_loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                    }
                    continue
                }
                if {![$iterm isInputSignal]} {
                    continue
                }
                set driver_ok 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "LO"
                            && [[$other getInst] getName] eq "spare_${cluster}_tie"} {
                            set driver_ok 1
                        }
                    }
                }
                if {$driver_ok} {
                    lappend tied [[$iterm getMTerm] getName]
                } elseif {$net ne "NULL"} {
                    lappend cut [[$iterm getMTerm] getName]
                } else {
                    lappend cut "[[$iterm getMTerm] getName] (open)"
                }
            }
            if {![llength $cut] && !$output_loads} {
                incr free
            } elseif {![llength $tied] && $output_loads && ![string match "*open*" $cut]} {
                incr used
                puts "  cluster $cluster: [$inst getName] used, driving $output_loads pin(s)"
            } else {
                incr untied
                puts "  cluster $cluster: [$inst getName] neither free nor used (tied: $tied; off the tie cell: $cut; output loads $output_loads)"
            }
        }
        set count [dict size $members]
        set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        lappend centres $centre
        dict for {suffix entry} $members {
            lassign [lindex $entry 1] x y
            if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) > $::spare_spread_um} {
                incr scattered
                puts "  cluster $cluster: $suffix lies over $::spare_spread_um um from the centre"
            }
        }
    }
    set cluster_count [dict size $clusters]
    figure spare_clusters $cluster_count ">= 1" [expr {$cluster_count >= 1}]
    figure spare_cells_missing $incomplete 0 [expr {$incomplete == 0}]
    figure spare_cells_part_used $untied 0 [expr {$untied == 0}]
    figure spare_cells_free $free
    figure spare_cells_used $used
    figure spare_cells_scattered $scattered "0 over $::spare_spread_um um" [expr {$scattered == 0}]

    # Spacing between centres
    set closest 1e9
    for {set i 0} {$i < [llength $centres]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $centres]} {incr j} {
            lassign [lindex $centres $i] x0 y0
            lassign [lindex $centres $j] x1 y1
            set closest [expr {min($closest, hypot($x1 - $x0, $y1 - $y0))}]
        }
    }
    if {$cluster_count >= 2} {
        figure spare_spacing_min_um [format %.1f $closest] ">= $::spare_spacing_um" \
            [expr {$closest >= $::spare_spacing_um}]
    }

    # Reach
    set beyond 0
    set farthest 0.0
    foreach entry $logic {
        lassign $entry point name
        set nearest [nearest_centre $point $centres]
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > $::spare_reach_um} {
            incr beyond
            if {$beyond <= 10} {
                puts [format "  %s (%s) lies %.1f um from the nearest cluster" {*}$name [format %.1f $nearest]]
            }
        }
    }
    set repeaters_beyond 0
    foreach point $repeaters {
        if {[nearest_centre $point $centres] > $::spare_reach_um} {
            incr repeaters_beyond
        }
    }
    figure logic_cells [llength $logic]
    figure logic_beyond_spare_reach $beyond "0 over $::spare_reach_um um" [expr {$beyond == 0 && $cluster_count > 0}]
    figure spare_reach_max_um [format %.1f $farthest]
    figure repeaters_beyond_spare_reach "$repeaters_beyond of [llength $repeaters]"

    # Share of the cell area
    lassign $::spare_share_pct low high
    set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
    figure spare_area_um2 [format %.0f $spare_area]
    figure spare_share_pct [format %.2f $share] "$low to $high" [expr {$share >= $low && $share <= $high}]
}

proc nearest_centre {point centres} {
    lassign $point x y
    set nearest 1e9
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    return $nearest
}

# Routing layers
# The flow's top routing layer must be the level's limit, and no pin or supply wire may lie above it.
proc setting {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
        error "$file sets no $name"
    }
    return $value
}

proc limit_layer {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $text -> layer]} {
        error "$file has no routing top_layer"
    }
    return $layer
}

proc check_layers {level expected} {
    set config [file join $::repo flow $level config.mk]
    set limits [file join $::repo signoff $level.limits.toml]
    set flow_layer [setting $config MAX_ROUTING_LAYER]
    set limit [limit_layer $limits]
    figure max_routing_layer $flow_layer "$limit (limits), $expected" \
        [expr {$flow_layer eq $limit && $flow_layer eq $expected}]

    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $limit] getRoutingLevel]
    set above 0
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    incr above
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set layer [$box getTechLayer]
                if {![$box isVia] && [$layer getRoutingLevel] > $top_level} {
                    incr above
                }
            }
        }
    }
    figure shapes_above_top_layer $above 0 [expr {$above == 0}]
}

if {[lsearch -exact {place final} $stage] < 0} {
    puts "check_floorplan: CHECK_STAGE is place or final, not $stage"
    exit 2
}
if {[catch {
    load
    set level [[ord::get_db_block] getName]
    if {![dict exists $targets $level]} {
        error "no floorplan targets for $level"
    }
    set target [dict get $targets $level]
    puts "floorplan check of $level, $::env(CHECK_DEF), as a $stage layout"
    check_outline $level
    check_utilization $level [dict get $target utilization] [dict get $target band]
    check_keep_outs [dict get $target keep_out]
    check_pins $level [dict get $target sides]
    if {$level eq "tfb_top"} {
        check_macros
    }
    check_scan [dict get $target chains]
    check_spares
    check_layers $level [dict get $target max_layer]
} message]} {
    puts "check_floorplan: cannot complete: $message"
    exit 2
}

if {$misses > 0} {
    puts "check_floorplan: $misses miss(es)"
    exit 1
}
puts "check_floorplan: pass"
exit 0
