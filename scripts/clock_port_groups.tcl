# Port group that each register beside a port faces, for the clock report
set level $::env(CLOCK_LEVEL)
set clock_name $::env(CLOCK_NAME)
set partition_master $::env(CLOCK_PARTITION)
set partition_clock $::env(CLOCK_PARTITION_PIN)

proc port_stem {name} {
    regsub {\[\d+\]$} $name {} name
    return $name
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

# Flops that take data from the pins, and flops whose data reaches them
# As in the clock report, arcs held off by case analysis and reset pins' recovery checks add none.
proc capturing_flops {pins} {
    return [checking_flops [get_fanout -from $pins -endpoints_only -flat -trace_arcs timing]]
}

proc launching_flops {pins} {
    set found {}
    foreach pin [get_fanin -to $pins -startpoints_only -flat -trace_arcs timing] {
        if {[dict exists $::flops [get_full_name $pin]]} {
            lappend found [get_full_name $pin]
        }
    }
    return $found
}

if {[catch {
    foreach lef $::env(CLOCK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CLOCK_LIBS) {
        read_liberty $lib
    }
    read_def $::env(CLOCK_DEF)
    set block [ord::get_db_block]

    set ::sdc_mode $::env(CLOCK_MODE)
    source $::env(CLOCK_SDC)

    # Case analysis takes effect once the timing has run.
    sta::find_timing_cmd 1

    set macros {}
    set partitions {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set macros [$inst getName] 1
        }
        if {[$master getName] eq $partition_master} {
            lappend partitions [$inst getName]
        }
    }
    set ::flops {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        if {![dict exists $macros [get_full_name [$pin instance]]]} {
            dict set ::flops [get_full_name $pin] $pin
        }
    }
    if {[dict size $::flops] == 0} {
        error "no flop on $clock_name"
    }

    # Port groups of each owner: the partitions at the top, the ports elsewhere
    # The top's flops sit across a partition pin, so their direction is the pin's turned around.
    set groups {}
    if {$level eq $::env(CLOCK_TOP)} {
        foreach partition [lsort -dictionary $partitions] {
            foreach pin [get_pins $partition/*] {
                set name [port_stem [string range [get_full_name $pin] [string length $partition/] end]]
                if {$name eq $partition_clock} {
                    continue
                }
                set side [expr {[get_property $pin direction] eq "input" ? "launching" : "capturing"}]
                dict lappend groups [list $partition $name $side] $pin
            }
        }
    } else {
        foreach port [all_inputs -no_clocks] {
            dict lappend groups [list ports [port_stem [get_full_name $port]] capturing] $port
        }
        foreach port [all_outputs] {
            dict lappend groups [list ports [port_stem [get_full_name $port]] launching] $port
        }
    }
    if {[dict size $groups] == 0} {
        error "no port groups in $level"
    }

    set output [open $::env(CLOCK_OUT) w]
    set count 0
    foreach key [lsort [dict keys $groups]] {
        lassign $key owner name side
        set registers [lsort -unique -dictionary [${side}_flops [dict get $groups $key]]]
        if {[llength $registers] == 0} {
            puts $output [join [list $owner $name -] \t]
        }
        foreach register $registers {
            puts $output [join [list $owner $name $register] \t]
            incr count
        }
    }
    close $output
    puts "$count register(s) in [dict size $groups] port groups in $::env(CLOCK_OUT)"
} message]} {
    puts "clock_port_groups: cannot complete: $message"
    exit 2
}
exit 0
