# Clock report of the partition and SRAM clock pins, then timing repair

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::sdc_mode flow
source $::env(FLOW_SDC)
estimate_parasitics -placement

proc rise_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && [$master isSequential] && [$inst findITerm CLK] ne "NULL"}]
}

# Insertion delay of a partition's own tree: its Liberty's max_clock_tree_path on clk (rise), at the
# slew that the pin sees
proc partition_insertion {liberty slew} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set table {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $text -> clock_pin]
        || ![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $clock_pin -> template values]
        || ![regexp [string map [list TEMPLATE $template] $table] $text -> slews]} {
        error "no clock tree path on clk in $liberty"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1} {incr index} {
        if {$slew <= [lindex $slews $index]} break
    }
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set fraction [expr {($slew - $low) / ($high - $low)}]
    return [expr {[lindex $values [expr {$index - 1}]] * (1 - $fraction) + [lindex $values $index] * $fraction}]
}

# Mean arrival at the top's own registers on the main clock, behind clock gates too
set total 0.0
set count 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} {
        continue
    }
    set arrival [rise_arrival $iterm]
    if {$arrival eq "" || $arrival > 1e9} {
        continue
    }
    set total [expr {$total + $arrival}]
    incr count
}
if {$count == 0} {
    error "no registers on the clock tree"
}
set register_arrival [expr {$total / $count}]
puts [format "clock: mean arrival at %d registers %.3f ns" $count $register_arrival]

# Partition and SRAM clock pins against the registers
# The tree builder takes each partition's insertion delay from its Liberty, so a partition's flops
# should come level with the top's registers, and each SRAM clock pin level with the registers
# around it.
set insertion [partition_insertion $::env(PARTITION_SLOW_LIB) 0.15]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        tfb_lane_partition {
            set arrival [rise_arrival [$inst findITerm clk]]
            puts [format "clock: %s/clk %.3f ns, its flops about %.3f ns (insertion %.3f ns), %+.3f ns from the registers" \
                [$inst getName] $arrival [expr {$arrival + $insertion}] $insertion \
                [expr {$arrival + $insertion - $register_arrival}]]
        }
        sky130_sram_2kbyte_1rw1r_32x512_8 {
            set arrival [rise_arrival [$inst findITerm clk0]]
            puts [format "clock: %s/clk0 %.3f ns, %+.3f ns from the registers" [$inst getName] $arrival \
                [expr {$arrival - $register_arrival}]]
        }
    }
}

# Reset pins into their synchronizers
# In shift the tester may move rst_n and sc_rst_n right at the mean clock arrival, and the
# synchronizers' flops are clocked after that mean, so their removal check needs delay on the
# short way from the pins (-0.41 ns at ss in run T7). The repair does not pad reset pins, so a
# delay cell goes in front of each reset pin of the synchronizers here.
foreach synchronizer {u_reset_sync_main u_reset_sync_control} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[string match "$synchronizer.stage*" [string map {\\ {}} [$inst getName]]]
            && [[$inst getMaster] isSequential] && [$inst findITerm RESET_B] ne "NULL"} {
            lappend pins [get_pins "[$inst getName]/RESET_B"]
        }
    }
    if {[llength $pins] != 2} {
        error "$synchronizer: [llength $pins] reset pins found, 2 expected"
    }
    foreach pin $pins {
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list $pin] -buffer_name reset_pad
    }
    puts "clock: delay cells before the reset pins of $synchronizer"
}

source $::env(FLOW_REPO_DIR)/flow/scripts/post_cts.tcl
