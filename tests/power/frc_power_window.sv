// Second top beside the testbench: ends the run at +window_end_ns, so that activity stops there
`timescale 1ns / 1ps

module frc_power_window;

    real end_ns;

    initial begin
        if (!$value$plusargs("window_end_ns=%f", end_ns)) begin
            $display("WINDOW FAIL no +window_end_ns given");
            $fatal(1, "no +window_end_ns");
        end
        #(end_ns);
        $display("WINDOW END %0.3f ns", $realtime);
        $finish;
    end

endmodule
