# Clock report of the partition and SRAM clock pins, then timing repair

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::sdc_mode flow
source $::env(FLOW_SDC)
estimate_parasitics -placement

source $::env(FLOW_REPO_DIR)/flow/tfb_top/clock_arrivals.tcl
set register_arrival [register_mean_arrival]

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

# Reset pins
# In shift the tester may move rst_n and sc_rst_n right at the mean clock arrival, and the bypasses
# carry them to every reset pin, so the short ways miss removal (-0.41 ns at the synchronizers in
# run T7, -0.19 ns at a status register beside rst_n in run T8). The repair does not pad reset
# pins, so every set or reset pin under the hold margin gets a delay cell, one for such pins of
# each net.
set low_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach terminal {RESET_B SET_B} {
        set iterm [$inst findITerm $terminal]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/$terminal"]
        if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
            dict lappend low_pins [[$iterm getNet] getName] $pin
        }
    }
}
dict for {net pins} $low_pins {
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pins -buffer_name reset_pad
    puts "clock: a delay cell before [llength $pins] reset pins on $net"
}

# Regions end with the tree
# From here on repair adds buffers along wires of every length, and a group would pull them back
# into its region, so the groups and their regions go. The placed cells stay where they stand, as
# long as no region is left: an exclusive one without its group turned its own cells out (934 um
# at most, 22% more wire, in a trial of run T9).
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source $::env(FLOW_REPO_DIR)/flow/scripts/post_cts.tcl
