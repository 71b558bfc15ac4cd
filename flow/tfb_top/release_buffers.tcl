# Buffers out of the inclusive regions
# A buffer or inverter that repair adds joins the group of the cell that it was made for, so the
# legalizer pulled the buffers of the SRAM read words back into the pin-channel blocks, up to
# 1.5 mm from the wire that they drive, and those paths ran to and fro across the field (-2.45 ns
# at ss in run T8). Buffers and inverters leave the inclusive groups before each legalization.
# The crossbar slices are exclusive and keep theirs, which serve their own bits. Spare cells keep
# their group, so that their cluster stays together.
set released 0
foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$region getRegionType] ne "INCLUSIVE"} {
        continue
    }
    foreach inst [$group getInsts] {
        if {[regexp {__(buf|inv|clkbuf)_} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            $group removeInst $inst
            incr released
        }
    }
}
puts "regions: $released buffers and inverters left the inclusive groups"
