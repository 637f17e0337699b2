# Clock trees for clk and ctl_clk, with ctl_clk's insertion delay brought to clk's

set read_lef_views 0
source flow/corners.tcl
read_db $::env(FLOW_RESULTS)/6_placed.odb
read_sdc constraints/frc_func.sdc
if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# Port buffers
# Every switching port must meet a buffer alone. The repairs would take out port buffers that do not pay for
# themselves, so they are kept.
keep_port_buffers
buffer_ports -inputs -outputs

# A reset that the port buffering left bare gets its buffer by hand.
foreach port {rst_n ctl_rst_n} {
    set net [[$block findBTerm $port] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${port}_port -net_name ${port}_buffered
    }
}
detailed_placement

# Trees
# Skew is bounded, or the builder spends it on data paths and the port registers drift from the mean arrival.
estimate_parasitics -placement
build_clock_trees 0.15
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ctl_clk's tree is far smaller than clk's, so it gets delay cells at its root until its mean register
# arrival at ss is within the tolerance of clk's plus the target offset. The pins then see the 0 to 0.6 ns
# lag of the SDC, as the clocks' source intends.
set ctl_offset 0.0
set ctl_tolerance 0.08
set ::clock_tree_built 1

proc arrival_gap {} {
    global ctl_offset
    return [expr {[mean_clock_arrival clk ss] + $ctl_offset - [mean_clock_arrival ctl_clk ss]}]
}

set pin_box [[lindex [[$block findBTerm ctl_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMin] / double($dbu) - 20.0}]
set ladder {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16}
set gap [arrival_gap]
set record [open $reports/cts_balance.txt w]
puts $record [format "%-6s %-34s %10s %10s %10s" step cell clk_ns ctl_clk_ns gap_ns]
puts $record [format "%-6d %-34s %10.4f %10.4f %10.4f" 0 - [mean_clock_arrival clk ss] [mean_clock_arrival ctl_clk ss] $gap]

# Each step tries the ladder's cells in turn and keeps the one that leaves the smallest gap. A cell that would
# overshoot past the tolerance is passed over for the best one that falls short, since no later step can take
# delay out again (at 29% the ladder had nothing between a 0.16 ns overshoot and a 0.3 ns shortfall).
for {set step 1} {$gap > $ctl_tolerance && $step <= 12} {incr step} {
    set root [[$block findBTerm ctl_clk] getNet]
    insert_buffer -net [$root getName] -buffer_cell [lindex $ladder 0] -location [list $pin_x $pin_y] \
        -buffer_name ctl_clk_delay_$step -net_name ctl_clk_delayed_$step
    set cell [[lindex [$root getITerms] 0] getInst]
    set best {}
    set short {}
    foreach master $ladder {
        $cell swapMaster [[ord::get_db] findMaster $master]
        detailed_placement
        estimate_parasitics -placement
        set gap [arrival_gap]
        if {![llength $best] || abs($gap) < abs([lindex $best 1])} {
            set best [list $master $gap]
        }
        if {$gap > 0 && (![llength $short] || $gap < [lindex $short 1])} {
            set short [list $master $gap]
        }
    }
    if {[lindex $best 1] < -$ctl_tolerance && [llength $short]} {
        set best $short
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    detailed_placement
    estimate_parasitics -placement
    set gap [arrival_gap]
    puts $record [format "%-6d %-34s %10.4f %10.4f %10.4f" $step [lindex $best 0] [mean_clock_arrival clk ss] [mean_clock_arrival ctl_clk ss] $gap]
}
puts $record [format "ff: clk %.4f ns, ctl_clk %.4f ns" [mean_clock_arrival clk ff] [mean_clock_arrival ctl_clk ff]]
close $record

report_cts -out_file $reports/cts.txt
report_clock_latency -digits 3 > $reports/cts_latency.txt
report_clock_skew -digits 3 >> $reports/cts_latency.txt
if {abs($gap) > 2 * $ctl_tolerance} {
    error [format "ctl_clk's tree ends %.3f ns from its target against clk" $gap]
}
global_connect

write_db $::env(FLOW_RESULTS)/7_cts.odb
