# Placement regions, blockages and taps
# Top cells go in the logic column, the SRAM pin channels and the east strip. Everything else is
# blocked with soft blockages (buffers only): between the partitions, over the middle channel and
# the gap between the SRAM pairs, where the wires cross the field.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set target_utilization 0.55

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blockage {x0 y0 x1 y1 soft} {
    if {$x1 <= $x0 || $y1 <= $y0} {
        return
    }
    set placed [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    if {$soft} {
        $placed setSoft
    }
}

# The macro placer leaves soft blockages of its own around the fixed macros and in the pin
# channels, so they are cleared first and only the ones below stand.
foreach placed [$block getBlockages] {
    odb::dbBlockage_destroy $placed
}

set partitions {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        tfb_lane_partition { lappend partitions [box_of $inst] }
        sky130_sram_2kbyte_1rw1r_32x512_8 { lappend srams [box_of $inst] }
    }
}
set partitions [lsort -integer -decreasing -index 1 $partitions]
set srams [lsort -integer -index 0 $srams]

# Keep-outs
# A 4 um ring round every macro keeps cells off their pins and supply strips. The taps below cut
# the rows by the same margin, so that no tap lies under a ring.
set keep_out_um 4
set keep_out [expr {$keep_out_um * $units}]
foreach box [concat $partitions $srams] {
    lassign $box x0 y0 x1 y1
    blockage [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}] 0
}

# Partition column
set column_left [lindex $partitions 0 2]
set previous_bottom [$core yMax]
foreach box $partitions {
    blockage [$core xMin] [lindex $box 3] $column_left $previous_bottom 1
    set previous_bottom [lindex $box 1]
}
blockage [$core xMin] [$core yMin] $column_left $previous_bottom 1

# SRAM field
set field_left [lindex $srams 0 0]
set field_right [lindex $srams end 2]
set north_bottom [$core yMax]
set south_top [$core yMin]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach box $srams {
    if {[lindex $box 1] > $middle} {
        set north_bottom [expr {min($north_bottom, [lindex $box 1])}]
    } else {
        set south_top [expr {max($south_top, [lindex $box 3])}]
    }
}
blockage $field_left $south_top $field_right $north_bottom 1

# Gap between the pairs: the second and third SRAM of each row face each other back to back.
set xs [lsort -integer -unique [lmap box $srams {lindex $box 0}]]
set rights [lsort -integer -unique [lmap box $srams {lindex $box 2}]]
blockage [lindex $rights 1] [$core yMin] [lindex $xs 2] $south_top 1
blockage [lindex $rights 1] $north_bottom [lindex $xs 2] [$core yMax] 1

# Region area
set height [expr {[$core yMax] - [$core yMin]}]
set column_width [expr {$field_left - $column_left}]
set strip_width [expr {[$core xMax] - $field_right}]
set channel_width [expr {[lindex $xs 1] - [lindex $rights 0]}]
set channel_area [expr {4.0 * $channel_width * ($south_top - [$core yMin])}]
set region_area [expr {(double($column_width) + $strip_width) * $height + $channel_area}]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
puts [format "placement regions: %.3f mm2, cells %.3f mm2, utilization %.1f%%" \
    [expr {$region_area / $units / $units / 1e6}] [expr {$cell_area / $units / $units / 1e6}] \
    [expr {100.0 * $cell_area / $region_area}]]

# Crossbar bit slices
# Slice b holds bit b of every byte selector, bit b of all 96 source register cells and of the
# capture lane words, and the logic cones that feed only these. The slices stack north to south
# against the east side of the logic column, each sized for the target utilization. A cell bit then
# crosses the column once, from its partition pin to its source flop, and fans out to its 36
# selector inputs inside one slice.
proc fan_in_cone {inst limit} {
    set cone {}
    set pending [list $inst]
    while {[llength $pending] > 0 && [llength $cone] < $limit} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master getType] ne "CORE" || [$master isSequential]
                    || [lsearch -exact $cone $source] >= 0} {
                    continue
                }
                lappend cone $source
                lappend pending $source
            }
        }
    }
    return $cone
}

proc cell_area {cells} {
    set area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc fence {name x0 y0 x1 y1 cells} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst $cell
    }
}

set slice_pattern [expr {[info exists ::env(CROSSBAR_SLICE_PATTERN)] ? $::env(CROSSBAR_SLICE_PATTERN) : ""}]
set members [dict create]
if {$slice_pattern ne ""} {
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isSequential] && [regexp $slice_pattern $name -> bit]} {
            dict lappend members $bit $inst
        }
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_source_register\.(cells|lane_words)\[(\d+)\]} $name -> kind bit]} {
        dict lappend members [expr {$bit % 8}] $inst
    }
}
if {[dict size $members] != 8} {
    puts "crossbar slices: [dict size $members] found by '$slice_pattern', no slice regions"
} else {
    set owner [dict create]
    dict for {bit registers} $members {
        foreach register $registers {
            foreach cell [concat [list $register] [fan_in_cone $register 2000]] {
                set name [$cell getName]
                if {[dict exists $owner $name] && [dict get $owner $name] != $bit} {
                    dict set owner $name shared
                } else {
                    dict set owner $name $bit
                }
            }
        }
    }
    set slice_top [expr {[$core yMax] - 120 * $units}]
    set slice_height [expr {($slice_top - [$core yMin]) / 8}]
    for {set bit 0} {$bit < 8} {incr bit} {
        set cells {}
        dict for {name slice} $owner {
            if {$slice eq $bit} {
                lappend cells [$block findInst $name]
            }
        }
        set area [cell_area $cells]
        set width [expr {min($column_width - 60 * $units, round($area / $target_utilization / $slice_height))}]
        set y1 [expr {$slice_top - $bit * $slice_height}]
        fence crossbar_slice_$bit [expr {$field_left - $keep_out - $width}] [expr {$y1 - $slice_height}] \
            [expr {$field_left - $keep_out}] $y1 $cells
        puts [format "crossbar slice %d: %d cells, %.0f um2, %.1f um wide" $bit [llength $cells] \
            [expr {$area / $units / $units}] [expr {double($width) / $units}]]
    }
}

# Taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $keep_out_um -halo_width_y $keep_out_um
