# Scan swap: each flip-flop becomes its scan twin, with SCE on scan_en; inferred clock gates open under scan_en

set read_lef_views 0
source flow/views.tcl
source flow/scan_cells.tcl
read_db $::env(FLOW_RESULTS)/2_power_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc driven_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            return [expr {[[$iterm getMTerm] getName] eq "LO"}]
        }
    }
    return 0
}

proc drop_if_idle {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} {
            return
        }
    }
    odb::dbInst_destroy $inst
}

set scan_enable [port_net scan_en]

# Flip-flops: the placeholder SCD loops the flop's own output until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    # A flop held in a placement region stays in it
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    set q [$twin findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$twin findITerm SCD] connect [$q getNet]
    incr swapped
}

# Inferred clock gates
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $test_gates} continue
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    if {$net eq "NULL" || ![driven_low $net]} continue
    $sce disconnect
    $sce connect $scan_enable
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        drop_if_idle $tie
    }
    incr opened
}

global_connect
puts "scan swap: $swapped flip-flops, $opened inferred clock gates opened by scan_en"

write_db $::env(FLOW_RESULTS)/3_scan_swap.odb
