# Partition column and SRAM field

proc micron {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of one master, ordered by the index in their name
proc macros_by_index {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp $pattern [$inst getName] -> index]} {
            error "macro [$inst getName] has no index in its name"
        }
        lappend found [list $index $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

set partitions [macros_by_index tfb_lane_partition {u_partition_(\d+)}]
set srams [macros_by_index sky130_sram_2kbyte_1rw1r_32x512_8 {u_sram_(\d+)}]
if {[llength $partitions] != 4 || [llength $srams] != 8} {
    error "expected 4 partitions and 8 SRAMs, found [llength $partitions] and [llength $srams]"
}

# Partition column
# The four partitions stack north to south in lane order against the west core edge, so that their
# lane pins face the die edge. The channels are whole rows and at most 40 um, and the stack is
# centred on the core height, on a row boundary, level with the middle channel of the SRAM field.
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set spare [expr {($core_top - $core_bottom - 4 * $partition_height) / 3.0}]
set channel [expr {floor(min(40.0, $spare) / $row_height) * $row_height}]
if {$channel < 0} {
    error "four partitions of $partition_height um do not fit in the core height"
}
set pitch [expr {$partition_height + $channel}]

# The partitions stand 20.24 um (44 sites) in from the core edge, so that the lane wires and their
# port buffers have a strip of their own rather than the edge's global routing cells, which the
# partitions' blockages fill.
set lane_gap 20.24
set stack_height [expr {4 * $pitch - $channel}]
set stack_bottom [expr {$core_bottom + floor(($core_top - $core_bottom - $stack_height) / 2 / $row_height) * $row_height}]
foreach inst $partitions {
    set index [expr {3 - [lsearch $partitions $inst]}]
    set y [expr {$stack_bottom + $index * $pitch}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $lane_gap}] $y] \
        -orientation R0 -exact
}
set partition_right [expr {$core_left + $lane_gap + $partition_width}]
puts "partitions: $partition_width x $partition_height um, channels $channel um"

# SRAM field
# SRAMs 0 to 3 (lanes 0 to 11) form the north row and 4 to 7 the south row, west to east. Each row
# lies within a row height of its core edge, which leaves no short rows beside it, with every SRAM
# top edge 0.8 um above a multiple of 6.9 um, where their pins routed cleanly. Each pair (0-1, 2-3)
# faces a shared pin channel, and the turn puts the corner pins (clk0, csb0, web0, addr0[8:2]) at
# the end toward the middle channel:
#   north row  west of channel R90    east of channel MXR90
#   south row  west of channel MYR90  east of channel R270
set pin_channel_width 110.0
set pair_gap 60.0
set east_strip_width 60.0
set orientations {{R90 MXR90} {MYR90 R270}}

set sram_master [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master getHeight]]
set sram_height [um [$sram_master getWidth]]
set field_width [expr {4 * $sram_width + 2 * $pin_channel_width + $pair_gap}]
set field_left [expr {$core_right - $east_strip_width - $field_width}]
set grid [um [[ord::get_db_tech] getManufacturingGrid]]
set field_left [expr {round($field_left / $grid) * $grid}]
foreach inst $srams {
    set index [lsearch $srams $inst]
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set pair [expr {$column / 2}]
    set side [expr {$column % 2}]
    set x [expr {$field_left + $pair * (2 * $sram_width + $pin_channel_width + $pair_gap)
                 + $side * ($sram_width + $pin_channel_width)}]
    set x [expr {round($x / $grid) * $grid}]
    if {$row == 0} {
        set y [expr {floor(($core_top - 0.8) / 6.9) * 6.9 + 0.8 - $sram_height}]
    } else {
        set y [expr {ceil(($core_bottom + $sram_height - 0.8) / 6.9) * 6.9 + 0.8 - $sram_height}]
    }
    set y [expr {round($y / $grid) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [lindex $orientations $row $side] -exact
}
set field_right [expr {$field_left + $field_width}]
puts "SRAM field: x $field_left to $field_right, logic column [expr {$field_left - $partition_right}] um,\
    east strip [expr {$core_right - $field_right}] um"
