# Global placement, timing-driven, ahead of scan stitching

set read_lef_views 0
source flow/views.tcl
read_db $::env(FLOW_RESULTS)/3_scan_swap.odb
read_sdc constraints/frc_func.sdc
if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}

# Registers that a plan seeds next to the SRAMs that they read stand FIRM while the rest is placed
source flow/plans.tcl
set seeded {}
if {[dict exists $plan_seeds $plan_name]} {
    source flow/unit_regions.tcl
    set block [ord::get_db_block]
    set held_before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            dict set held_before [$inst getName] 1
        }
    }
    set record [open $::env(FLOW_REPORTS)/seeds.txt w]
    foreach entry [seed_cells $block [plan_bands $block $plan 4.0] [dict get $plan_seeds $plan_name]] {
        puts $record [format "%-40s %5d registers in %3d rows" {*}$entry]
    }
    close $record
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![dict exists $held_before [$inst getName]]} {
            lappend seeded $inst
        }
    }
}

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
foreach inst $seeded {
    $inst setPlacementStatus PLACED
}

write_db $::env(FLOW_RESULTS)/4_global_place.odb
