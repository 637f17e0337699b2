# Clocks and port timing of the field timer's ECO netlist, for its synthesis alone

create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name ctl_clk -period 26.666 [get_ports ctl_clk]
# The setup uncertainty of 0.4 ns and 0.6 ns for sign-off's 5% derate on a path of about 12 ns
set_clock_uncertainty 1.0 [all_clocks]

# The sequencer's start flop stands about 900 um from the unit, so its inputs get 3 ns for clock-to-output and
# wire. The AXI4-Lite inputs keep the outside's 13.3 ns, and the outputs go to the read data register.
set_input_delay 3.0 -clock clk [get_ports {fld_start fld_active out_field_done}]
set_input_delay 13.3 -clock ctl_clk [get_ports {s_axil_* write_ready read_ready rdata_d_before*}]
set_input_delay 6.667 -clock clk [get_ports rst_n]
set_input_delay 13.333 -clock ctl_clk [get_ports ctl_rst_n]
set_output_delay 2.0 -clock ctl_clk [get_ports {rdata_d[*]}]
