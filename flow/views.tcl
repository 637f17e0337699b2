# sky130hd views for the layout steps; the database already holds the LEF after the floorplan

set pdk $::env(PDK_ROOT)
set cell_views $pdk/sky130A/libs.ref/sky130_fd_sc_hd
set kit_views $::env(FLOW_KIT)

# The layout reads the platform's LEF views, which sign-off reads too. The kit's cell LEF gives the antenna
# diode's pin a gate area, which hid six antenna faults from the layout's checks that sign-off then found.
if {![info exists read_lef_views] || $read_lef_views} {
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [lsort [glob $kit_views/lef/*.lef]] {
        read_lef $lef
    }
}

read_liberty $cell_views/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $kit_views/lib/*.lib]] {
    read_liberty $lib
}

# Eight threads unless FLOW_THREADS asks otherwise (trial runs side by side)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
