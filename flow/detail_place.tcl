# Electrical repair and legal placement

set read_lef_views 0
source flow/views.tcl
read_db $::env(FLOW_RESULTS)/5_scan_stitch.odb
read_sdc constraints/frc_func.sdc
if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}

# scan_en and test_mode are constant under the functional constraints, so repair would leave them unbuffered
estimate_parasitics -placement
repair_design -case_ports

# conb_1 and and2_0 beside some cells break npc.2 in the kit's rules
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/placement_faults.txt
global_connect

write_db $::env(FLOW_RESULTS)/6_placed.odb
write_def $::env(FLOW_RESULTS)/6_placed.def
write_verilog $::env(FLOW_RESULTS)/6_placed.v
