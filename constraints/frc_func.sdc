# Pileus-FRC functional mode: core clock 75 MHz, control clock 37.5 MHz

# Clocks
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name ctl_clk -period 26.666 [get_ports ctl_clk]

# ctl_clk is divided from clk's source outside the block and rises with every other clk edge, so paths between
# the two are timed as synchronous. Its edge reaches the pins 0 to 0.6 ns after clk's. That lag is an offset
# against clk and not a spread of ctl_clk against itself, so it is set as 0.3 ns of source latency and 0.3 ns
# of extra uncertainty between the two clocks (below). As an early and late latency it would also be charged
# to paths that start and end on ctl_clk, the AXI ports among them, as 0.6 ns of hold that no edge can take.
set_clock_latency -source 0.3 [get_clocks ctl_clk]

# Test controls
# Scan shift and test mode are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode would bypass the reset synchronizers and is held off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/frc_environment.sdc

# Lag of ctl_clk behind clk, 0.3 +/- 0.3 ns, on top of the uncertainty of every path
set_clock_uncertainty -setup 0.7 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.7 -from [get_clocks ctl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks ctl_clk] -to [get_clocks clk]

source /opt/signoff/sdc.tcl

# Frame-store windows
set core [at_mean_arrival clk]
set window_in [get_ports {s_cur_tdata[*] s_cur_tvalid s_cur_tlast s_cur_tuser s_prv_tdata[*] s_prv_tvalid s_prv_tlast s_prv_tuser}]
set window_out [get_ports {s_cur_tready s_prv_tready}]
set_input_delay {*}$core -max 6.0 $window_in
set_input_delay {*}$core -min 0.0 $window_in
set_output_delay {*}$core -max 6.0 $window_out
set_output_delay {*}$core -min 0.0 $window_out

# Vector link
set vector_in [get_ports {mv_valid mv_data[*] mv_header}]
set_input_delay {*}$core -max 5.3 $vector_in
set_input_delay {*}$core -min 0.0 $vector_in
set_output_delay {*}$core -max 5.3 [get_ports mv_ready]
set_output_delay {*}$core -min 0.0 [get_ports mv_ready]

# Output stream
set stream_out [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser}]
set_input_delay {*}$core -max 6.7 [get_ports m_out_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_out_tready]
set_output_delay {*}$core -max 6.7 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# Control interface
set control [at_mean_arrival ctl_clk]
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control -max 13.3 $axil_in
set_input_delay {*}$control -min 0.0 $axil_in
set_output_delay {*}$control -max 13.3 $axil_out
set_output_delay {*}$control -min 0.0 $axil_out

# Test and scan ports: half the cycle of their domain
set core_misc [get_ports {scan_en test_mode scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_scan_out [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core -max 6.667 $core_misc
set_input_delay {*}$core -min 0.0 $core_misc
set_output_delay {*}$core -max 6.667 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$control -max 13.333 [get_ports {scan_in[0]}]
set_input_delay {*}$control -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$control -max 13.333 [get_ports {scan_out[0]}]
set_output_delay {*}$control -min 0.0 [get_ports {scan_out[0]}]

# Resets
# Reset release is asynchronous to both clocks and only the two-flop synchronizers see it, so removal at their
# first stage is not checked. Recovery is bounded from the pin instead, by half of the domain's cycle.
set_max_delay -ignore_clock_latency 6.667 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 13.333 -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
