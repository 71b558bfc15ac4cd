# Stage database as DEF and netlist, for tools that can't read the router's database
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# The netlist holds every instance with a signal pin, antenna diodes included. Fill, decap and tap
# cells have only supply pins and are left out.
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend supply_only [$master getName]
        }
    }
}
write_verilog -remove_cells $supply_only $::env(STAGE_VERILOG)
