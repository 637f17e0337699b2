# Constraints and settings for every step behind the clock trees; the caller has read its database

# The constraints are read again with the trees built, so that port delays count from the mean register
# arrival of each clock.
set ::clock_tree_built 1
read_sdc constraints/frc_func.sdc
set_propagated_clock [all_clocks]

# scan_en is freed, so that hold repair also sees the shift paths into SCD, which sign-off times in the
# shift mode. test_mode stays at 0, because freeing it would pad the reset trees against a static pin.
unset_case_analysis [get_ports scan_en]

if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
