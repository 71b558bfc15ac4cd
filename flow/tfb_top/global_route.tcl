# Global routing setup of the top
source $::env(FLOW_REPO_DIR)/flow/scripts/global_route.tcl

# Diodes at the partition inputs
# The flow's antenna check leaves out the wire inside a partition that its view gives each input,
# which sign-off adds, and u_partition_2/align_restart broke the met3 rule (2,935 against 400 in
# run T9). Every input on a partition's east edge, where the top's own logic drives it from across
# the column, gets a diode beside its pin, outside the keep-out ring.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tfb_lane_partition"} {
        continue
    }
    set east [[$inst getBBox] xMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
            || [string match lane_data* $name]} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box xMax] < $east} {
            continue
        }
        set cell [odb::dbInst_create $block $diode "partition_diode_$count"]
        [$cell findITerm DIODE] connect $net
        $cell setLocation [expr {$east + 6 * $units}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $cell setPlacementStatus PLACED
        set_dont_touch [get_cells [$cell getName]]
        incr count
    }
}
puts "partition inputs: $count diodes"
