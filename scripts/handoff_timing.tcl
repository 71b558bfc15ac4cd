# Timing of the hand-off views alone, against the sign-off figures
# In sta it times one level in one mode at one corner; in tclsh (HANDOFF_TIMING_SUMMARY set) it
# compares the runs with sign-off and writes the table.

proc stop {message} {
    puts "handoff_timing: $message"
    exit 1
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Summary
# Each run is {level mode corner signoff_corner figures report}. A figure passes when it is within
# the tolerance of sign-off's, and fails when either side is missing or not a number.
if {[info exists ::env(HANDOFF_TIMING_SUMMARY)]} {
    package require json
    set tolerance_ps $::env(HANDOFF_TIMING_TOLERANCE_PS)
    set failed 0
    set lines {}
    set rows {}
    set reports {}
    foreach run $::env(HANDOFF_TIMING_SUMMARY) {
        lassign $run level mode corner signoff_corner figures report
        if {![dict exists $reports $report]} {
            set signoff {}
            if {![file isfile $report]} {
                lappend lines "$report is missing"
            } elseif {[catch {set signoff [dict get [json::json2dict [read_text $report]] figures]}]} {
                lappend lines "$report has no figures that can be read"
            }
            dict set reports $report $signoff
        }
        set ours {}
        if {[file isfile $figures]} {
            foreach line [split [read_text $figures] \n] {
                if {[llength $line] == 2} {
                    dict set ours {*}$line
                }
            }
        }
        foreach check {setup hold} {
            set key ${check}_slack_${mode}_${signoff_corner}_ns
            set theirs [expr {[dict exists $reports $report $key] ? [dict get $reports $report $key] : ""}]
            set mine [expr {[dict exists $ours $check] ? [dict get $ours $check] : ""}]
            set difference ""
            if {[string is double -strict $mine]} {
                set shown [format %.3f $mine]
            } else {
                set shown ""
            }
            if {![string is double -strict $mine]} {
                lappend lines "$level $mode $corner $check: no figure in $figures"
                set failed 1
            } elseif {![string is double -strict $theirs]} {
                lappend lines "$level $mode $corner $check: sign-off's $key cannot be read from $report"
                set failed 1
            } else {
                set difference [expr {($mine - $theirs) * 1000}]
                if {abs($difference) > $tolerance_ps} {
                    lappend lines [format "%s %s %s %s: %.3f ns against sign-off's %.3f ns, %+.1f ps apart" \
                        $level $mode $corner $check $mine $theirs $difference]
                    set failed 1
                }
                set theirs [format %.3f $theirs]
                set difference [format %+.1f $difference]
            }
            lappend rows [list $level $mode "$corner ($signoff_corner)" $check $shown $theirs $difference]
        }
    }

    set columns {level mode corner check "hand-off (ns)" "sign-off (ns)" "difference (ps)"}
    set table {}
    lappend table "Hand-off timing" "===============" ""
    lappend table "Worst setup and hold slack of each level, mode and corner, timed from the hand-off views\
        alone, beside the sign-off figures. A figure passes within $tolerance_ps ps of sign-off's." ""
    lappend table ".. list-table::" "   :header-rows: 1" ""
    foreach row [concat [list $columns] $rows] {
        lappend table "   * - [lindex $row 0]"
        foreach cell [lrange $row 1 end] {
            if {$cell eq ""} {
                set cell none
            }
            lappend table "     - $cell"
        }
    }
    set output [open $::env(HANDOFF_TIMING_TABLE) w]
    puts $output [join $table \n]
    close $output

    puts [format "%-20s %-6s %-22s %-6s %10s %10s %10s" {*}$columns]
    foreach row $rows {
        puts [format "%-20s %-6s %-22s %-6s %10s %10s %10s" {*}$row]
    }
    puts ""
    foreach line $lines {
        puts "handoff_timing: $line"
    }
    puts "handoff_timing: [expr {$failed ? "FAIL" : "pass"}], table in $::env(HANDOFF_TIMING_TABLE)"
    exit $failed
}

# One run
# The run file of make sets handoff_dir, level, mode, corner, libraries, spef and out. An input from
# outside the hand-off folder and the PDK is noted (sign-off's own SPEF, say), and constraints that
# read another file stop the run.
set folder $handoff_dir/$level
set netlist $folder/$level.v
set sdc $folder/$level.$mode.$corner.sdc
if {![file isfile $sdc]} {
    set sdc $folder/$level.$mode.sdc
}
file delete $out
foreach file [concat $libraries $netlist $spef $sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "$file is missing or empty"
    }
    set path [file normalize $file]
    if {[string first [file normalize $handoff_dir]/ $path] != 0
        && [string first [file normalize $::env(PDK_ROOT)]/ $path] != 0} {
        puts "handoff_timing: note: $file is neither in the hand-off folder nor in the PDK"
    }
}
foreach line [split [read_text $sdc] \n] {
    if {[regexp {^\s*(source|read_sdc|include)\s} $line]
        || [regexp {(^|[\s\{\["])/[A-Za-z]} [regsub {#.*} $line {}]]} {
        stop "[file tail $sdc] reads a file: $line"
    }
}

foreach lib $libraries {
    read_liberty $lib
}
read_verilog $netlist
link_design $level

source $sdc
read_spef $spef

# Analysis as in sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set setup [format %.6f [worst_slack -max]]
set hold [format %.6f [worst_slack -min]]
puts "handoff_timing: $level $mode $corner with [file tail $sdc] and [file tail $spef]: setup $setup ns, hold $hold ns"
set output [open $out w]
puts $output "setup $setup"
puts $output "hold $hold"
close $output
