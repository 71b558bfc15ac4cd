# Supply pins at the block boundary
# The chip grid joins the top at both ends of its straps: met5 on the west and east edges, met4 on
# the north and south edges. Only those ends are pins, so that analysis feeds the grid where the
# chip does.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_depth [expr {2 * $units}]
set tech [ord::get_db_tech]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set ends 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set pins {}
            if {$layer eq "met5"} {
                if {$x0 == [$die xMin]} {
                    lappend pins [list $x0 $y0 [expr {$x0 + $pin_depth}] $y1]
                }
                if {$x1 == [$die xMax]} {
                    lappend pins [list [expr {$x1 - $pin_depth}] $y0 $x1 $y1]
                }
            } elseif {$layer eq "met4"} {
                if {$y0 == [$die yMin]} {
                    lappend pins [list $x0 $y0 $x1 [expr {$y0 + $pin_depth}]]
                }
                if {$y1 == [$die yMax]} {
                    lappend pins [list $x0 [expr {$y1 - $pin_depth}] $x1 $y1]
                }
            }
            foreach pin $pins {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] {*}$pin
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "$net_name: $ends strap ends at the block boundary"
    if {$ends == 0} {
        error "$net_name reaches no block edge"
    }
}

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
