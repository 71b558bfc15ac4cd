# Flat timing of the top with its partitions' netlists and parasitics
# In sta it times one corner in one mode; in tclsh (FLAT_SUMMARY set) it tabulates the runs.

proc stop {message} {
    puts "flat_timing: $message"
    exit 1
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Partitions may have no path between them; every other group must have paths.
set optional_groups {partition_to_partition}

# Summary
# Each run wrote a line for each group and kind: group, kind, worst slack ("-" for no path) and
# failing endpoints. A negative slack fails unless the pending list names flat_KIND_CORNER_MODE,
# or that key followed by _GROUP.
if {[info exists ::env(FLAT_SUMMARY)]} {
    set pending {}
    if {[file isfile $::env(FLAT_PENDING)]} {
        foreach line [split [read_text $::env(FLAT_PENDING)] \n] {
            if {[regexp {^([^\s:]+)\s} $line -> key]} {
                lappend pending $key
            }
        }
    }

    set failed 0
    set lines {}
    set rows [dict create]
    set runs {}
    foreach run $::env(FLAT_SUMMARY) {
        lassign [split [file tail $run] _] corner mode
        lappend runs "$corner $mode"
        if {![file isfile $run.figures]} {
            lappend lines "$corner $mode: no figures in $run.figures"
            set failed 1
            continue
        }
        foreach line [split [string trim [read_text $run.figures]] \n] {
            lassign $line group kind worst failing
            dict set rows $kind $group "$corner $mode" [expr {$worst eq "-" ? "no paths" : "$worst ($failing)"}]
            set key flat_${kind}_${corner}_$mode
            if {$worst eq "-" && $group ni $optional_groups} {
                lappend lines "$corner $mode $kind $group: no paths"
                set failed 1
            } elseif {$worst ne "-" && $worst < 0} {
                if {$key in $pending || "${key}_$group" in $pending} {
                    lappend lines "$corner $mode $kind $group: $worst ns, listed in pending"
                } else {
                    lappend lines "$corner $mode $kind $group: $worst ns, $failing failing endpoint(s), not in pending ($key)"
                    set failed 1
                }
            }
        }
        if {[file isfile $run.log]} {
            set absent [regexp -all -line {^Warning 16\d\d: .* not found\.$} [read_text $run.log]]
            if {$absent} {
                lappend lines "$corner $mode: $absent SPEF object(s) not in the netlists, listed in $run.log"
                set failed 1
            }
        }
    }

    dict for {kind groups} $rows {
        puts "\n$kind slack in ns (failing endpoints)"
        puts [format "%-24s[string repeat { %16s} [llength $runs]]" group {*}$runs]
        dict for {group cells} $groups {
            puts [format "%-24s[string repeat { %16s} [llength $runs]]" $group \
                {*}[lmap run $runs {expr {[dict exists $cells $run] ? [dict get $cells $run] : ""}}]]
        }
    }
    puts ""
    foreach line $lines {
        puts $line
    }
    puts "flat_timing: [expr {$failed ? "FAIL" : "pass"}]"
    exit $failed
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partitions $::env(FLAT_PARTITIONS)
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)

# Inputs
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) \
                  $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) \
                  $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "$file is missing or empty"
    }
}

# A SPEF older than its netlist comes from an earlier layout.
foreach {netlist spef} [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                            $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF)] {
    if {[file mtime $spef] < [file mtime $netlist]} {
        stop "$spef is older than $netlist"
    }
}

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# Links
# Fill and tap cells have no timing view and no signal pin. Any other cell without a view is unlinked.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $cell]] > 0} {
        lappend unlinked [get_full_name $cell]
    }
}
foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {$cell eq "" || ![get_property $cell is_hierarchical] || [llength [get_cells -quiet $partition/*]] == 0} {
        lappend unlinked $partition
    }
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] unlinked instance(s): [lrange $unlinked 0 9]"
}

# Parasitics
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Boundary nets
# read_spef keeps a net's parasitics on the side of the hierarchy that it was read for, so a net that
# crosses a partition's edge is annotated on neither side: the driver and its loads do not lie in one
# network. Each such net is written again as one network, the top's part joined to the partition's
# at the partition pin, and read last. Coupling capacitors go to ground, as read_spef takes them.
proc spef_names {text} {
    set start [string first "\n*NAME_MAP" $text]
    set end [string first "\n*D_NET " $text]
    set names [dict create]
    if {$start < 0} {
        return $names
    }
    foreach line [split [string range $text $start+10 $end] \n] {
        if {[scan $line {%s %s} id name] == 2 && [string index $id 0] eq "*" && [string is digit [string range $id 1 end]]} {
            dict set names $id $name
        }
    }
    return $names
}

proc spef_units {text} {
    return [regexp -all -inline -line {^\*[CRT]_UNIT.*$} $text]
}

# Nets that contain a pattern, as {offset text}
proc spef_nets_with {text pattern} {
    set nets {}
    set offset 0
    while {[set offset [string first $pattern $text $offset]] >= 0} {
        set start [string last "\n*D_NET " $text $offset]
        set end [string first "\n*END" $text $offset]
        lappend nets $start [string range $text $start+1 $end+4]
        set offset $end
    }
    return $nets
}

proc spef_rename {names prefix token} {
    if {[regexp {^(\*\d+)(:.*)?$} $token -> id rest]} {
        return $prefix[dict get $names $id]$rest
    }
    return $prefix$token
}

# A net's total capacitance, connections, capacitors and resistors with full names
# For a partition's net, port names its port, whose node becomes pin, the partition pin at the top.
proc spef_net {net names prefix {port ""} {pin ""}} {
    set lines [split $net \n]
    lassign [regexp -all -inline {\S+} [lindex $lines 0]] - id total
    set section ""
    set connections {}
    set own {}
    set capacitors {}
    set resistors {}
    foreach line [lrange $lines 1 end] {
        set fields [regexp -all -inline {\S+} $line]
        set first [lindex $fields 0]
        if {$first in {*CONN *CAP *RES *INDUC *END}} {
            set section $first
            continue
        }
        if {$first eq ""} {
            continue
        }
        switch -- $section {
            *CONN {
                if {$first eq "*P" && $port ne ""} {
                    continue
                }
                set node [spef_rename $names $prefix [lindex $fields 1]]
                dict set own [lindex $fields 1] 1
                lappend connections [lreplace $fields 1 1 $node]
            }
            *CAP {
                set nodes [lrange $fields 1 end-1]
                set node [lindex $nodes 0]
                if {[llength $nodes] == 2 && ![spef_own $own $id $port $node]} {
                    set node [lindex $nodes 1]
                }
                lappend capacitors [spef_node $names $prefix $port $pin $node] [lindex $fields end]
            }
            *RES {
                lappend resistors [spef_node $names $prefix $port $pin [lindex $fields 1]] \
                    [spef_node $names $prefix $port $pin [lindex $fields 2]] [lindex $fields 3]
            }
        }
    }
    return [list $total $connections $capacitors $resistors]
}

proc spef_own {own id port node} {
    return [expr {[dict exists $own $node] || [string match $id:* $node] || ($port ne "" && $node eq $port)}]
}

proc spef_node {names prefix port pin node} {
    if {$port ne "" && $node eq $port} {
        return $pin
    }
    return [spef_rename $names $prefix $node]
}

set top_text [read_text $::env(FLAT_TOP_SPEF)]
set partition_text [read_text $::env(FLAT_PARTITION_SPEF)]
if {[spef_units $top_text] ne [spef_units $partition_text]} {
    stop "$::env(FLAT_TOP_SPEF) and $::env(FLAT_PARTITION_SPEF) have different units"
}
set top_names [spef_names $top_text]
set partition_names [spef_names $partition_text]

set port_nets [dict create]
foreach {offset net} [spef_nets_with $partition_text "\n*P "] {
    foreach line [split $net \n] {
        if {[regexp {^\*P\s+(\S+)} $line -> port]} {
            dict set port_nets [spef_rename $partition_names "" $port] $net
        }
    }
}

set partition_ids [dict create]
dict for {id name} $top_names {
    if {$name in $partitions} {
        dict set partition_ids $id $name
    }
}
set boundary [dict create]
dict for {id name} $partition_ids {
    foreach {offset net} [spef_nets_with $top_text "\n*I $id:"] {
        dict set boundary $offset $net
    }
}

set channel [open $out.boundary.spef w]
set header_end [string first "\n*D_NET " $top_text]
foreach section {"\n*NAME_MAP" "\n*PORTS"} {
    set start [string first $section $top_text]
    if {$start >= 0 && $start < $header_end} {
        set header_end $start
    }
}
puts $channel [string range $top_text 0 $header_end]
set stitched 0
dict for {offset net} $boundary {
    lassign [spef_net $net $top_names ""] total connections capacitors resistors
    set joints {}
    foreach connection $connections {
        if {[regexp {^([^:]+):(.+)$} [lindex $connection 1] -> instance port] && $instance in $partitions} {
            lappend joints $instance $port
        }
    }
    set kept {}
    foreach connection $connections {
        if {[lindex $connection 1] ni [lmap {instance port} $joints {string cat $instance : $port}]} {
            lappend kept $connection
        }
    }
    set connections $kept
    foreach {instance port} $joints {
        if {![dict exists $port_nets $port]} {
            continue
        }
        lassign [spef_net [dict get $port_nets $port] $partition_names $instance/ $port $instance:$port] \
            part_total part_connections part_capacitors part_resistors
        set total [expr {$total + $part_total}]
        lappend connections {*}$part_connections
        lappend capacitors {*}$part_capacitors
        lappend resistors {*}$part_resistors
    }
    set name [spef_rename $top_names "" [lindex [regexp -all -inline {\S+} $net] 1]]
    puts $channel "\n*D_NET $name $total\n*CONN"
    foreach connection $connections {
        puts $channel [join $connection " "]
    }
    puts $channel "*CAP"
    set index 0
    foreach {node value} $capacitors {
        puts $channel "[incr index] $node $value"
    }
    puts $channel "*RES"
    set index 0
    foreach {from to value} $resistors {
        puts $channel "[incr index] $from $to $value"
    }
    puts $channel "*END"
    incr stitched
}
close $channel
unset top_text partition_text
puts "boundary nets joined: $stitched"
read_spef $out.boundary.spef

# Annotation
# Every driver with a load must have its wires. Drivers without loads (dummy clock loads, unused
# outputs) have none.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set missing {}
set dangling 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partially]} {
        set section [expr {$partially eq "" ? "none" : "partial"}]
        continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
        continue
    }
    if {$section eq "partial"} {
        lappend missing "$name (partly)"
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend missing $name
        continue
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
        set net [[$pin term] net]
    }
    set loads 0
    if {$net ne "NULL"} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            incr loads [[$pins next] is_load]
        }
        $pins finish
    }
    if {$loads == 0} {
        incr dangling
        continue
    }
    lappend missing $name
}
if {[llength $missing]} {
    stop "[llength $missing] driver(s) without parasitics: [lrange $missing 0 9]"
}

# Constraints
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Path groups
# A path belongs to one group by where it starts and ends. SRAM paths, to or from a macro pin, are
# counted again in a group of their own.
set srams [get_cells -quiet -hierarchical -filter "ref_name == $::env(FLAT_SRAM)" *]
if {[llength $srams] == 0} {
    stop "no $::env(FLAT_SRAM) in $::env(FLAT_TOP_NETLIST)"
}
set top_registers $srams
set partition_registers {}
foreach partition $partitions {
    set registers($partition) {}
}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set inside ""
    foreach partition $partitions {
        if {[string match $partition/* $name]} {
            set inside $partition
        }
    }
    if {$inside eq ""} {
        lappend top_registers $cell
    } else {
        lappend registers($inside) $cell
        lappend partition_registers $cell
    }
}
set top_starts [concat $top_registers [all_inputs -no_clocks]]
set top_ends [concat $top_registers [all_outputs]]

# {from through to} lists of the searches of each group
set queries [dict create]
dict set queries overall {{} {} {}}
dict set queries partition_to_top [list $partition_registers {} $top_ends]
dict set queries top_to_partition [list $top_starts {} $partition_registers]
dict set queries top_internal [list $top_starts {} $top_ends]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
dict set queries sram [list {} $sram_outputs {} {} {} $sram_inputs]
foreach partition $partitions {
    set others {}
    foreach other $partitions {
        if {$other ne $partition} {
            lappend others {*}$registers($other)
        }
    }
    dict lappend queries partition_internal $registers($partition) {} $registers($partition)
    dict lappend queries partition_to_partition $registers($partition) {} $others
}

# Path report format: full, with capacitance, slew and fanout
sta::set_report_path_format full
sta::set_report_path_digits 3
sta::set_report_path_fields 1 0 0 1 1 1 0 0

# Paths of one search as {slack start end report}, the report for the first path only
# The tool frees the paths of a search at the next one, so they are copied out at once.
proc paths {kind from through to count {slack_max ""}} {
    set options [list -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach option {from through to} {
        if {[llength [set $option]]} {
            lappend options -$option [set $option]
        }
    }
    if {$slack_max ne ""} {
        lappend options -slack_max $slack_max
    }
    set found {}
    foreach end [find_timing_paths {*}$options] {
        set text ""
        if {![llength $found]} {
            with_output_to_variable text [list sta::report_path_ends [list $end]]
        }
        lappend found [list [format %.3f [sta::format_time [$end slack] 3]] \
            [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]] $text]
    }
    return $found
}

# Worst paths and failing endpoints
# The failing endpoints are searched only when the worst paths found are all failing.
set results {}
foreach kind {setup hold} {
    dict for {group searches} $queries {
        set found {}
        foreach {from through to} $searches {
            lappend found {*}[paths $kind $from $through $to $path_count]
        }
        set found [lrange [lsort -real -index 0 $found] 0 $path_count-1]
        set failing [dict create]
        foreach path $found {
            if {[lindex $path 0] < 0} {
                dict set failing [lindex $path 2] 1
            }
        }
        if {[llength $found] && [lindex $found end 0] < 0} {
            foreach {from through to} $searches {
                foreach path [paths $kind $from $through $to 1000000 0] {
                    if {[lindex $path 0] < 0} {
                        dict set failing [lindex $path 2] 1
                    }
                }
            }
        }
        lappend results $group $kind $found [dict size $failing]
    }
}

# Figures for the summary
set channel [open $out.figures w]
foreach {group kind found failing} $results {
    set worst [lindex $found 0 0]
    if {$worst eq ""} {
        set worst -
    }
    puts $channel "$group $kind $worst $failing"
}
close $channel

# Report
set report [open $out.rpt w]
puts $report "Flat timing of $::env(FLAT_TOP) at the $corner corner in $mode mode\n"
puts $report "top netlist        $::env(FLAT_TOP_NETLIST)"
puts $report "top SPEF           $::env(FLAT_TOP_SPEF)"
puts $report "partition netlist  $::env(FLAT_PARTITION_NETLIST)"
puts $report "partition SPEF     $::env(FLAT_PARTITION_SPEF), read for [join $partitions {, }]"
puts $report "constraints        $::env(FLAT_SDC)"
puts $report "libraries          [join $::env(FLAT_LIBS) {, }]"
puts $report "boundary nets joined: $stitched; drivers without loads: $dangling"
puts $report "registers: [expr {[llength $top_registers] - [llength $srams]}] at the top,\
    [llength $partition_registers] in the partitions, [llength $srams] SRAMs"
foreach label [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]*),(.*)$} $label -> clock pin
    puts $report "port budgets of $clock count from $pin"
}

puts $report "\n[format {%-24s %-6s %10s %8s} group kind worst failing]"
foreach {group kind found failing} $results {
    set worst [lindex $found 0 0]
    if {$worst eq ""} {
        set worst "no paths"
    }
    puts $report [format {%-24s %-6s %10s %8s} $group $kind $worst $failing]
}

foreach {group kind found failing} $results {
    puts $report "\n$group $kind, worst paths (slack, start, end)"
    foreach path $found {
        puts $report [format {  %9s  %s  %s} {*}[lrange $path 0 2]]
    }
}

foreach {group kind found failing} $results {
    if {[llength $found]} {
        puts $report "\n$group $kind, worst path"
        puts $report [lindex $found 0 3]
    }
}

with_output_to_variable text {
    report_tns -max -digits 3
    report_tns -min -digits 3
    check_setup -verbose
}
puts $report $text
close $report
# Port groups
# Worst slack through the pins of each partition port, all four partitions together, and through
# each top port, grouped by the port name without its bit. A group without a slack says why:
# constant (every pin held by case analysis), no_path, unconstrained, or no_slack for a constrained
# path whose slack came back infinite, which must never be read as zero.
proc port_stem {name} {
    regsub {\[\d+\]$} $name {} name
    return $name
}

proc net_pins {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
        set net [[$pin term] net]
    }
    if {$net eq "NULL"} {
        return [list $pin]
    }
    set found {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        lappend found [$pins next]
    }
    $pins finish
    return $found
}

proc all_constant {pins} {
    foreach pin $pins {
        set values [lmap other [net_pins $pin] {sta::pin_sim_logic_value $other}]
        if {0 ni $values && 1 ni $values} {
            return 0
        }
    }
    return 1
}

proc any_clock {pins} {
    foreach pin $pins {
        foreach other [net_pins $pin] {
            if {[sta::is_clock $other]} {
                return 1
            }
        }
    }
    return 0
}

# {slack launch capture start end} of the paths through a group; launch and capture are the clocks
# of every endpoint's worst path
proc group_slack {kind pins} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set start -
    set end -
    set launch [dict create]
    set capture [dict create]
    foreach path_end $ends {
        set start_path [[$path_end path] start_path]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [$start_path tag] -> clock] && $clock ne "NULL"} {
            dict set launch $clock 1
        }
        if {[$path_end target_clk] ne "NULL"} {
            dict set capture [get_name [$path_end target_clk]] 1
        }
        set slack [$path_end slack]
        if {abs($slack) < 1e29 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set start [get_full_name [$start_path pin]]
            set end [get_full_name [$path_end pin]]
        }
    }

    if {[llength $ends] && $worst ne ""} {
        set slack [format %.3f [sta::format_time $worst 3]]
    } elseif {[llength $ends]} {
        set slack no_slack
    } elseif {[all_constant $pins]} {
        set slack constant
    } else {
        set slack no_path
        foreach path_end [find_timing_paths -unconstrained -path_delay $delay -through $pins -group_path_count 1] {
            if {[$path_end is_unconstrained]} {
                set slack unconstrained
            }
        }
    }
    set clocks [lmap names [list $launch $capture] {
        expr {[dict size $names] ? [join [lsort [dict keys $names]] ,] : "-"}
    }]
    return [list $slack {*}$clocks $start $end]
}

# Pins and direction of each group, keyed by level and name
set group_pins [dict create]
set group_direction [dict create]
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        set key [list partition [port_stem [string range [get_full_name $pin] [string length $partition/] end]]]
        dict lappend group_pins $key $pin
        dict set group_direction $key [get_property $pin direction]
    }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set key [list top [port_stem [get_full_name $port]]]
    dict lappend group_pins $key [sta::get_port_pin $port]
    dict set group_direction $key [get_property $port direction]
}

set row_format {%-10s %-18s %-9s %5s %-6s %13s %-14s %-14s %s %s}
set channel [open $out.ports w]
puts $channel "Worst slack in ns through the port groups of $::env(FLAT_TOP) at the $corner corner in $mode mode"
foreach label [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]*),(.*)$} $label -> clock pin
    puts $channel "reference $clock $pin"
}
puts $channel [format $row_format level group direction pins kind slack launch capture start end]
foreach key [lsort [dict keys $group_pins]] {
    set pins [dict get $group_pins $key]
    # A partition's clock pin belongs to the tree, not to the data ports.
    if {[any_clock $pins]} {
        continue
    }
    foreach kind {setup hold} {
        puts $channel [format $row_format {*}$key [dict get $group_direction $key] [llength $pins] $kind \
            {*}[group_slack $kind $pins]]
    }
}
close $channel

puts "flat_timing: $corner $mode done, report $out.rpt, port groups $out.ports"
