# Hold buffer area as a share of the standard-cell area of a saved stage
set limit $::env(HOLD_SHARE_LIMIT)

proc um2 {master} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Fill, decap and tap cells
proc physical_only {master} {
    set name [$master getName]
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match ENDCAP* [$master getType]]
        || [regexp {__(fill|decap|lpflow_decapkapwr|tap)} $name]}]
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Hold buffers
# repair_timing names every buffer that it inserts for hold hold<N>, whatever cell it picks
# (clkbuf, buf, clkdlybuf4s or dlygate). It also fixes hold by swapping an existing buffer, such
# as a port buffer input<N>, for a delay cell. The synthesized netlists hold no delay cell, so
# every dlygate, dlymetal and clkdlybuf cell off the clock nets counts as well.
proc hold_buffer {inst} {
    if {[string match hold* [$inst getName]]} {
        return named
    }
    if {[regexp {__(dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]] && ![on_clock_net $inst]} {
        return swapped
    }
    return ""
}

if {[catch {
    foreach lef $::env(HOLD_LEFS) {
        read_lef $lef
    }
    read_def $::env(HOLD_DEF)
    set block [ord::get_db_block]

    set cells 0
    set cell_area 0.0
    set counts [dict create named 0 swapped 0]
    set areas [dict create named 0.0 swapped 0.0]
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [physical_only $master]} {
            continue
        }
        set area [um2 $master]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        set kind [hold_buffer $inst]
        if {$kind ne ""} {
            dict incr counts $kind
            dict set areas $kind [expr {[dict get $areas $kind] + $area}]
            dict incr masters [$master getName]
        }
    }
    if {$cells == 0 || $cell_area <= 0} {
        error "no standard cells in $::env(HOLD_DEF)"
    }

    set hold_area [expr {[dict get $areas named] + [dict get $areas swapped]}]
    set share [expr {100.0 * $hold_area / $cell_area}]
    puts "hold buffer share of [$block getName], $::env(HOLD_SOURCE)"
    puts [format "%-34s %8d %12.1f um2" "standard cells" $cells $cell_area]
    puts [format "%-34s %8d %12.1f um2" "hold buffers named hold*" [dict get $counts named] [dict get $areas named]]
    puts [format "%-34s %8d %12.1f um2" "delay cells under other names" [dict get $counts swapped] [dict get $areas swapped]]
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
        puts [format "  %-32s %8d" $name $count]
    }
    set pass [expr {$share < $limit}]
    puts [format "%-34s %7.2f%%  limit < %s%%  %s" "hold buffer share" $share $limit [expr {$pass ? "pass" : "FAIL"}]]
} message]} {
    puts "hold_share: cannot complete: $message"
    exit 2
}
exit [expr {!$pass}]
