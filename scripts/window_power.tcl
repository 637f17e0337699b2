# Standard-cell power of one activity window on a layout database

set pdk $::env(PDK_ROOT)
read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [lsort [glob $::env(FLOW_KIT)/lib/*.lib]] {
    read_liberty $lib
}
set_thread_count 4
read_db $::env(POWER_DB)
read_sdc constraints/frc_func.sdc

# Parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_routing_layers -signal met1-met4 -clock met3-met4
    estimate_parasitics -placement
}

# Activity
read_saif -scope frc_tb/dut $::env(POWER_SAIF)
report_activity_annotation

report_power -digits 6
report_power -digits 6 -format json > $::env(POWER_REPORT)
