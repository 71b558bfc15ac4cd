# Scan flops
# Every flop is replaced by its scan twin of the same drive, with the scan enable on SCE. Until the
# chains are stitched after global placement, each flop's SCD reads its own Q.

set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return NULL
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

set enable_port [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]
set enable_net [port_net $block $enable_port]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(dfrtp|dfxtp|dfstp|dfrbp|dfsbp)_(\d+)$} $master_name -> kind drive]} {
        continue
    }
    set twin [find_master sky130_fd_sc_hd__s${kind}_$drive]
    foreach size {1 2 4} {
        if {$twin ne "NULL"} break
        set twin [find_master sky130_fd_sc_hd__s${kind}_$size]
    }
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }

    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
    }
    set q [$scan_inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}__q"]
        $q connect $q_net
    }
    [$scan_inst findITerm SCD] connect [$q getNet]
    [$scan_inst findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"
