# Pin placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $units}]
set die_right [expr {double([$die xMax]) / $units}]
set die_top [expr {double([$die yMax]) / $units}]
set core [$block getCoreArea]

# Track centre nearest to a coordinate
proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# West edge: lane_data
# Each lane pin sits level with the partition pin that it feeds, so the wire runs straight in on met3.
foreach port [lsort -dictionary [get_ports lane_data*]] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]} $name -> bit
    set partition [$block findInst u_partition_[expr {$bit / 72}]]
    set iterm [$partition findITerm "lane_data\[[expr {$bit % 72}]\]"]
    if {$iterm eq "NULL"} {
        error "u_partition_[expr {$bit / 72}] has no lane_data\[[expr {$bit % 72}]\]"
    }
    set y [expr {double([[$iterm getBBox] yCenter]) / $units}]
    place_pin -pin_name $name -layer met3 -location [list $die_left [on_track $y 0.34 0.68]] \
        -pin_size {1.0 0.3} -force_to_die_boundary
}

# East edge: link_data
# Link 0 at the north end, and within a link the top bit (byte 0 of the word) first. The links
# share the height of the SRAM field's middle channel, with one empty pitch between them, so that
# the crossbar outputs run straight through the channel to their framers.
set links 6
set link_bits 48
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    } else {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    }
}
set channel_bottom [expr {double($channel_bottom) / $units}]
set channel_top [expr {double($channel_top) / $units}]
set slots [expr {$links * $link_bits + $links - 1}]
set step [expr {($channel_top - $channel_bottom - 20.0) / $slots}]
for {set link 0} {$link < $links} {incr link} {
    for {set position 0} {$position < $link_bits} {incr position} {
        set bit [expr {$link * $link_bits + $link_bits - 1 - $position}]
        set slot [expr {$link * ($link_bits + 1) + $position}]
        set y [expr {$channel_top - 10.0 - $slot * $step}]
        place_pin -pin_name "link_data\[$bit\]" -layer met3 \
            -location [list $die_right [on_track $y 0.34 0.68]] -pin_size {1.0 0.3} -force_to_die_boundary
    }
}

# North edge: everything else
# The pins sit above the east end of the logic column, where the register port, the register file
# and the deskew controller are placed. Partition scan chains come first (west), then the register
# port, clocks and resets, fast commands and the top's own chains.
set field_left [expr {double([$core xMax]) / $units}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master} {
        set field_left [expr {min($field_left, double([[$inst getBBox] xMin]) / $units)}]
    }
}
set column_right [expr {$field_left - 20.0}]
set column_left [expr {$column_right - 520.0}]
set north {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north scan_en test_mode
foreach bus {reg_addr reg_wdata reg_rdata} width {12 32 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend north "$bus\[$bit\]"
    }
}
lappend north reg_req reg_write reg_ack reg_error sc_clk sc_rst_n clk rst_n
lappend north fast_capture fast_playback fast_realign
for {set chain 16} {$chain < 24} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set placed [dict create]
foreach name $north {
    dict set placed $name 1
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![string match lane_data* $name] && ![string match link_data* $name]
        && ![dict exists $placed $name]} {
        error "port $name has no place in the pin plan"
    }
}

set step [expr {($column_right - $column_left) / ([llength $north] - 1)}]
set index 0
foreach name $north {
    set x [expr {$column_left + $index * $step}]
    place_pin -pin_name $name -layer met2 -location [list [on_track $x 0.23 0.46] $die_top] \
        -pin_size {0.3 1.0} -force_to_die_boundary
    incr index
}
