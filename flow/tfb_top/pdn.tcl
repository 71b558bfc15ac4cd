# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions
# Turned on its side, an SRAM has its supply strips along its north and south ends, parallel to met5:
# VSS centred 2.23 um and VDD 5.63 um in from each end. Each end gets a VSS and a VDD strap over its
# strips, 3.0 um wide and widened away from each other. The regular straps are as wide. The regular met5 straps repeat every 1/25
# of the SRAM height, so that they meet the strip straps of each row at the same place.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_height [expr {double([$sram_master getWidth]) / $units}]
set strap_step [expr {$sram_height / 25}]
set strap_width 3.0
set strip_width 3.0

set strip_straps [dict create]
set strip_pairs [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $units}]
    set top [expr {double([$box yMax]) / $units}]
    dict set strip_pairs [expr {$bottom + 3.03 - $strip_width / 2}] GROUND
    dict set strip_pairs [expr {$top - 4.83 - $strip_width / 2}] POWER
    dict set strip_straps [expr {$bottom + 3.03 - $strip_width / 2}] VSS
    dict set strip_straps [expr {$bottom + 4.83 + $strip_width / 2}] VDD
    dict set strip_straps [expr {$top - 3.03 + $strip_width / 2}] VSS
    dict set strip_straps [expr {$top - 4.83 - $strip_width / 2}] VDD
}

# The regular straps go in the middle of the widest gap between the strip straps, folded onto one
# step. The grid generator drops a strap that comes closer than about its own width to another.
set phases {}
dict for {strip net} $strip_straps {
    lappend phases [expr {fmod($strip - $core_bottom, $strap_step)}]
}
set phases [lsort -real $phases]
lappend phases [expr {[lindex $phases 0] + $strap_step}]
set widest 0
foreach low [lrange $phases 0 end-1] high [lrange $phases 1 end] {
    if {$high - $low > $widest} {
        set widest [expr {$high - $low}]
        set strap_offset [expr {fmod(($low + $high) / 2, $strap_step)}]
    }
}
set strap_offset [expr {round($strap_offset * 200) / 200.0}]
set strap_pitch [expr {round(2 * $strap_step * 200) / 200.0}]
set strap_spacing [expr {round(($strap_step - $strap_width) * 200) / 200.0}]
set clearance [expr {($strap_width + $strip_width) / 2 + $strap_width}]
for {set y [expr {$core_bottom + $strap_offset}]} {$y < $core_top} {set y [expr {$y + $strap_pitch / 2}]} {
    dict for {strip net} $strip_straps {
        if {abs($y - $strip) < $clearance} {
            error [format "met5 strap at %.2f um runs into the SRAM strip strap at %.2f um" $y $strip]
        }
    }
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
    -offset $strap_offset -extend_to_boundary

# SRAM strip straps, VSS and VDD as one set at each end
foreach {centre first} $strip_pairs {
    add_pdn_stripe -grid core -layer met5 -width $strip_width -spacing [expr {4.8 - $strip_width}] \
        -offset [expr {round(($centre - $core_bottom) * 200) / 200.0}] -pitch $strap_pitch \
        -number_of_straps 1 -starts_with $first -extend_to_boundary
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs and partitions
# Both bring their supply pins up on met4 and are joined from the met5 straps above them.
define_pdn_grid -name srams -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

define_pdn_grid -name partitions -macro -cells tfb_lane_partition -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
