--timescale 1ns/1ps
+define+FUNCTIONAL
+define+UNIT_DELAY=#1
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/sky130/frc_ram_queue.sv
rtl/sky130/frc_ram_vec.sv
rtl/sky130/frc_ram_coef.sv
rtl/sky130/frc_clock_gate.sv
rtl/sky130/frc_reset_sync.sv
tests/kit/frc_wrappers_tb.sv
