# Power of one level by group and by unit, from sign-off's layout, parasitics, corner and workload activity

proc fail {message} {
    puts "power_breakdown: cannot complete: $message"
    exit 1
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Cell kinds, by the kit's cell names
proc register_cell {master} {
    return [regexp {__(s?dfx|s?dfr|s?dfs|s?dfb|e?dfxtp|sedfxtp|dlx|dlr)} $master]
}

proc clock_gate_cell {master} {
    return [regexp {__s?dlclkp} $master]
}

proc buffer_cell {master} {
    return [regexp {__(buf|inv|clkbuf|clkinv|clkinvlp|bufinv|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $master]
}

proc physical_cell {master} {
    return [regexp {__(fill|decap|tapvpwrvgnd|diode)} $master]
}

proc unit_of_name {name} {
    foreach {pattern unit} $::unit_patterns {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A buffer or inverter goes with the net that it repeats, so it takes the unit of the cell that
# drives that net, through any chain of buffers. Other unnamed logic takes the unit of the first
# named cell in its fanout, the register whose next state it computes.
proc fanout_unit {inst} {
    set name [plain [$inst getName]]
    if {[info exists ::fanout_cache($name)]} {
        return $::fanout_cache($name)
    }
    set ::fanout_cache($name) ""
    set unit [unit_of_name $name]
    set net [output_net $inst]
    if {$unit eq "" && $net ne ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set unit [fanout_unit [$iterm getInst]]
                if {$unit ne ""} {
                    break
                }
            }
        }
        if {$unit eq "" && [llength [$net getBTerms]] > 0} {
            set unit "ports"
        }
    }
    set ::fanout_cache($name) $unit
    return $unit
}

proc unit_of {inst} {
    set unit [unit_of_name [plain [$inst getName]]]
    if {$unit ne ""} {
        return $unit
    }
    set root $inst
    for {set step 0} {$step < 200} {incr step} {
        set master [[$root getMaster] getName]
        if {!([buffer_cell $master] || [string match hold* [$root getName]])} {
            break
        }
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set driver [driver_of [$iterm getNet]]
                break
            }
        }
        if {$driver eq ""} {
            return "ports"
        }
        set root $driver
    }
    set unit [unit_of_name [plain [$root getName]]]
    if {$unit eq ""} {
        set unit [fanout_unit $root]
    }
    return $unit
}

# Per-instance power, read back from the timer's report
proc instance_power {instances file} {
    report_power -instances $instances -digits 6 > $file
    set power [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
            dict set power [plain $name] [expr {$total * 1e3}]
        }
    }
    close $handle
    return $power
}

proc add {array key value} {
    upvar #0 $array table
    if {![info exists table($key)]} {
        set table($key) 0.0
    }
    set table($key) [expr {$table($key) + $value}]
}

if {[catch {
    set level $::env(POWER_LEVEL)
    set out_dir $::env(POWER_OUT)
    set activity_file $::env(POWER_ACTIVITY)
    set spef $::env(POWER_SPEF)
    set def $::env(POWER_DEF)
    foreach file [list $def $activity_file $spef {*}$::env(POWER_LEFS) {*}$::env(POWER_LIBS)] {
        if {![file exists $file]} {
            fail "$file is missing"
        }
    }
    set clock_ports $::env(POWER_CLOCK_PORTS)
    set clock_period_ns $::env(POWER_CLOCK_PERIOD_NS)
    file mkdir $out_dir

    if {$level eq "tfb_lane_partition"} {
        set ::unit_patterns {
            {u_aligner}                     "word aligners"
            {u_gearbox}                     "gearboxes"
            {u_deskew\.}                    "deskew lines"
            {^spare_}                       "spare cells"
            {_q(\[|\$|$)|^phase}            "control port registers"
        }
    } else {
        set ::unit_patterns {
            {^u_source_register}            "source register"
            {^u_crossbar.*g_slice}          "crossbar slices"
            {^u_crossbar}                   "crossbar select boxes"
            {^g_framer}                     "framers"
            {^u_capture}                    "capture"
            {^u_playback}                   "playback"
            {^u_sram_}                      "SRAM ports"
            {^u_slot_map|^u_register_file}  "register file and slot map"
            {^u_register_port}              "register port"
            {^u_deskew_controller}          "deskew controller"
            {^spare_}                       "spare cells"
            {^(lane_locked|marker_seen|parity_error)} "partition status registers"
            {^u_partition_}                 "partitions"
        }
    }

    # Sign-off's activity file names each pin as instance.pin, with transitions per second.
    array set activity {}
    set handle [open $activity_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            set activity([plain $name]) [list $density $duty]
        }
    }
    close $handle
    if {[array size activity] == 0} {
        fail "no activity in $activity_file"
    }

    # Layout, parasitics and workload activity
    foreach lib $::env(POWER_LIBS) {
        read_liberty $lib
    }
    foreach lef $::env(POWER_LEFS) {
        read_lef $lef
    }
    read_def $def
    read_spef $spef
    set_load $::env(POWER_OUTPUT_LOAD_PF) [all_outputs]
    set block [ord::get_db_block]

    set annotated 0
    set pins 0
    foreach pin [get_pins -hierarchical *] {
        incr pins
        set key [string map {/ .} [plain [get_full_name $pin]]]
        if {[info exists activity($key)]} {
            lassign $activity($key) density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
            incr annotated
        }
    }
    foreach port [get_ports *] {
        set key [plain [get_full_name $port]]
        if {[info exists activity($key)]} {
            lassign $activity($key) density duty
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        }
    }
    puts [format "activity: %d of %d pins annotated from %s" $annotated $pins $activity_file]

    # Clock network: buffers, inverters, muxes and clock gates from the clock ports to the sinks
    array set clock_level {}
    set frontier {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            fail "no clock port $port"
        }
        lappend frontier [list [$bterm getNet] 1]
    }
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item net depth
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [plain [$inst getName]]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[info exists clock_level($name)]} {
                    continue
                }
                if {[buffer_cell $master] || ([clock_gate_cell $master] && $pin eq "CLK")
                    || ([regexp {__mux2} $master] && $pin ne "S")} {
                    set clock_level($name) $depth
                    set out [output_net $inst]
                    if {$out ne ""} {
                        lappend next [list $out [expr {$depth + 1}]]
                    }
                }
            }
        }
        set frontier $next
    }

    # Kind of every instance
    set registers {}
    set kinds [dict create]
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[physical_cell $master]} {
            set kind physical
        } elseif {[info exists clock_level($name)]} {
            set kind clock
        } elseif {[register_cell $master]} {
            set kind register
            lappend registers [$inst getName]
        } elseif {[[$inst getMaster] isBlock]} {
            set kind macro
        } elseif {[string match hold* $name] || [regexp {__(dlygate|dlymetal|clkdlybuf)} $master]} {
            set kind hold
        } else {
            set kind logic
        }
        dict set kinds $name $kind
        set odb_of($name) $inst
    }

    # Power with the workload's activity, then the registers again with their data pins still,
    # which leaves the power of their clock pins (and their leakage)
    set power [instance_power [get_cells *] $out_dir/instances.txt]
    if {[dict size $power] != [dict size $kinds]} {
        fail "the timer reported [dict size $power] instances, the database holds [dict size $kinds]"
    }
    set register_cells [get_cells $registers]
    foreach pin [get_pins -of_objects $register_cells] {
        if {[get_property $pin direction] ne "input" || ![regexp {/(CLK|CLK_N|GATE)$} [get_full_name $pin]]} {
            set_power_activity -pins $pin -density 0 -duty 0.5
        }
    }
    set clock_pin_power [instance_power $register_cells $out_dir/registers_still.txt]

    # Register activity of the workload, per register group
    array set group_toggles {}
    array set group_count {}
    array set group_enabled {}
    array set group_clock_mw {}
    array set group_data_mw {}
    foreach raw $registers {
        set name [plain $raw]
        set group [regsub -all {[0-9]+} [regsub -all {\[[0-9]+\]} $name {[]}] N]
        set q [expr {[$odb_of($name) findITerm Q] ne "NULL" ? "Q" : "Q_N"}]
        set key "$name.$q"
        set toggles [expr {[info exists activity($key)] ? [lindex $activity($key) 0] * $clock_period_ns * 1e-9 : 0.0}]
        add group_toggles $group $toggles
        add group_count $group 1
        set group_enabled($group) [regexp {\$_S?DFFE_} $name]
    }

    # Sums by group and unit
    array set by_group {}
    array set by_unit {}
    array set by_unit_group {}
    array set by_clock_level {}
    array set count_clock_level {}
    array set by_root {}
    set enabled_clock_mw 0.0
    set register_clock_mw 0.0
    set total 0.0
    dict for {name value} $power {
        set kind [dict get $kinds $name]
        set inst $odb_of($name)
        set unit [unit_of $inst]
        switch $kind {
            physical {
                set parts [list "fill, taps and diodes" $value]
                set unit "fill, taps and diodes"
            }
            clock {
                set parts [list "clock network" $value]
                if {$unit eq ""} {
                    set unit "clock tree"
                }
                if {![clock_gate_cell [[$inst getMaster] getName]]} {
                    set unit "clock tree"
                    add by_clock_level $clock_level($name) $value
                    add count_clock_level $clock_level($name) 1
                }
            }
            register {
                set clock_part [dict get $clock_pin_power $name]
                set parts [list "clock network" $clock_part registers [expr {$value - $clock_part}]]
                set register_clock_mw [expr {$register_clock_mw + $clock_part}]
                set group [regsub -all {[0-9]+} [regsub -all {\[[0-9]+\]} $name {[]}] N]
                add group_clock_mw $group $clock_part
                add group_data_mw $group [expr {$value - $clock_part}]
                if {[regexp {\$_S?DFFE_} $name]} {
                    set enabled_clock_mw [expr {$enabled_clock_mw + $clock_part}]
                }
            }
            macro {
                if {$level ne "tfb_lane_partition" && [string match u_partition_* $name]} {
                    continue
                }
                set parts [list "macros" $value]
                set unit "SRAM macros"
            }
            hold {
                set parts [list "hold buffers" $value]
            }
            default {
                set parts [list "combinational logic" $value]
                if {[regexp {^(rebuffer|load_slew|input|output|antbuf|split|wire)} $name]} {
                    set root [$inst getName]
                    set walk $inst
                    for {set step 0} {$step < 100} {incr step} {
                        set master [[$walk getMaster] getName]
                        if {![buffer_cell $master]} {
                            break
                        }
                        set driver ""
                        foreach iterm [$walk getITerms] {
                            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                                set driver [driver_of [$iterm getNet]]
                                break
                            }
                        }
                        if {$driver eq ""} {
                            set walk ""
                            break
                        }
                        set walk $driver
                    }
                    set root [expr {$walk eq "" ? "ports" : [regsub -all {[0-9]+} [regsub -all {\[[0-9]+\]} [plain [$walk getName]] {[]}] N]}]
                    add by_root $root $value
                }
            }
        }
        if {$unit eq ""} {
            set unit "unassigned"
        }
        foreach {group part} $parts {
            add by_group $group $part
            add by_unit $unit $part
            add by_unit_group "$unit|$group" $part
            set total [expr {$total + $part}]
        }
    }

    # Macros that sign-off counts at a figure of their own
    set extra 0.0
    foreach {label count each} $::env(POWER_MACRO_FIGURES) {
        set value [expr {$count * $each}]
        add by_group "macros" $value
        add by_unit $label $value
        add by_unit_group "$label|macros" $value
        set extra [expr {$extra + $value}]
    }
    set total [expr {$total + $extra}]

    # Report
    set report [open $out_dir/breakdown.txt w]
    set groups {"clock network" registers "combinational logic" "hold buffers" macros "fill, taps and diodes"}
    puts $report "power breakdown of $level, typical corner, workload activity ($annotated of $pins pins annotated)"
    puts $report ""
    puts $report [format "%-28s %10s %7s" group mW share]
    foreach group $groups {
        set value [expr {[info exists by_group($group)] ? $by_group($group) : 0.0}]
        puts $report [format "%-28s %10.3f %6.1f%%" $group $value [expr {100.0 * $value / $total}]]
    }
    puts $report [format "%-28s %10.3f" total $total]
    puts $report ""
    puts $report [format "%-30s %9s %9s %9s %9s %9s %9s" unit total clock registers logic hold macros]
    foreach unit [lsort [array names by_unit]] {
        set row [format "%-30s %9.3f" $unit $by_unit($unit)]
        foreach group {"clock network" registers "combinational logic" "hold buffers" macros} {
            set value [expr {[info exists by_unit_group($unit|$group)] ? $by_unit_group($unit|$group) : 0.0}]
            append row [format " %9.3f" $value]
        }
        puts $report $row
    }
    puts $report ""
    puts $report [format "register clock pins %.3f mW, of which registers with a load enable and no clock gate %.3f mW (%.1f%%)" \
        $register_clock_mw $enabled_clock_mw [expr {$register_clock_mw > 0 ? 100.0 * $enabled_clock_mw / $register_clock_mw : 0.0}]]
    puts $report ""
    puts $report [format "%-16s %7s %10s" "clock tree level" cells mW]
    foreach depth [lsort -integer [array names by_clock_level]] {
        puts $report [format "%-16s %7.0f %10.3f" $depth $count_clock_level($depth) $by_clock_level($depth)]
    }
    puts $report ""
    puts $report [format "%-66s %9s %8s %7s %9s %9s" "register group" registers toggles enable "clock mW" "data mW"]
    foreach group [lsort [array names group_count]] {
        puts $report [format "%-66s %9.0f %8.3f %7s %9.3f %9.3f" $group $group_count($group) \
            [expr {$group_toggles($group) / $group_count($group)}] [expr {$group_enabled($group) ? "yes" : "no"}] \
            $group_clock_mw($group) $group_data_mw($group)]
    }
    puts $report ""
    puts $report [format "%-70s %9s" "repair buffers by the cell that drives the net" mW]
    foreach {root value} [lsort -real -decreasing -stride 2 -index 1 [array get by_root]] {
        if {$value < 0.05} {
            continue
        }
        puts $report [format "%-70s %9.3f" $root $value]
    }
    close $report
    puts [format "power_breakdown: %s %.3f mW" $level $total]
} message]} {
    fail "$message\n$::errorInfo"
}
