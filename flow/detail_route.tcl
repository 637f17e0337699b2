# Detailed route, fill cells and the routed checks

set read_lef_views 0
source flow/corners.tcl
read_db $::env(FLOW_RESULTS)/9_global_route.odb
source flow/post_cts.tcl
set reports $::env(FLOW_REPORTS)

source flow/antennas.tcl
source flow/cell_cuts.tcl
block_hidden_cuts

# A route that has not closed after 25 minutes is stopped with its violations, which the report keeps.
route_in_detail $reports/10_route_drc.rpt 1500
repair_routed_antennas $reports/10_route_drc.rpt 600

# Fill cells alone, no decap: they carry no metal but the rails, so they can go in after the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -report_file_name $reports/placement_faults.txt

# Checks
check_routed $reports/10_route_drc_final.rpt $reports/10_route_wiring.txt
check_antennas -report_file $reports/10_route_antennas.txt
clear_hidden_cuts

write_db $::env(FLOW_RESULTS)/10_route.odb
write_def $::env(FLOW_RESULTS)/10_route.def
