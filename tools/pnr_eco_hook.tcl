# Settings and procedures of every layout step, and those of the ECO stages on release 1.2's layout.
# The ECO's procedures stand apart, since each step of release 1.2 hashes tools/pnr_hook.tcl into its stamp.

source tools/pnr_hook.tcl

# Global placement of cells added to a placed design, with every other cell locked. The layout tool makes room
# for wires unless told not to, and its routes would then replace the incremental ones of the ECO.
proc place_added_cells {density} {
    global_placement -incremental -density $density -skip_routability -keep_resize_below_overflow 0
}
