# Routed timing at a few ports, one corner, for the comparison with the Liberty views

set corner $::env(VIEW_TIMING_CORNER)
set views $::env(VIEW_TIMING_VIEWS)
set kit $::env(VIEW_TIMING_KIT)
set_thread_count 1

# Routed netlist on the platform's LEF views and this corner's libraries only
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $kit/lef/*.lef]] {
    read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $kit/lib/*.lib]] {
    read_liberty $lib
}
read_verilog $views/frc.v
link_design frc
read_spef $views/frc_$corner.spef
read_sdc $::env(VIEW_TIMING_SDC)

# Worst paths of each edge through each port, with the clock paths in full. Paths from an input go to every
# endpoint, the enables of clock gates included, because the Liberty view's setup arcs cover those too.
set report $::env(VIEW_TIMING_REPORT)
close [open $report w]
foreach name $::env(VIEW_TIMING_PORTS) {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            set through [list -${edge}_from $port -group_path_count 10 -endpoint_path_count 1]
        } else {
            set through [list -from [all_registers -clock_pins] -${edge}_to $port]
        }
        set handle [open $report a]
        puts $handle "PORT $name $direction $edge"
        close $handle
        report_checks {*}$through -path_delay max -format full_clock_expanded -fields {slew} -digits 6 >> $report
    }
}
set handle [open $report a]
puts $handle "END"
close $handle
