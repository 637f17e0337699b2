# ECO on the routed design: repair on extracted parasitics with incremental routing, then fill again

set read_lef_views 0
source flow/corners.tcl
source flow/extract.tcl
read_db $::env(FLOW_RESULTS)/10_route.odb
source flow/post_cts.tcl
set reports $::env(FLOW_REPORTS)

# Sign-off's own extraction read 2% more slew than ours on two pins that this step had left just under the
# 0.75 ns limit (at 30%), so the repair here aims 10% under it. The hand-off constraints keep 0.75 ns.
set_max_transition 0.675 [current_design]

# One rules file serves the repair rounds, the max RC of ss, so hold keeps a margin for the min RC of ff.
remove_fillers
repair_routed $rules_stem.max.calibre 0.03 0.1
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -report_file_name $reports/placement_faults.txt

check_routed $reports/11_eco_drc.rpt $reports/11_eco_wiring.txt
check_antennas -report_file $reports/11_eco_antennas.txt
write_db $::env(FLOW_RESULTS)/11_eco.odb
