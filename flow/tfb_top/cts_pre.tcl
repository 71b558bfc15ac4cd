# Clock pins held off the tree builder
# The builder would put the SRAMs and partitions on a macro tree of their own, clocked well ahead of
# the registers that they exchange data with. Their clock pins are taken off the clock net here and
# hung on the finished tree by cts_post.tcl.

source $::env(FLOW_REPO_DIR)/flow/scripts/padding.tcl

set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        sky130_sram_2kbyte_1rw1r_32x512_8 { set pin clk0 }
        tfb_lane_partition { set pin clk }
        default { continue }
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    lappend ::held_clock_pins [list $inst $pin [$net getName]]
    $iterm disconnect
}
puts "clock pins held off the tree: [llength $::held_clock_pins]"
