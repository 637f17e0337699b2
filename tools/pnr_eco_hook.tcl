# Settings and procedures of every layout step, and those of the ECO stages on release 1.2's layout.
# The ECO's procedures stand apart, since each step of release 1.2 hashes tools/pnr_hook.tcl into its stamp.

source tools/pnr_hook.tcl

# Global placement of cells added to a placed design, with every other cell locked. The layout tool makes room
# for wires unless told not to, and its routes would then replace the incremental ones of the ECO.
proc place_added_cells {density} {
    global_placement -incremental -density $density -skip_routability -keep_resize_below_overflow 0
}

# Detailed route in which the nets NAMES are routed first and give way last, so that the new wires go round the
# standing ones rather than push them aside
proc route_around {drc_report seconds names} {
    detailed_route -output_drc $drc_report -droute_time_limit $seconds -verbose 1 -first_nets $names
}

proc repair_routed_around {rules setup_margin hold_margin names} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [list -first_nets $names]
}
