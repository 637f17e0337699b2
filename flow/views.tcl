# sky130hd views for the layout steps; the database already holds the LEF after the floorplan

set pdk $::env(PDK_ROOT)
set cell_views $pdk/sky130A/libs.ref/sky130_fd_sc_hd
set kit_views $::env(FLOW_KIT)

if {![info exists read_lef_views] || $read_lef_views} {
    read_lef $cell_views/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $cell_views/lef/sky130_fd_sc_hd.lef
    foreach lef [lsort [glob $kit_views/lef/*.lef]] {
        read_lef $lef
    }
}

read_liberty $cell_views/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $kit_views/lib/*.lib]] {
    read_liberty $lib
}

set_thread_count 8
