# Pins
# Lane inputs on the west edge, lane 0 at the north end, each lane's twelve bits in its own part of
# the edge. All other pins on the east edge, from north to south: control and status, then the cell
# bits grouped by bit within the byte (bit 0 of every cell first), so that each group leaves towards
# the top's crossbar slice for that bit. The clock and reset enter in the middle of the east edge,
# and each chain's scan_in and scan_out sit at the height of the band of flops that it covers.

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_top [expr {double([$die yMax]) / $micron}]
set die_right [expr {double([$die xMax]) / $micron}]

proc bus_bits {name} {
    set bits {}
    foreach port [get_ports $name*] {
        lappend bits [get_name $port]
    }
    return [lsort -dictionary $bits]
}

# Pins evenly along one edge, north to south, on met3 tracks, clear of the corners
proc place_column {names x die_top} {
    set track_offset 0.34
    set track_pitch 0.68
    set edge_clearance 5.0
    set count [llength $names]
    set span [expr {$die_top - 2 * $edge_clearance}]
    set step [expr {$span / $count}]
    set index 0
    foreach name $names {
        set y [expr {$die_top - $edge_clearance - ($index + 0.5) * $step}]
        set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer met3 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# West edge
place_column [bus_bits lane_data] 0 $die_top

# East edge
set east {}
foreach name {lane_enable align_restart deskew_arm deskew_set crossing_strobe scan_en test_mode
              cell_marker lane_locked marker_seen parity_error} {
    lappend east {*}[bus_bits $name]
}
set cells [bus_bits cell_data]
for {set bit 0} {$bit < 8} {incr bit} {
    for {set byte 0} {$byte < [llength $cells] / 8} {incr byte} {
        lappend east "cell_data\[[expr {8 * $byte + $bit}]\]"
    }
}
set middle [expr {[llength $east] / 2}]
set east [linsert $east $middle clk rst_n]
set chains [llength [bus_bits scan_in]]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set at [expr {round(($chain + 0.5) * [llength $east] / $chains)}]
    set east [linsert $east $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
place_column $east $die_right $die_top

foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$port getName] has no place"
    }
}
