# Clock arrivals at the port registers and SRAM clock pins of a saved stage, at one corner
set level $::env(CLOCK_LEVEL)
set top $::env(CLOCK_TOP)
set stage $::env(CLOCK_STAGE)
set clock_name $::env(CLOCK_NAME)
set partition_master $::env(CLOCK_PARTITION)
set partition_clock $::env(CLOCK_PARTITION_PIN)
set sram_master $::env(CLOCK_SRAM)

# Latest rising edge of the clock at a pin, in seconds
# Path tags read 'INDEX SCENE ^max CLOCK EDGE (clock prop) ...'. An ideal clock would leave the
# tree out of the figures, so it stops the report.
proc late_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> clock kind]
            || $clock ne $::clock_name} {
            continue
        }
        if {$kind ne "prop"} {
            $paths finish
            error "$clock is ideal at [get_full_name $pin]"
        }
        if {$latest eq "" || [$path arrival] > $latest} {
            set latest [$path arrival]
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no rising edge of $::clock_name reaches [get_full_name $pin]"
    }
    return $latest
}

# Insertion from the clock's block pin, in ns
proc insertion {pin} {
    return [sta::time_sta_ui [expr {[late_arrival $pin] - $::source_arrival}]]
}

# Clock pins of the flops that check a setup at any of the endpoints
proc checking_flops {endpoints} {
    set found {}
    foreach pin $endpoints {
        set edges [[lindex [$pin vertices] 0] in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set name [get_full_name [$edge from_pin]]
            if {[$edge role] eq "setup" && [dict exists $::flops $name]} {
                dict set found $name 1
            }
        }
        $edges finish
    }
    return [dict keys $found]
}

# Flops next to a set of pins, by the names of their clock pins
# Driving pins lead forward to a flop's data pin, driven pins back to a flop's clock pin. Arcs that
# case analysis holds off are not followed, so scan_en and test_mode add no flop in function mode.
# Resets reach their flops through recovery checks, not setup, and add none either.
proc flops_from {pins} {
    if {[llength $pins] == 0} {
        return {}
    }
    return [checking_flops [get_fanout -from $pins -endpoints_only -flat -trace_arcs timing]]
}

proc flops_into {pins} {
    set found {}
    if {[llength $pins] > 0} {
        foreach pin [get_fanin -to $pins -startpoints_only -flat -trace_arcs timing] {
            set name [get_full_name $pin]
            if {[dict exists $::flops $name]} {
                lappend found $name
            }
        }
    }
    return $found
}

# Liberty clock tree path
# Text between the braces of the first group at or after start, and the index of its closing brace
proc group_body {text start} {
    set open [string first "\{" $text $start]
    if {$open < 0} {
        error "no group after [string range $text $start [expr {$start + 40}]]"
    }
    set depth 0
    set at $open
    while {[regexp -indices -start $at {[{}]} $text brace]} {
        set at [lindex $brace 0]
        if {[string index $text $at] eq "\{"} {
            incr depth
        } elseif {[incr depth -1] == 0} {
            return [list [string range $text $open+1 $at-1] $at]
        }
        incr at
    }
    error "unclosed group after [string range $text $start [expr {$start + 40}]]"
}

proc numbers {text} {
    return [split [string map {" " "" "\\" "" "\n" ""} $text] ,]
}

# {min {slews delays} max {slews delays}} of the rising clock, or empty where the view has no such arcs
proc clock_tree_path {file cell pin} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set templates {}
    foreach {header name} [regexp -all -inline -indices {lu_table_template\s*\(\s*"?(\w+)"?\s*\)} $text] {
        set body [lindex [group_body $text [lindex $header 1]] 0]
        if {[regexp {index_1\s*\(\s*"([^"]+)"} $body -> index]} {
            dict set templates [string range $text {*}$name] [numbers $index]
        }
    }
    if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text header]} {
        error "$file has no cell $cell"
    }
    if {![regexp -indices -start [lindex $header 1] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text header]} {
        error "$file has no pin $pin on $cell"
    }
    set pin_text [lindex [group_body $text [lindex $header 1]] 0]
    set tables {}
    foreach header [regexp -all -inline -indices {timing\s*\(\s*\)} $pin_text] {
        set timing [lindex [group_body $pin_text [lindex $header 1]] 0]
        if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $timing -> side]} {
            continue
        }
        if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $timing -> template values]
            || ![dict exists $templates $template]} {
            error "$file: no rising table for the $side clock tree path of $cell/$pin"
        }
        set index [dict get $templates $template]
        set values [numbers $values]
        if {[llength $index] != [llength $values] || [llength $index] < 2} {
            error "$file: [llength $values] delays against [llength $index] slews on $cell/$pin"
        }
        dict set tables $side [list $index $values]
    }
    if {[dict size $tables] == 1} {
        error "$file has one side only of the clock tree path of $cell/$pin"
    }
    return $tables
}

# Linear in the slew, continued past either end of the table
proc lookup {table slew} {
    lassign $table index values
    set step 0
    while {$step < [llength $index] - 2 && $slew > [lindex $index [expr {$step + 1}]]} {
        incr step
    }
    lassign [lrange $index $step [expr {$step + 1}]] x0 x1
    lassign [lrange $values $step [expr {$step + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

if {[catch {
    if {$stage ni {cts route final}} {
        error "$stage comes before the clock tree"
    }
    foreach lef $::env(CLOCK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CLOCK_LIBS) {
        read_liberty $lib
    }
    read_def $::env(CLOCK_DEF)
    set block [ord::get_db_block]

    set ::clock_tree_built 1
    set ::sdc_mode $::env(CLOCK_MODE)
    source $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]

    # Parasitics
    # Timing sees the extraction only once it is read back as SPEF, and no wires at all before that.
    source $::env(CLOCK_SETRC)
    if {$stage in {route final}} {
        source $::env(CLOCK_EXTRACTION_SETUP)
        extract_parasitics -ext_model_file $::env(CLOCK_RCX)
        write_spef $::env(CLOCK_SPEF)
        read_spef $::env(CLOCK_SPEF)
    } else {
        estimate_parasitics -placement
    }

    # The path iterators read arrivals as they stand, so the search runs in full first.
    sta::find_timing_cmd 1

    # Macros and flops
    set partitions {}
    set srams {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set macros [$inst getName] 1
        }
        if {[$master getName] eq $partition_master} {
            lappend partitions [$inst getName]
        } elseif {[$master getName] eq $sram_master} {
            lappend srams [$inst getName]
        }
    }
    set ::source_arrival [late_arrival [sta::get_port_pin [get_ports $clock_name]]]
    set ::flops {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        if {![dict exists $macros [get_full_name [$pin instance]]]} {
            dict set ::flops [get_full_name $pin] $pin
        }
    }
    if {[dict size $::flops] == 0} {
        error "no flop on $clock_name"
    }

    # Rows of group, pin and insertion, and the sinks besides the flops that the insertion limit covers
    set rows {}
    set sinks {}
    set notes {}
    if {$level ne $top} {
        if {[llength $partitions] + [llength $srams] > 0} {
            error "$level is not the top but holds [llength $partitions] partitions and [llength $srams] SRAMs"
        }
        set beside [lsort -unique -dictionary [concat [flops_from [all_inputs -no_clocks]] [flops_into [all_outputs]]]]
        if {[llength $beside] == 0} {
            error "no flop next to a port"
        }
        foreach name $beside {
            lappend rows [list ports $name [insertion [dict get $::flops $name]]]
        }
    } else {
        if {[llength $partitions] == 0 || [llength $srams] == 0} {
            error "the top holds [llength $partitions] partitions and [llength $srams] SRAMs"
        }
        set tree [clock_tree_path $::env(CLOCK_PARTITION_LIB) $partition_master $partition_clock]
        foreach partition [lsort -dictionary $partitions] {
            set clock_pin [get_pins $partition/$partition_clock]
            set inputs {}
            set outputs {}
            foreach pin [get_pins $partition/*] {
                if {[get_full_name $pin] eq "$partition/$partition_clock"} {
                    continue
                }
                switch [get_property $pin direction] {
                    input { lappend inputs $pin }
                    output { lappend outputs $pin }
                }
            }
            set beside [lsort -unique -dictionary [concat [flops_from $outputs] [flops_into $inputs]]]
            if {[llength $beside] == 0} {
                error "no top flop exchanges data with $partition"
            }
            foreach name $beside {
                lappend rows [list $partition $name [insertion [dict get $::flops $name]]]
            }

            # The partition's own flops, through its view's clock tree path at the pin's slew
            set arrival [insertion $clock_pin]
            if {[dict size $tree] == 0} {
                lappend rows [list $partition "$partition/$partition_clock (pin, no clock tree path in the view)" $arrival]
                lappend sinks [list $partition/$partition_clock $arrival]
                continue
            }
            set slew [get_property $clock_pin slew_max_rise]
            set table_end [lindex [dict get $tree max] 0 end]
            if {$slew > $table_end} {
                lappend notes [format "%s/%s: slew %.3f ns, past the %s ns end of the clock tree path table" \
                    $partition $partition_clock $slew $table_end]
            }
            foreach side {min max} label {earliest latest} {
                set time [expr {$arrival + [lookup [dict get $tree $side] $slew]}]
                lappend rows [list $partition "$partition/$partition_clock + $side clock tree path ($label flop)" $time]
            }
            lappend sinks [list "$partition/$partition_clock + max clock tree path" $time]
        }
        # A port that the design leaves unused has its clock pin tied off (clk1 here), not clocked.
        foreach sram [lsort -dictionary $srams] {
            set connected 0
            foreach name {clk0 clk1} {
                set pin [get_pins -quiet $sram/$name]
                if {$pin eq "" || ![sta::is_clock $pin]} {
                    continue
                }
                set time [insertion $pin]
                lappend rows [list sram $sram/$name $time]
                lappend sinks [list $sram/$name $time]
                incr connected
            }
            if {!$connected} {
                error "the clock reaches no clock pin of $sram"
            }
        }
    }
    dict for {name pin} $::flops {
        lappend sinks [list $name [insertion $pin]]
    }
    set sinks [lsort -real -index 1 $sinks]

    set output [open $::env(CLOCK_OUT) w]
    puts $output [join [list block [$block getName] $stage $::env(CLOCK_CORNER) $clock_name] \t]
    lassign [lindex $sinks 0] earliest_pin earliest
    lassign [lindex $sinks end] latest_pin latest
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
    puts $output [join [list sinks [llength $sinks] $earliest_pin [format %.4f $earliest] \
        $latest_pin [format %.4f $latest] [format %.4f $mean]] \t]
    foreach row $rows {
        lassign $row group name time
        puts $output [join [list row $group $name [format %.4f $time]] \t]
    }
    foreach note $notes {
        puts $output [join [list note $note] \t]
    }
    close $output
    puts "[llength $rows] rows and [llength $sinks] sinks of $clock_name at $::env(CLOCK_CORNER) in $::env(CLOCK_OUT)"
} message]} {
    puts "clock_arrivals: cannot complete: $message"
    exit 2
}
exit 0
