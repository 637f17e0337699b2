# Global route on met1 to met4, antenna repair on the routes, and timing on their estimated parasitics

set read_lef_views 0
source flow/corners.tcl
source flow/slack_report.tcl
read_db $::env(FLOW_RESULTS)/8_cts_repair.odb
source flow/post_cts.tcl
set reports $::env(FLOW_REPORTS)

# The 46% outline can't carry all the wires (see the run records), so a route with overflow is accepted there
# and its congestion report tells where. The variant that routes must end without overflow.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
write_guides $reports/9_global_route.guide
estimate_parasitics -global_routing
slack_report 9_global_route

# Port trees on the routes
# The routes add 0.2 to 0.6 ns to the clock of the port registers, most to the trees that reach the lower bands,
# so the trees that the tree step balanced on their port registers drift apart. Their pads are picked again on
# the routes' estimates. Only pads change size, and each is held again as soon as it has its new cell.
source flow/port_trees.tcl
set block [ord::get_db_block]
global_route -start_incremental
set resized [balance_port_trees]
foreach pad $resized {
    [$block findInst $pad] setPlacementStatus PLACED
}
detailed_placement
foreach pad $resized {
    [$block findInst $pad] setPlacementStatus FIRM
}
global_route -end_incremental
estimate_parasitics -global_routing
report_port_trees $reports/port_trees.txt

# Antennas, with a margin below the ratios for what detailed routing adds
source flow/antennas.tcl
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
repair_held_antennas -ratio_margin 30
check_antennas -report_file $reports/9_global_route_antennas.txt

# Repair on the estimates of the routes
repair_design
# Setup aims at release 1.4's goal of 0.20 ns, which the routed repair then keeps.
repair_timing -setup -setup_margin 0.20
# Hold keeps the 0.10 ns of the tree step and of the routed repair. A larger margin here would pad again every
# end that the tree step left just above its own.
repair_timing -hold -hold_margin 0.10
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement -report_file_name $reports/placement_faults.txt
global_connect
estimate_parasitics -global_routing
slack_report 9_global_route_repaired

write_db $::env(FLOW_RESULTS)/9_global_route.odb
