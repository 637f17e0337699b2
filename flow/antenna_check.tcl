# Antenna check of a routed DEF, run by the open OpenROAD from the ECO step (antennas.tcl, check_routed_antennas)
# The place-and-route tool's own check credits a gate with the diffusion of a driver that its net reaches only
# through another island of the same layer, and so passed a net into an SRAM pin with a met4 side-area ratio of
# 511 against 400, which sign-off failed. This check keeps to the layers below, as sign-off does.

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(FLOW_KIT)/lef/*.lef]] {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set_thread_count 4
puts "antenna check: [check_antennas -report_file $::env(ANTENNA_REPORT)] nets over"
