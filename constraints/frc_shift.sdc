# Pileus-FRC scan shift mode: both clocks at 25 MHz from the tester

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]

# The tester drives ctl_clk through the same outside divider path as in functional operation, so it keeps the
# 0 to 0.6 ns lag behind clk, set as in the functional mode.
set_clock_latency -source 0.3 [get_clocks ctl_clk]

# Test controls
# scan_en is left free and timed as an input of the shift clocks (below), since it switches between the load
# and the capture cycle and must reach every scan flop's select and every clock gate's test enable in time.
# Test mode opens the clock gates and hands the resets to the pins for the whole test.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {rst_n ctl_rst_n}]

source constraints/frc_environment.sdc

# Lag of ctl_clk behind clk, 0.3 +/- 0.3 ns, on top of the uncertainty of every path
set_clock_uncertainty -setup 0.7 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.7 -from [get_clocks ctl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks ctl_clk] -to [get_clocks clk]

source /opt/signoff/sdc.tcl

# Every port gets half of the 40 ns shift cycle, against the clock of its domain
set core [at_mean_arrival clk]
set core_in [get_ports {rst_n scan_en test_mode scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] mv_valid mv_data[*] mv_header s_cur_tdata[*] s_cur_tvalid s_cur_tlast s_cur_tuser s_prv_tdata[*] s_prv_tvalid s_prv_tlast s_prv_tuser m_out_tready}]
set core_out [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] mv_ready s_cur_tready s_prv_tready m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser}]
set_input_delay {*}$core -max 20.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 20.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

set control [at_mean_arrival ctl_clk]
set control_in [get_ports {ctl_rst_n scan_in[0] s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_out [get_ports {scan_out[0] s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control -max 20.0 $control_in
set_input_delay {*}$control -min 0.0 $control_in
set_output_delay {*}$control -max 20.0 $control_out
set_output_delay {*}$control -min 0.0 $control_out
