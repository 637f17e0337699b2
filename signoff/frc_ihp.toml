# Pileus-FRC IHP reference: synthesis only, timed at slow_1p08V_125C

include = "signoff/frc_ihp.limits.toml"
design = "designs/frc_ihp.json"

# Clocks of one source: ctl_clk is divided from clk's source outside the block and timed with it.
related_clocks = [["clk", "ctl_clk"]]

# The IHP netlist of release 1.2, synthesized with the same clock gates on the register enables as the sky130
# one; -D netlist=ihp reads that of release 1.0.
[vars]
netlist = "ihp_gates"

[files]
synth = "build/synth/$netlist/frc.v"

[[mode]]
name = "func"
sdc = ["constraints/frc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Resets: asserted at once, released through two-flop synchronizers in each domain.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "Asynchronous reset pins, which reach only the reset synchronizers u_rst_core and u_rst_ctl."
