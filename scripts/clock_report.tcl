# Clock insertion and skew at ss and ff against the clock tree targets, from clock_arrivals.tcl's files
set corners [list ss $::env(CLOCK_SLOW) ff $::env(CLOCK_FAST)]
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set partition_limit $::env(CLOCK_PARTITION_SKEW_LIMIT)
set block_limit $::env(CLOCK_BLOCK_SKEW_LIMIT)

proc read_corner {file} {
    if {![file exists $file] || [file size $file] == 0} {
        error "no arrivals in $file"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set result [dict create rows {} notes {}]
    foreach line $lines {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            block { dict set result block [lrange $fields 1 end] }
            sinks {
                if {[llength $fields] != 7 || ![string is integer -strict [lindex $fields 1]]
                    || ![string is double -strict [lindex $fields 5]] || ![string is double -strict [lindex $fields 6]]} {
                    error "$file: unreadable sinks line"
                }
                dict set result sinks [lrange $fields 1 end]
            }
            row {
                lassign $fields -> group pin time
                if {[llength $fields] != 4 || ![string is double -strict $time]} {
                    error "$file: unreadable row '$line'"
                }
                dict set result rows $group $pin $time
            }
            note { dict lappend result notes [lindex $fields 1] }
            default { error "$file: unreadable line '$line'" }
        }
    }
    foreach part {block sinks} {
        if {![dict exists $result $part]} {
            error "$file has no $part line"
        }
    }
    if {[dict size [dict get $result rows]] == 0} {
        error "$file has no rows"
    }
    return $result
}

# {{owner pin} {port ...}} of the registers, and {owner {port ...}} of the ports that no register faces
proc read_ports {file} {
    if {![file exists $file] || [file size $file] == 0} {
        error "no port groups in $file"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set faced [dict create]
    set unfaced [dict create]
    foreach line $lines {
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            error "$file: unreadable line '$line'"
        }
        lassign $fields owner port pin
        if {$pin eq "-"} {
            dict lappend unfaced $owner $port
        } else {
            dict lappend faced [list $owner $pin] $port
        }
    }
    return [list $faced $unfaced]
}

# Port column of a row: the groups that the register faces, the clock pin for a partition's own
# flops, and - for an SRAM
proc row_port {faced group pin} {
    if {[dict exists $faced [list $group $pin]]} {
        return [join [lsort -unique [dict get $faced [list $group $pin]]] ,]
    }
    if {$group eq "sram"} {
        return -
    }
    if {[string first $group/ $pin] == 0} {
        return [lindex [split [string range $pin [string length $group/] end]] 0]
    }
    error "$pin in $group faces no port group"
}

proc spread {times} {
    set times [lsort -real $times]
    set total [tcl::mathop::+ {*}$times]
    return [list [lindex $times 0] [lindex $times end] [expr {$total / [llength $times]}] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
}

if {[catch {
    dict for {corner file} $corners {
        set data($corner) [read_corner $file]
    }
    lassign [dict get $data(ss) block] block stage
    lassign [read_ports $::env(CLOCK_PORTS)] faced unfaced
    set ss_rows [dict get $data(ss) rows]
    set ff_rows [dict get $data(ff) rows]

    # Groups in the order of the rows
    # A top flop that faces several partitions stands in each of their groups.
    set groups {}
    set count 0
    dict for {group pins} $ss_rows {
        if {![dict exists $ff_rows $group]
            || [lsort [dict keys $pins]] ne [lsort [dict keys [dict get $ff_rows $group]]]} {
            error "the corners list different pins in $group"
        }
        dict set groups $group [dict keys $pins]
        incr count [dict size $pins]
    }
    if {[dict size $ff_rows] != [dict size $groups]} {
        error "the corners list different groups"
    }

    set table [open $::env(CLOCK_TABLE) w]
    puts $table "Clock insertion of $block at $stage, from $::env(CLOCK_SOURCE)"
    puts $table "Latest rising edge of clk at each pin from the clk pin, with the constraints' derates, in ns."
    puts $table "A partition's own flops are its clk pin plus the clock tree path of its timing view."
    puts $table "Port is the port group that the register faces in $::env(CLOCK_MODE) mode."
    dict for {owner ports} $unfaced {
        puts $table "no register faces $owner: [join [lsort $ports] {, }]"
    }
    puts $table ""
    puts $table [format "%-20s %-24s %-100s %8s %8s" group port pin ss ff]
    dict for {group pins} $groups {
        foreach pin $pins {
            puts $table [format "%-20s %-24s %-100s %8.3f %8.3f" $group [row_port $faced $group $pin] $pin \
                [dict get $ss_rows $group $pin] [dict get $ff_rows $group $pin]]
        }
    }

    # Summary
    set summary {}
    lappend summary [format "%-20s %5s %-6s %8s %8s %8s %8s" group pins corner min max mean skew]
    set worst_partition {ss {0 -} ff {0 -}}
    foreach corner {ss ff} {
        set all($corner) {}
    }
    dict for {group pins} $groups {
        foreach corner {ss ff} {
            set times {}
            foreach pin $pins {
                set time [dict get $data($corner) rows $group $pin]
                lappend times $time
                dict set all($corner) $pin $time
            }
            lassign [spread $times] low high mean skew
            lappend summary [format "%-20s %5d %-6s %8.3f %8.3f %8.3f %8.3f" $group [llength $pins] $corner $low $high $mean $skew]
            if {$group ne "sram" && $skew > [lindex [dict get $worst_partition $corner] 0]} {
                dict set worst_partition $corner [list $skew $group]
            }
        }
    }
    foreach corner {ss ff} {
        lassign [spread [dict values $all($corner)]] low high mean skew
        lappend summary [format "%-20s %5d %-6s %8.3f %8.3f %8.3f %8.3f" "all tabled" [dict size $all($corner)] $corner $low $high $mean $skew]
    }

    # Every clock pin
    # The arrivals file takes a partition's flops at its view's latest path, so each partition's
    # earliest flop is added here from its row.
    foreach corner {ss ff} {
        lassign [dict get $data($corner) sinks] pin_count low_pin low high_pin high mean
        set total [expr {$mean * $pin_count}]
        dict for {group pins} [dict get $data($corner) rows] {
            dict for {pin time} $pins {
                if {![string match "* + min clock tree path *" $pin]} {
                    continue
                }
                incr pin_count
                set total [expr {$total + $time}]
                if {$time < $low} {
                    lassign [list $pin $time] low_pin low
                }
                if {$time > $high} {
                    lassign [list $pin $time] high_pin high
                }
            }
        }
        lappend summary [format "%-20s %5d %-6s %8.3f %8.3f %8.3f %8.3f  earliest %s latest %s" "every clock pin" \
            $pin_count $corner $low $high [expr {$total / $pin_count}] [expr {$high - $low}] $low_pin $high_pin]
        set latest($corner) $high
        set block_skew($corner) [expr {$high - $low}]
    }

    # Targets
    set results {}
    set misses 0
    set pass [expr {$latest(ss) <= $insertion_limit && $latest(ff) <= $insertion_limit}]
    lappend results [format "%-38s ss %6.3f  ff %6.3f  limit %5.2f  %s" "insertion, latest sink" \
        $latest(ss) $latest(ff) $insertion_limit [expr {$pass ? "pass" : "FAIL"}]]
    incr misses [expr {!$pass}]
    lassign [dict get $worst_partition ss] ss_skew ss_group
    lassign [dict get $worst_partition ff] ff_skew ff_group
    set pass [expr {$ss_skew <= $partition_limit && $ff_skew <= $partition_limit}]
    lappend results [format "%-38s ss %6.3f  ff %6.3f  limit %5.2f  %s  (%s at ss, %s at ff)" \
        "skew within a partition, worst group" $ss_skew $ff_skew $partition_limit [expr {$pass ? "pass" : "FAIL"}] \
        $ss_group $ff_group]
    incr misses [expr {!$pass}]
    set pass [expr {$block_skew(ss) <= $block_limit && $block_skew(ff) <= $block_limit}]
    lappend results [format "%-38s ss %6.3f  ff %6.3f  limit %5.2f  %s" "skew across the block, every clock pin" \
        $block_skew(ss) $block_skew(ff) $block_limit [expr {$pass ? "pass" : "FAIL"}]]
    incr misses [expr {!$pass}]

    set notes {}
    foreach corner {ss ff} {
        foreach note [dict get $data($corner) notes] {
            lappend notes "note at $corner: $note"
        }
    }

    puts $table ""
    puts $table [join $summary \n]
    puts $table ""
    puts $table [join $results \n]
    if {[llength $notes] > 0} {
        puts $table ""
        puts $table [join $notes \n]
    }
    close $table

    puts "clock report of $block at $stage: $count rows in [dict size $groups] groups"
    puts [join $summary \n]
    puts [join $results \n]
    if {[llength $notes] > 0} {
        puts [join $notes \n]
    }
    puts "table: $::env(CLOCK_TABLE)"
} message]} {
    puts "clock_report: cannot complete: $message"
    exit 2
}
exit [expr {$misses > 0}]
