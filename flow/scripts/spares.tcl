# Spare cell clusters
# Runs once global placement has spread the logic. Cluster centres are chosen greedily on the
# placed logic cells until every one lies within the planning reach of a centre, and centres
# that the others make redundant are dropped. Each candidate centre is the centroid of the logic
# in a 25 um bin, so it lies on logic, inside a placement region and clear of the macros.
# Buffers and inverters stand along the wires and are left out of the cover (see the
# specification's spare cell section). The cells of a cluster go in two rows round its centre,
# and legalization finds them sites.

set ::spare_block [ord::get_db_block]
set block $::spare_block
set units [$block getDbUnitsPerMicron]
set ::spare_units $units

# The floorplan check allows 100 um. Legalization and the placement repair still move logic cells
# after this, by up to 13 um beyond a 90 um plan in run R1, so the plan keeps 15 um back.
set ::spare_reach [expr {85 * $units}]
set ::spare_bin [expr {25 * $units}]

# Cluster contents, by instance suffix
# Every input, the flops' clock and reset pins too, sits on the cluster's tie net.
set spare_cells {
    nand    sky130_fd_sc_hd__nand2_1
    nor     sky130_fd_sc_hd__nor2_1
    inv0    sky130_fd_sc_hd__inv_1
    inv1    sky130_fd_sc_hd__inv_1
    aoi     sky130_fd_sc_hd__a21oi_1
    mux     sky130_fd_sc_hd__mux2_1
    buf     sky130_fd_sc_hd__buf_4
    flop0   sky130_fd_sc_hd__dfrtp_1
    flop1   sky130_fd_sc_hd__dfrtp_1
}
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        return 0
    }
    return [expr {![regexp {__(tap|fill|decap|conb|diode|buf|inv|clkbuf|clkinv|bufinv|dly|clkdly)} [$master getName]]}]
}

# Used spans of the row segments at height y, each {x0 x1}
proc occupy {y x0 x1} {
    if {![dict exists $::spare_rows_at $y]} {
        return
    }
    foreach name [dict get $::spare_rows_at $y] {
        lassign [dict get $::spare_rows $name] row spans
        set box [$row getBBox]
        if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
            lappend spans [list $x0 $x1]
            dict set ::spare_rows $name [list $row $spans]
        }
    }
}

# Logic cells by bin
# Global placement leaves some cells over the macros and in the channels, and legalization moves
# them, some by 250 um. The cover is therefore planned on the positions of a trial legalization,
# and every cell then goes back to where global placement put it.
set saved {}
foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]]} {
        lappend saved [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
detailed_placement

set ::spare_positions [dict create]
set ::spare_covered [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend ::spare_positions [list [expr {$x / $::spare_bin}] [expr {$y / $::spare_bin}]] [list $cell_count $x $y]
    incr cell_count
}
if {$cell_count == 0} {
    error "spares: no logic cells placed"
}

foreach entry $saved {
    lassign $entry inst location orient status
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}

# Row occupancy for the clusters' sites
# Only fixed cells (taps) and the spares themselves hold sites here. The spares go in FIRM, and the
# legalization of the placement step moves the other cells off them.
set ::spare_rows [dict create]
set ::spare_rows_at [dict create]
foreach row [$block getRows] {
    dict set ::spare_rows [$row getName] [list $row {}]
    dict lappend ::spare_rows_at [[$row getBBox] yMin] [$row getName]
}
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        continue
    }
    set box [$inst getBBox]
    occupy [$box yMin] [$box xMin] [$box xMax]
}

proc bins_near {key} {
    lassign $key column row
    set span [expr {$::spare_reach / $::spare_bin + 1}]
    set keys {}
    for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
        for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
            if {[dict exists $::spare_positions [list $i $j]]} {
                lappend keys [list $i $j]
            }
        }
    }
    return $keys
}

# Centroid of a bin's cells
proc centroid {key} {
    set sum_x 0
    set sum_y 0
    set cells [dict get $::spare_positions $key]
    foreach cell $cells {
        lassign $cell index x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Open cells within reach of a point; mark them covered when asked
proc reached {key point mark} {
    lassign $point px py
    set limit [expr {double($::spare_reach) * $::spare_reach}]
    set found 0
    foreach near [bins_near $key] {
        foreach cell [dict get $::spare_positions $near] {
            lassign $cell index x y
            if {[dict exists $::spare_covered $index]} {
                continue
            }
            set dx [expr {double($x - $px)}]
            set dy [expr {double($y - $py)}]
            if {$dx * $dx + $dy * $dy <= $limit} {
                incr found
                if {$mark} {
                    dict set ::spare_covered $index 1
                }
            }
        }
    }
    return $found
}

# Greedy cover
# Each bin's centroid is a candidate centre. Gains only fall as cells are covered, so a candidate
# whose fresh gain still leads the stale gains of the rest is the best one (lazy evaluation).
set candidates {}
foreach key [dict keys $::spare_positions] {
    lappend candidates [list [reached $key [centroid $key] 0] $key]
}
# A candidate within 50 um of a chosen centre is dropped, so that clusters stand apart. Any cell
# left open lies over 90 um from every centre, and its own bin's centroid within 18 um of it, so
# this never leaves a cell without a candidate.
proc too_close {point centres} {
    lassign $point x y
    foreach centre $centres {
        if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) < 50 * $::spare_units} {
            return 1
        }
    }
    return 0
}

set centres {}
while {[dict size $::spare_covered] < $cell_count} {
    if {[llength $candidates] == 0} {
        error "spares: no candidate centre left"
    }
    set candidates [lsort -integer -decreasing -index 0 $candidates]
    set key [lindex $candidates 0 1]
    set point [centroid $key]
    if {[too_close $point $centres]} {
        set candidates [lrange $candidates 1 end]
        continue
    }
    set gain [reached $key $point 0]
    set next [expr {[llength $candidates] > 1 ? [lindex $candidates 1 0] : 0}]
    if {$gain == 0 && $next == 0} {
        error "spares: [expr {$cell_count - [dict size $::spare_covered]}] logic cells out of every reach"
    }
    if {$gain < $next || $gain == 0} {
        lset candidates 0 0 $gain
        continue
    }
    reached $key $point 1
    lappend centres $point
    lset candidates 0 0 0
}

# Redundant centres
# A centre whose every cell another centre also reaches is dropped, the emptiest first.
proc reach_list {point} {
    lassign $point px py
    set key [list [expr {$px / $::spare_bin}] [expr {$py / $::spare_bin}]]
    set limit [expr {double($::spare_reach) * $::spare_reach}]
    set found {}
    foreach near [bins_near $key] {
        foreach cell [dict get $::spare_positions $near] {
            lassign $cell index x y
            set dx [expr {double($x - $px)}]
            set dy [expr {double($y - $py)}]
            if {$dx * $dx + $dy * $dy <= $limit} {
                lappend found $index
            }
        }
    }
    return $found
}
set reaches [lmap point $centres {reach_list $point}]
set times [dict create]
foreach cells $reaches {
    foreach index $cells {
        dict incr times $index
    }
}
set order [lsort -integer -indices [lmap cells $reaches {llength $cells}]]
set dropped {}
foreach position $order {
    set needed 0
    foreach index [lindex $reaches $position] {
        if {[dict get $times $index] == 1} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        foreach index [lindex $reaches $position] {
            dict incr times $index -1
        }
        lappend dropped $position
    }
}
set kept {}
for {set position 0} {$position < [llength $centres]} {incr position} {
    if {$position ni $dropped} {
        lappend kept [lindex $centres $position]
    }
}
puts "spares: [llength $centres] centres from the cover, [llength $dropped] redundant"
set centres $kept

# Regions
# A centre inside a placement region puts its cluster in that region's group, or the legalizer
# would push the cells out of it.
proc region_group {x y} {
    foreach region [$::spare_block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return {}
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

proc by_width_down {a b} {
    return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

# Whether a point lies in the region of a group, or, without a group, in no region
proc site_allowed {x0 x1 y0 y1 group} {
    set inside {}
    foreach region [$::spare_block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
                set inside $region
            } elseif {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
                return 0
            }
        }
    }
    if {$group eq {}} {
        return [expr {$inside eq {}}]
    }
    return [expr {$inside ne {} && $inside eq [$group getRegion]}]
}

# Nearest free site for an instance within eight rows of the centre, or {}. A tie cell keeps a
# site free on each side, for the npc.2 rule.
proc free_site {inst cx cy group} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set pad [expr {[string match *conb* [$master getName]] ? 1 : 0}]
    set best {}
    set best_distance 1e18
    dict for {name entry} $::spare_rows {
        lassign $entry row spans
        set box [$row getBBox]
        set y [$box yMin]
        if {abs($y - $cy) > 8 * $height || [$box xMax] < $cx - 50 * $::spare_units
            || [$box xMin] > $cx + 50 * $::spare_units} {
            continue
        }
        set step [[$row getSite] getWidth]
        set needed [expr {$width + 2 * $pad * $step}]
        set start [$box xMin]
        set window [expr {40 * $::spare_units}]
        foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
            lassign $span used_from used_to
            if {$start > $cx + $window} {
                break
            }
            if {$used_from > $cx - $window && $used_from - $start >= $needed} {
                set x [expr {max($start, min($used_from - $needed, $cx - $needed / 2))}]
                set x [expr {[$box xMin] + (($x - [$box xMin] + $step - 1) / $step) * $step}]
                if {$x + $needed <= $used_from} {
                    set distance [expr {hypot($x + $needed / 2 - $cx, $y + $height / 2 - $cy)}]
                    if {$distance < $best_distance
                        && [site_allowed $x [expr {$x + $needed}] $y [expr {$y + $height}] $group]} {
                        set best [list $x $y [$row getOrient] $needed $step]
                        set best_distance $distance
                    }
                }
            }
            set start [expr {max($start, $used_to)}]
        }
    }
    if {$best eq {}} {
        return {}
    }
    lassign $best x y orient needed step
    occupy $y $x [expr {$x + $needed}]
    return [list [expr {$x + $pad * $step}] $y $orient]
}

# Clusters
set index 0
foreach point $centres {
    lassign $point cx cy
    set prefix [format "spare_%03d" $index]
    set group [region_group $cx $cy]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    connect $tie LO $low
    set members [list $tie]

    foreach {suffix name} $spare_cells {
        set master [[ord::get_db] findMaster $name]
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                connect $inst [$mterm getName] $low
            }
        }
        lappend members $inst
    }

    # Free sites of the trial legalization nearest the centre, largest cell first. The cells are
    # set FIRM there, so that no later legalization pulls a cluster apart.
    foreach inst [lsort -command by_width_down $members] {
        set site [free_site $inst $cx $cy $group]
        if {$site eq {}} {
            error "spares: no free site for [$inst getName] near $cx $cy"
        }
        lassign $site x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$group ne {}} {
            $group addInst $inst
        }
    }

    # Repair, resizing and the tree leave them alone. The flops stay free, because the tree
    # builder stops on a flop that it may not touch; with a tied clock pin they are no sink.
    foreach inst $members {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    incr index
}
global_connect

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}
puts [format "spares: %d clusters over %d logic cells, %.0f um2" [llength $centres] $cell_count $spare_area]
