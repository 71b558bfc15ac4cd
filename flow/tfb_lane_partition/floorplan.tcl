# Core size from the synthesized netlist
# The core holds the cells expected at placement at CORE_UTILIZATION, with every flop counted at the
# size of its scan twin because scan flops replace them right after the floorplan. The outline keeps the
# planned 830 x 360 um proportion (CORE_ASPECT_RATIO, height over width).

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__(dfrtp|dfxtp|dfstp|dfrbp|dfsbp)_(\d+)$} [$master getName] -> kind drive]} {
        foreach lib [[ord::get_db] getLibs] {
            set twin [$lib findMaster sky130_fd_sc_hd__s${kind}_$drive]
            if {$twin ne "NULL"} {
                set master $twin
                break
            }
        }
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Utilization counts the cells at placement. From the synthesized netlist with scan twins to the
# placed database, taps, tie cells and placement repair added 6.5% in run P3 (103,517 to 110,217 um2).
set placed_growth 1.065

set row_height 2.72
set site_width 0.46
set core_area [expr {$area * $placed_growth / ($::env(CORE_UTILIZATION) / 100.0)}]
set height [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height) * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]

# The margin leaves room between the pins and the first rows.
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
unset ::env(CORE_UTILIZATION)
puts [format "floorplan: %.0f um2 of cells with scan flops, core %.2f x %.2f um" $area $width $height]
