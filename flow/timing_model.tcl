# Liberty timing view of the routed block at one corner, in a session of its own

set corner $::env(FLOW_CORNER)
set pdk $::env(PDK_ROOT)
set final $::env(FLOW_RESULTS)/final

read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(FLOW_KIT)/lib/*.lib]] {
    read_liberty $lib
}
read_db $final/frc.odb

# The port drivers are left out, because the view's arcs would count the driving cell once more and the
# top level sets its own drivers.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/frc_func.sdc
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
read_spef $final/frc_$corner.spef

write_timing_model -library_name frc_$corner $final/frc_$corner.lib
