tests/tb/frc_tb_source.sv
tests/tb/frc_tb.sv
