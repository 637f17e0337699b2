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

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

write_db $::env(FLOW_RESULTS)/4_global_place.odb
