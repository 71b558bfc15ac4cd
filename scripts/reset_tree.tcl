# Reset distribution of a saved stage: each reset register's buffer tree, its sinks by unit and pin, and its far branches
set db [ord::get_db]
read_db $::env(RESET_ODB)
set block [[$db getChip] getBlock]
set far_count $::env(RESET_FAR)

# Cells that pass a reset on: repeaters, delay cells and the test-mode multiplexers after the registers
proc passes_reset {master} {
    return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dlygate|dlymetal|dlyb|mux2|mux2i)_} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unit_of {name} {
    set name [string trimleft $name \\]
    if {[regexp {^(u_[a-z_]+(_[0-9]+)?)[.\[]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

set units_per_um [$block getDefUnits]
set sources {
    main u_reset_sync_main.stage[1]
    control u_reset_sync_control.stage[1]
    framers framer_rst_q
    partitions partition_rst_q
}

foreach {label pattern} $sources {
    set source NULL
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $pattern $name] == 0 && [regexp {__s?df} [[$inst getMaster] getName]]} {
            set source $inst
            break
        }
    }
    if {$source eq "NULL"} {
        puts stderr "reset_tree: no register $pattern in $::env(RESET_ODB)"
        exit 1
    }
    lassign [centre $source] source_x source_y

    # Walk the tree breadth first from the register's output
    set repeaters [dict create]
    set depth_max 0
    set sinks {}
    set queue [list [list [output_net $source] 0 {}]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net depth chain
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[passes_reset $master] && !([regexp {mux2} $master] && $pin eq "S")} {
                dict incr repeaters $master
                set next_depth [expr {$depth + 1}]
                if {$next_depth > $depth_max} { set depth_max $next_depth }
                lappend queue [list [output_net $inst] $next_depth [concat $chain [list $master]]]
                continue
            }
            lassign [centre $inst] x y
            set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($units_per_um)}]
            lappend sinks [list [$inst getName] $pin $master $depth $distance $chain]
        }
    }
    if {[llength $sinks] == 0} {
        puts stderr "reset_tree: $label reset reaches no pin"
        exit 1
    }

    # Summary by unit and pin
    set groups [dict create]
    foreach sink $sinks {
        lassign $sink name pin master
        set kind [expr {[regexp {^(RESET_B|SET_B|rst_n)$} $pin] ? "reset pin" : [regexp {^DIODE$} $pin] ? "antenna diode" : "data pin $pin"}]
        dict incr groups "[unit_of $name]\t$kind"
    }
    set repeater_total 0
    dict for {master count} $repeaters { incr repeater_total $count }
    puts "source\t$label\t[$source getName]\tsinks [llength $sinks]\trepeaters $repeater_total\tdepth $depth_max"
    dict for {master count} $repeaters {
        puts "repeater\t$label\t$master\t$count"
    }
    foreach key [lsort [dict keys $groups]] {
        puts "group\t$label\t$key\t[dict get $groups $key]"
    }

    # Far branches and pins that take the reset as data
    set far [lrange [lsort -real -decreasing -index 4 $sinks] 0 [expr {$far_count - 1}]]
    foreach sink $far {
        lassign $sink name pin master depth distance chain
        puts [format "far\t%s\t%s/%s\t%s\tdepth %d\t%.1f um\t%s" $label $name $pin $master $depth $distance [join $chain " "]]
    }
    foreach sink $sinks {
        lassign $sink name pin master depth distance chain
        if {![regexp {^(RESET_B|SET_B|rst_n|DIODE)$} $pin]} {
            puts [format "data\t%s\t%s/%s\t%s\tdepth %d\t%.1f um\t%s" $label $name $pin $master $depth $distance [join $chain " "]]
        }
    }
}
