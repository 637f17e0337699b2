# Pileus-FRC IHP reference: the specification's limits for the synthesis-only reference frc_ihp.
# Default ihp-sg13g2 corners; post-synthesis timing is judged at slow_1p08V_125C.

kind = "block"
kit = "ihp-sg13g2"

# Planned size about 35,000 cells; the bar is twice that.
cells = 70000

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
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_prv_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_out_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift at 40 ns: half the cycle for every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Other ports in functional mode (scan ports, clocks, resets): half the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20
