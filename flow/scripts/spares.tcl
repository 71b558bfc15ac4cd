# Spare cell clusters
# Runs once global placement has spread the logic. The placement is legalized first, since global
# placement leaves cells over the macros and in the channels that legalization then moves by up to
# 250 um. Cluster centres are chosen greedily on the legal logic cells until every one lies within
# the planning reach of a centre, redundant centres are dropped, and each cluster goes FIRM on the
# sites round its centre. The placement is legalized again with the spares in, and any logic cell
# that this left beyond the reach gets a cluster of its own, for up to three rounds.

set ::spare_block [ord::get_db_block]
set block $::spare_block
set units [$block getDbUnitsPerMicron]
set ::spare_units $units

# The floorplan check allows 100 um. The placement repair still moves logic cells after this and
# adds new ones, so the plan keeps 12 um back. Plans that let legalization move the cells afterwards
# ended with cells at up to 105.8 um (runs R1 to R3).
set ::spare_reach [expr {88 * $units}]
set ::spare_bin [expr {25 * $units}]

# Cluster contents, by instance suffix
# Every input, the flops' clock and reset pins too, sits on the cluster's tie net.
set ::spare_cells {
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
set ::spare_tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        return 0
    }
    return [expr {![regexp {__(tap|fill|decap|conb|diode|buf|inv|clkbuf|clkinv|bufinv|dly|clkdly)} [$master getName]]}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc within_reach {x y centres} {
    set limit [expr {double($::spare_reach) * $::spare_reach}]
    foreach centre $centres {
        set dx [expr {double($x - [lindex $centre 0])}]
        set dy [expr {double($y - [lindex $centre 1])}]
        if {$dx * $dx + $dy * $dy <= $limit} {
            return 1
        }
    }
    return 0
}

# Logic cells by bin, each {index x y}, leaving out those that a centre of the list reaches
proc gather_logic {centres} {
    set ::spare_positions [dict create]
    set ::spare_covered [dict create]
    set count 0
    foreach inst [$::spare_block getInsts] {
        if {![is_logic $inst]} {
            continue
        }
        lassign [centre_of $inst] x y
        if {[within_reach $x $y $centres]} {
            continue
        }
        dict lappend ::spare_positions [list [expr {$x / $::spare_bin}] [expr {$y / $::spare_bin}]] [list $count $x $y]
        incr count
    }
    return $count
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

# Cells of the bins near a point within reach of it: all of them, or those still open (marking
# them covered when asked)
proc reached {key point mode} {
    lassign $point px py
    set limit [expr {double($::spare_reach) * $::spare_reach}]
    set found {}
    foreach near [bins_near $key] {
        foreach cell [dict get $::spare_positions $near] {
            lassign $cell index x y
            if {$mode ne "all" && [dict exists $::spare_covered $index]} {
                continue
            }
            set dx [expr {double($x - $px)}]
            set dy [expr {double($y - $py)}]
            if {$dx * $dx + $dy * $dy <= $limit} {
                lappend found $index
                if {$mode eq "mark"} {
                    dict set ::spare_covered $index 1
                }
            }
        }
    }
    return $found
}

proc too_close {point centres} {
    lassign $point x y
    foreach centre $centres {
        if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) < 50 * $::spare_units} {
            return 1
        }
    }
    return 0
}

# Greedy cover of the gathered cells
# Each bin's centroid is a candidate centre. Gains only fall as cells are covered, so a candidate
# whose fresh gain still leads the stale gains of the rest is the best one (lazy evaluation). A
# candidate within 50 um of a centre is skipped, so clusters stand apart. An open cell lies beyond
# the reach of every centre and its own bin's centroid within 18 um of it, so this never leaves a
# cell without a candidate.
proc cover {count existing} {
    set candidates {}
    foreach key [dict keys $::spare_positions] {
        lappend candidates [list [llength [reached $key [centroid $key] open]] $key]
    }
    set centres {}
    while {[dict size $::spare_covered] < $count} {
        if {[llength $candidates] == 0} {
            error "spares: no candidate centre left"
        }
        set candidates [lsort -integer -decreasing -index 0 $candidates]
        set key [lindex $candidates 0 1]
        set point [centroid $key]
        if {[too_close $point [concat $existing $centres]]} {
            set candidates [lrange $candidates 1 end]
            continue
        }
        set gain [llength [reached $key $point open]]
        set next [expr {[llength $candidates] > 1 ? [lindex $candidates 1 0] : 0}]
        if {$gain == 0 && $next == 0} {
            error "spares: [expr {$count - [dict size $::spare_covered]}] logic cells out of every reach"
        }
        if {$gain < $next || $gain == 0} {
            lset candidates 0 0 $gain
            continue
        }
        reached $key $point mark
        lappend centres $point
        lset candidates 0 0 0
    }
    return $centres
}

# Redundant centres
# A centre whose every cell another centre also reaches is dropped, the emptiest first.
proc prune {centres} {
    set reaches {}
    foreach point $centres {
        lassign $point x y
        lappend reaches [reached [list [expr {$x / $::spare_bin}] [expr {$y / $::spare_bin}]] $point all]
    }
    set times [dict create]
    foreach cells $reaches {
        foreach index $cells {
            dict incr times $index
        }
    }
    set dropped {}
    foreach position [lsort -integer -indices [lmap cells $reaches {llength $cells}]] {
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
    return $kept
}

# Row occupancy for the clusters' sites
# Only fixed cells (taps) and the spares hold sites here. The spares go in FIRM, and legalization
# moves the other cells off them.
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

set ::spare_rows [dict create]
set ::spare_rows_at [dict create]
foreach row [$block getRows] {
    dict set ::spare_rows [$row getName] [list $row {}]
    dict lappend ::spare_rows_at [[$row getBBox] yMin] [$row getName]
}
foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        occupy [$box yMin] [$box xMin] [$box xMax]
    }
}

# A centre inside a placement region puts its cluster in that region's group, or the legalizer
# would push the cells out of it. Any other cluster keeps out of every region.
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

# Nearest free site for an instance within eight rows and 40 um of the centre, or {}. A tie cell
# keeps a site free on each side, for the npc.2 rule.
proc free_site {inst cx cy group} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set pad [expr {[string match *conb* [$master getName]] ? 1 : 0}]
    set window [expr {40 * $::spare_units}]
    set best {}
    set best_distance 1e18
    dict for {name entry} $::spare_rows {
        lassign $entry row spans
        set box [$row getBBox]
        set y [$box yMin]
        if {abs($y - $cy) > 8 * $height || [$box xMax] < $cx - $window || [$box xMin] > $cx + $window} {
            continue
        }
        set step [[$row getSite] getWidth]
        set needed [expr {$width + 2 * $pad * $step}]
        set start [$box xMin]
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

proc by_width_down {a b} {
    return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# One cluster, numbered index, round a centre; returns the mean of its cells
proc add_cluster {index point} {
    lassign $point cx cy
    set prefix [format "spare_%03d" $index]
    set group [region_group $cx $cy]

    set tie [odb::dbInst_create $::spare_block $::spare_tie_master ${prefix}_tie]
    set low [odb::dbNet_create $::spare_block ${prefix}_low]
    connect $tie LO $low
    set members [list $tie]
    foreach {suffix name} $::spare_cells {
        set master [[ord::get_db] findMaster $name]
        set inst [odb::dbInst_create $::spare_block $master ${prefix}_$suffix]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                connect $inst [$mterm getName] $low
            }
        }
        lappend members $inst
    }

    set sum_x 0
    set sum_y 0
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
        lassign [centre_of $inst] x y
        incr sum_x $x
        incr sum_y $y
    }

    # Repair, resizing and the tree leave them alone. The flops stay free, because the tree
    # builder stops on a flop that it may not touch; with a tied clock pin they are no sink.
    foreach inst $members {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Plan, place and legalize, then cover what legalization moved out of reach
detailed_placement
set count [gather_logic {}]
if {$count == 0} {
    error "spares: no logic cells placed"
}
set logic_count $count
set planned [cover $count {}]
set centres [prune $planned]
puts "spares: [llength $planned] centres from the cover, [expr {[llength $planned] - [llength $centres]}] redundant"
set placed {}
foreach point $centres {
    lappend placed [add_cluster [llength $placed] $point]
}
global_connect
detailed_placement

# A level may hold the rounds to its check's reach, since the plan's margin is for the moves
# that come after this step and not for the rounds.
if {[info exists ::env(SPARE_ROUND_REACH_UM)]} {
    set ::spare_reach [expr {$::env(SPARE_ROUND_REACH_UM) * $units}]
}
for {set round 1} {$round <= 3} {incr round} {
    set count [gather_logic $placed]
    if {$count == 0} {
        break
    }
    set extra [cover $count $placed]
    puts "spares: round $round, $count logic cells out of reach after legalization, [llength $extra] clusters more"
    foreach point $extra {
        lappend placed [add_cluster [llength $placed] $point]
    }
    global_connect
    detailed_placement
}
if {[gather_logic $placed] > 0} {
    error "spares: logic cells still out of reach after three rounds"
}

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}
puts [format "spares: %d clusters over %d logic cells, %.0f um2" [llength $placed] $logic_count $spare_area]
