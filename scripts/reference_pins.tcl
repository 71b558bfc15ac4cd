# Reference pins of a level's port budgets, resolved on its final database
set corners $::env(REFERENCE_CORNERS)

proc stop {message} {
    puts "reference_pins: $message"
    exit 1
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# {clock pin} of every -reference_pin in an SDC as write_sdc gives it
proc reference_pins {file} {
    set found {}
    foreach {-> clock pin} [regexp -all -inline -line -- \
                               {-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
                               [read_text $file]] {
        if {[dict exists $found $clock] && [dict get $found $clock] ne $pin} {
            stop "$file gives $clock two reference pins, [dict get $found $clock] and $pin"
        }
        dict set found $clock $pin
    }
    return $found
}

# Midway between the early and the late rising edge of a clock at a pin, in ns
proc arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        stop "no rising edge of $clock at $pin at $corner"
    }
    return [expr {($early + $late) / 2}]
}

proc ps {ns} {
    return [format %+.3f [expr {$ns * 1000}]]
}

if {[catch {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(REFERENCE_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(REFERENCE_ODB)

    # Constraints on the built tree
    # As in sign-off, the parasitics are read before the constraints, whose at_mean_arrival times
    # the tree, and again after them, so that their loads are timed too.
    foreach corner $corners {
        read_spef -corner $corner $::env(REFERENCE_SPEF_$corner)
    }
    set ::clock_tree_built 1
    source $::env(REFERENCE_SDC)
    foreach corner $corners {
        read_spef -corner $corner $::env(REFERENCE_SPEF_$corner)
    }

    set out $::env(REFERENCE_OUT)
    write_sdc -digits 6 [file rootname $out].effective.sdc
    set chosen [reference_pins [file rootname $out].effective.sdc]
    if {![dict size $chosen]} {
        stop "the constraints name no reference pin"
    }
    set level $::env(REFERENCE_LEVEL)
    set mode $::env(REFERENCE_MODE)

    # One corner: its pick, and sign-off's where its constraints are at hand
    if {[llength $corners] == 1} {
        set signoff {}
        if {[info exists ::env(REFERENCE_SIGNOFF_SDC)] && [file isfile $::env(REFERENCE_SIGNOFF_SDC)]} {
            set signoff [reference_pins $::env(REFERENCE_SIGNOFF_SDC)]
        }
        set output [open $out w]
        dict for {clock pin} $chosen {
            set mean [mean_clock_arrival $clock $corners]
            set offset [ps [expr {[arrival $clock $pin $corners] - $mean}]]
            puts $output [join [list pick $clock $pin $offset] \t]
            set line "$level $mode $corners $clock: $pin, $offset ps from the mean"
            if {[dict exists $signoff $clock]} {
                set theirs [dict get $signoff $clock]
                if {[get_pins -quiet $theirs] eq ""} {
                    set their_offset -
                } else {
                    set their_offset [ps [expr {[arrival $clock $theirs $corners] - $mean}]]
                }
                puts $output [join [list signoff $clock $theirs $their_offset] \t]
                if {$theirs eq $pin} {
                    append line ", as in sign-off"
                } else {
                    append line "; sign-off chose $theirs, $their_offset ps from it here"
                }
            }
            puts "reference_pins: $line"
        }
        close $output
        exit 0
    }

    # All corners: the pin for every corner, against each corner's own pick
    # A pin that lies further than the limit from a corner's own pick would move that corner's
    # port slacks by as much, so each corner then gets an SDC of its own.
    set limit_ps $::env(REFERENCE_LIMIT_PS)
    set rows {}
    set furthest 0.0
    dict for {clock pin} $chosen {
        foreach corner $corners {
            set own ""
            foreach line [split [read_text $::env(REFERENCE_PICKS_$corner)] \n] {
                lassign [split $line \t] kind name found
                if {$kind eq "pick" && $name eq $clock} {
                    set own $found
                }
            }
            if {$own eq ""} {
                stop "$::env(REFERENCE_PICKS_$corner) has no pick for $clock"
            }
            set mean [mean_clock_arrival $clock $corner]
            set at [arrival $clock $pin $corner]
            set own_at [arrival $clock $own $corner]
            set from_own [ps [expr {$at - $own_at}]]
            set furthest [expr {max($furthest, abs($from_own))}]
            lappend rows [list corner $clock $corner $own [ps [expr {$own_at - $mean}]] [ps [expr {$at - $mean}]] $from_own]
        }
    }
    set split [expr {$furthest > $limit_ps}]

    set output [open $out w]
    puts $output [join [list layout $level $::env(REFERENCE_DATABASE) $::env(REFERENCE_COMMIT)] \t]
    puts $output [join [list corners $corners] \t]
    puts $output [join [list sdc [expr {$split ? "corner" : "one"}] $limit_ps [format %.3f $furthest]] \t]
    dict for {clock pin} $chosen {
        puts $output [join [list pin $clock $pin] \t]
    }
    foreach row $rows {
        puts $output [join $row \t]
    }
    close $output

    foreach row $rows {
        lassign $row -> clock corner own own_from_mean from_mean from_own
        puts "reference_pins: $level $mode $clock at $corner: [dict get $chosen $clock] is $from_mean ps\
            from the mean and $from_own ps from the corner's own pick $own"
    }
    puts [format "reference_pins: %s %s: %s, at most %.3f ps from a corner's own pick" $level $mode \
        [expr {$split ? "an SDC for each corner" : "one SDC for all corners"}] $furthest]
} message]} {
    stop $message
}
exit 0
