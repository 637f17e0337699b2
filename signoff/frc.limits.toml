# Pileus-FRC on sky130hd: the specification's limits for the level frc.
# Default sky130hd corners: ss_100C_1v60 (setup), tt_025C_1v80, ff_n40C_1v95 (hold).

kind = "block"
kit = "sky130hd"

# Planned size about 35,000 cells; the bar is twice that.
cells = 70000

[limits]
ir_drop_pct = 3

# Signals on met1 to met4, power grid on met4 and met5.
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM macro is assumed to draw 5 mW.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Clocks: core 75 MHz, control 37.5 MHz divided from it, scan shift 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets: the outside's share of the cycle, both directions of each interface.
[[timing.port]]
name = "s_cur_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "s_prv_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "m_out_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan shift at 40 ns: half the cycle for every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Other ports in functional mode (scan ports, clocks, resets): half the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput: at least 1,036,800 pixels in 1.25 million cycles (a 1080i field at 60 fields per second).
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 830

# Outline, fixed at RTL freeze: 46% starting utilization of the frozen netlist's standard cells (with scan)
# in the core area outside the SRAMs, at 1.6:1, gives a die of 2383.1 x 1500.6 um (3,576,080 um2).
[[goal]]
figure = "die_area_um2"
max = 3580000
