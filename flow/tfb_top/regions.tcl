# Placement regions, blockages and taps
# Top cells go in the logic column, strips down the SRAM pin channels and the east end of the
# middle channel. Everything else is blocked with soft blockages (buffers only): between the
# partitions, between the crossbar slices, over the middle channel and in the pin channels beside
# their strips, where the wires run.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::target_utilization 0.55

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
# The channels between the partitions and the column's ends above and below the stack are blocked.
set column_left [lindex $partitions 0 2]
set previous_bottom [$core yMax]
foreach box $partitions {
    blockage [$core xMin] [lindex $box 3] $column_left $previous_bottom 1
    set previous_bottom [lindex $box 1]
}
blockage [$core xMin] [$core yMin] $column_left $previous_bottom 1
# The 20 um strip between the lane pins and each partition stays open for the lane ports' buffers.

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

# Gap between the pairs: the second and third SRAM of each row face each other back to back.
set xs [lsort -integer -unique [lmap box $srams {lindex $box 0}]]
set rights [lsort -integer -unique [lmap box $srams {lindex $box 2}]]
blockage [lindex $rights 1] [$core yMin] [lindex $xs 2] $south_top 1
blockage [lindex $rights 1] $north_bottom [lindex $xs 2] [$core yMax] 1

# Cell area at placement
# From the floorplan to placement the cell area grew by 38% in run T2 (taps, repair buffers and
# resizing), so every region is sized for its share of that.
set ::placed_growth 1.38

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

proc region_area {cells} {
    return [expr {[cell_area $cells] * $::placed_growth / $::target_utilization}]
}

proc fence {name type x0 y0 x1 y1 cells} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType $type
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst $cell
    }
}

# Owners: each register and the logic cone that feeds only it go with its group
set ::owner [dict create]
proc claim {group registers} {
    global owner
    foreach register $registers {
        foreach cell [concat [list $register] [fan_in_cone $register 2000]] {
            set name [$cell getName]
            if {[dict exists $owner $name] && [dict get $owner $name] ne $group} {
                dict set owner $name shared
            } else {
                dict set owner $name $group
            }
        }
    }
}

# Crossbar slices
# Slice b holds bit b of every byte selector, bit b of all 96 source register cells with their clock
# gate, bit b of the capture lane words and of the playback staging, and the logic cones that feed
# only these. A cell bit then crosses the column once, from its partition pin to its source flop,
# and fans out to its 36 selector inputs inside one slice, and a played bit comes from its SRAM's
# read register straight into its slice.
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
    if {[regexp {^u_source_register\.(cells|lane_words|stage_0|stage_1)\[(\d+)\]} $name -> kind bit]} {
        dict lappend members [expr {$bit % 8}] $inst
    } elseif {[regexp {^u_source_register\.g_source_slice\[(\d)\]\.u_gate\.} $name -> bit]} {
        dict lappend members $bit $inst
    }
}
if {[dict size $members] != 8} {
    error "crossbar slices: [dict size $members] found by '$slice_pattern'"
}
dict for {bit registers} $members {
    claim slice_$bit $registers
}

set sram_registers [dict create]
set capture_read_registers {}
set framer_registers {}
set select_registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || (![$master isSequential] && ![string match *sdlclkp* [$master getName]])} {
        continue
    }
    if {[string match {u_capture.sram_read_data\[*} $name]} {
        lappend capture_read_registers $inst
    } elseif {[regexp {^u_sram_(\d+)\.} $name -> index]} {
        dict lappend sram_registers [expr {$index % 4 / 2}]_[expr {$index / 4}] $inst
    } elseif {[string match g_framer* $name] || [string match framer_rst_q* $name]
              || [string match u_source_register.crossing_count* $name]} {
        lappend framer_registers $inst
    } elseif {[regexp {^u_crossbar\.g_link\[(\d)\]\.g_selector\[\d\]\.select_early} $name -> link]
              || [regexp {^u_slot_map\.g_link_read\[(\d)\]} $name -> link]} {
        dict lappend select_registers $link $inst
    } elseif {[regexp {^u_slot_map\.g_shadow\[(\d+)\]} $name -> entry]} {
        dict lappend select_registers [expr {$entry / 16}] $inst
    } elseif {[regexp {^u_slot_map\.active_map\[(\d+)\]} $name -> bit]} {
        dict lappend select_registers [expr {$bit / 7 / 16}] $inst
    }
}
if {[dict size $sram_registers] != 4 || [llength $framer_registers] == 0} {
    error "SRAM ports in [dict size $sram_registers] channels, [llength $framer_registers] framer registers"
}
dict for {channel registers} $sram_registers {
    claim sram_$channel $registers
}
claim framers $framer_registers
if {[llength $capture_read_registers] != 32} {
    error "capture read register: [llength $capture_read_registers] bits found, 32 expected"
}
claim capture_read $capture_read_registers
if {[dict size $select_registers] != 6} {
    error "slot map and early selects of [dict size $select_registers] links found, 6 expected"
}
dict for {link registers} $select_registers {
    claim link_$link $registers
}

set members_of [dict create]
dict for {name group} $::owner {
    if {$group ne "shared"} {
        dict lappend members_of $group [$block findInst $name]
    }
}
set cell_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set cell_total [expr {$cell_total + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
}
set region_target [expr {$cell_total * $::placed_growth / $::target_utilization}]
set region_total 0.0

# Pin channels
# The SRAM data registers of each pin channel half take a block at its mouth on the middle
# channel, as wide as the channel allows and sized for them, so that the wires from the logic
# column reach them through the middle channel rather than over the SRAMs. The rest of the pin
# channel is left to the wires from the registers to the SRAM pins.
set channel_lefts [list [lindex $rights 0] [lindex $rights 2]]
set channel_rights [list [lindex $xs 1] [lindex $xs 3]]
foreach pair {0 1} {
    set left [lindex $channel_lefts $pair]
    set right [lindex $channel_rights $pair]
    set block_left [expr {$left + 2 * $keep_out}]
    set block_right [expr {$right - 2 * $keep_out}]
    foreach row {0 1} {
        set cells [dict get $members_of sram_${pair}_$row]
        set length [expr {max(20 * $units, round([region_area $cells] / ($block_right - $block_left)))}]
        if {$row == 0} {
            set y0 $north_bottom
            set y1 [expr {$north_bottom + $length}]
            blockage $left $y1 $right [$core yMax] 1
        } else {
            set y0 [expr {$south_top - $length}]
            set y1 $south_top
            blockage $left [$core yMin] $right $y0 1
        }
        fence sram_${pair}_$row INCLUSIVE $block_left $y0 $block_right $y1 $cells
        blockage $left $y0 $block_left $y1 1
        blockage $block_right $y0 $right $y1 1
        set region_total [expr {$region_total + double($block_right - $block_left) * $length}]
        puts [format "SRAM channel %d %s: %d cells, block %.1f x %.1f um" $pair [lindex {north south} $row] \
            [llength $cells] [expr {double($block_right - $block_left) / $units}] [expr {double($length) / $units}]]
    }
}

# Framers
# The link registers and framers take the east end of the middle channel, level with the link pins,
# and the east strip beside it, with the crossing counter, whose count goes into every header and
# CRC (-0.75 ns from the north end of the column in run T7). The rest of the channel carries only
# buffers.
set cells [dict get $members_of framers]
set channel_height [expr {$north_bottom - $south_top}]
set framer_width [expr {max([$core xMax] - $field_right, round([region_area $cells] / $channel_height))}]
set framer_left [expr {[$core xMax] - $framer_width}]
fence framers INCLUSIVE $framer_left $south_top [$core xMax] $north_bottom $cells
blockage [expr {$field_right + $keep_out}] [$core yMin] [$core xMax] $south_top 1
blockage [expr {$field_right + $keep_out}] $north_bottom [$core xMax] [$core yMax] 1
set region_total [expr {$region_total + double($framer_width) * $channel_height}]
puts [format "framers: %d cells, %.1f x %.1f um" [llength $cells] [expr {double($framer_width) / $units}] \
    [expr {double($channel_height) / $units}]]

# Capture read register
# The capture unit's read register takes one of the eight SRAMs' read words through a multiplexer.
# It stands in a box in the middle channel, below the gap between the SRAM pairs, which is about
# equally far from the read registers in all four pin channels. At the north end of the logic
# column the word from SRAM 3 crossed 2.8 mm and gave the worst setup path of run T10 (+0.045 ns).
set cells [dict get $members_of capture_read]
set side [expr {max(30 * $units, round(sqrt([region_area $cells])))}]
set centre_x [expr {([lindex $rights 1] + [lindex $xs 2]) / 2}]
set centre_y [expr {($south_top + $north_bottom) / 2}]
set read_x0 [expr {$centre_x - $side / 2}]
set read_x1 [expr {$read_x0 + $side}]
set read_y0 [expr {$centre_y - $side / 2}]
set read_y1 [expr {$read_y0 + $side}]
fence capture_read INCLUSIVE $read_x0 $read_y0 $read_x1 $read_y1 $cells
blockage $field_left $south_top $framer_left $read_y0 1
blockage $field_left $read_y1 $framer_left $north_bottom 1
blockage $field_left $read_y0 $read_x0 $read_y1 1
blockage $read_x1 $read_y0 $framer_left $read_y1 1
set region_total [expr {$region_total + double($side) * $side}]
puts [format "capture read register: %d cells, %.1f x %.1f um" [llength $cells] \
    [expr {double($side) / $units}] [expr {double($side) / $units}]]

# Logic column
# Capture and playback, the register port and file, the deskew controller and the read side of
# the slot map take an open band across the north end of the column, below their pins. The eight
# crossbar slices and the two bands of select boxes lie below it, each slice an exclusive fence
# sized for its cells, from the partitions' keep-out to a channel along the field's edge. The
# wires into the middle channel gather in that channel, and the gaps between the slices are
# routing channels for the source bits and the crossbar outputs. Both are blocked for all but
# buffers.
set height [expr {[$core yMax] - [$core yMin]}]
set column_left [expr {$column_left + $keep_out}]
set column_right [expr {$field_left - $keep_out}]
set edge_channel [expr {80 * $units}]
set open_left $column_left
set open_right $column_right
set slice_total 0.0
for {set bit 0} {$bit < 8} {incr bit} {
    set slice_total [expr {$slice_total + [region_area [dict get $members_of slice_$bit]]}]
}
set link_total 0.0
for {set link 0} {$link < 6} {incr link} {
    set link_total [expr {$link_total + [region_area [dict get $members_of link_$link]]}]
}
set open_height [expr {round(($region_target - $region_total - $slice_total - $link_total) / ($open_right - $open_left))}]
set open_height [expr {max(60 * $units, $open_height)}]
set open_bottom [expr {[$core yMax] - $open_height}]
set region_total [expr {$region_total + double($open_right - $open_left) * $open_height}]
puts [format "open band: %.1f x %.1f um" [expr {double($open_right - $open_left) / $units}] [expr {double($open_height) / $units}]]

set slice_right [expr {$column_right - $edge_channel}]
set slice_width [expr {$slice_right - $column_left}]
set height [expr {$open_bottom - [$core yMin]}]
blockage $slice_right [$core yMin] $column_right $open_bottom 1

# Slot map and early selects
# Each link's share of the slot map, its read register and its six early select registers stand
# in a box of their own. Links 0 to 2 stand in a band between slices 1 and 2, links 3 to 5 in a
# band between slices 5 and 6, each band's boxes spread over the column width. Each early select
# sends its seven bits to all eight slices, so the 252 select wires run up and down from six
# places across the column, and the middle of the column, level with the middle channel, is left
# to the crossbar outputs and the capture and playback words.
set link_width [expr {$slice_width / 3}]
set band_height 0
for {set link 0} {$link < 6} {incr link} {
    set band_height [expr {max($band_height, round([region_area [dict get $members_of link_$link]] / ($link_width - 10 * $units)))}]
}
set slice_heights {}
set slice_sum 0
for {set bit 0} {$bit < 8} {incr bit} {
    set slice_height [expr {round([region_area [dict get $members_of slice_$bit]] / $slice_width)}]
    lappend slice_heights $slice_height
    set slice_sum [expr {$slice_sum + $slice_height}]
}

# Rows from north to south: slices 0 and 1, band 0, slices 2 to 5, band 1, slices 6 and 7, with
# equal gaps between all of them and at both ends
set rows [list slice_0 slice_1 band_0 slice_2 slice_3 slice_4 slice_5 band_1 slice_6 slice_7]
set gap [expr {($height - $slice_sum - 2 * $band_height) / double([llength $rows] + 1)}]
set y [expr {$open_bottom - $gap}]
set previous_bottom $open_bottom
foreach row $rows {
    if {[string match slice_* $row]} {
        set bit [string range $row 6 end]
        set row_height [lindex $slice_heights $bit]
    } else {
        set row_height $band_height
    }
    set y1 [expr {round($y)}]
    set y0 [expr {$y1 - $row_height}]
    blockage $column_left $y1 $slice_right $previous_bottom 1
    if {[string match slice_* $row]} {
        set cells [dict get $members_of $row]
        fence crossbar_$row EXCLUSIVE $column_left $y0 $slice_right $y1 $cells
        puts [format "crossbar slice %d: %d cells, %.0f um2, %.1f x %.1f um" $bit [llength $cells] \
            [expr {[cell_area $cells] / $units / $units}] [expr {double($slice_width) / $units}] \
            [expr {double($row_height) / $units}]]
    } else {
        set band [string range $row 5 end]
        set x $column_left
        for {set position 0} {$position < 3} {incr position} {
            set link [expr {3 * $band + $position}]
            set x0 [expr {$column_left + $position * $link_width + 5 * $units}]
            set x1 [expr {$x0 + $link_width - 10 * $units}]
            fence link_$link INCLUSIVE $x0 $y0 $x1 $y1 [dict get $members_of link_$link]
            blockage $x $y0 $x0 $y1 1
            set x $x1
            set region_total [expr {$region_total + double($x1 - $x0) * $row_height}]
        }
        blockage $x $y0 $slice_right $y1 1
        puts [format "slot map and early selects, band %d: three boxes of %.1f x %.1f um" $band \
            [expr {double($link_width - 10 * $units) / $units}] [expr {double($row_height) / $units}]]
    }
    set previous_bottom $y0
    set y [expr {$y0 - $gap}]
}
blockage $column_left [$core yMin] $slice_right $previous_bottom 1
set region_total [expr {$region_total + $slice_total}]

puts [format "placement regions: %.3f mm2 for %.3f mm2 of cells at the floorplan (%.3f mm2 expected at placement)" \
    [expr {$region_total / $units / $units / 1e6}] [expr {$cell_total / $units / $units / 1e6}] \
    [expr {$cell_total * $::placed_growth / $units / $units / 1e6}]]

# Taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $keep_out_um -halo_width_y $keep_out_um
