# sky130hd timing views at the slow and the fast corner, for the steps from the clock tree on

set pdk $::env(PDK_ROOT)
set cell_views $pdk/sky130A/libs.ref/sky130_fd_sc_hd
set kit_views $::env(FLOW_KIT)

# The SRAMs have a typical view only, which serves both corners.
define_corners ss ff
foreach corner {ss ff} cell_lib {ss_100C_1v60 ff_n40C_1v95} {
    read_liberty -corner $corner $cell_views/lib/sky130_fd_sc_hd__$cell_lib.lib
    foreach lib [lsort [glob $kit_views/lib/*.lib]] {
        read_liberty -corner $corner $lib
    }
}

# Eight threads unless FLOW_THREADS asks otherwise (trial runs side by side)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
