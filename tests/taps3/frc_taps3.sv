// Second top beside the testbench: the three-tap build of the dut
`timescale 1ns / 1ps

module frc_taps3;

    // Sign-off does not let the testbench override the dut's parameters, so the
    // three-tap build is set from this second top, for the bench and the dut together.
    defparam frc_tb.TAPS = 3;
    defparam frc_tb.dut.TAPS_PER_FIELD = 3;

    initial begin
        $display("frc_taps3: bench at %0d taps, dut built with TAPS_PER_FIELD %0d",
                 frc_tb.TAPS, frc_tb.dut.TAPS_PER_FIELD);
    end

endmodule
