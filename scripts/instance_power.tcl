# Power of every standard cell and macro of a layout database, once for each activity file given

set pdk $::env(PDK_ROOT)
read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [lsort [glob $::env(FLOW_KIT)/lib/*.lib]] {
    read_liberty $lib
}
set_thread_count 4
read_db $::env(POWER_DB)
read_sdc constraints/frc_func.sdc

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_routing_layers -signal met1-met4 -clock met3-met4
    estimate_parasitics -placement
}

# Cell areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas [open $::env(POWER_OUT)/areas.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $areas [format "%s %s %.4f" [$inst getName] [$master getName] \
        [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
}
close $areas

set cells [get_cells -filter "ref_name !~ *__fill_* && ref_name !~ *__tapvpwrvgnd_*" *]
foreach {name saif} $::env(POWER_SAIFS) {
    read_saif -scope frc_tb/dut $saif
    report_activity_annotation
    report_power -instances $cells -digits 9 > $::env(POWER_OUT)/$name.txt
}
