// Scan shift through every chain of a stitched frc netlist
`timescale 1ns / 1ps

module frc_scan_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 8192;
    localparam real PERIOD_NS = 40.0;
    localparam real CTL_LAG_NS = 0.3;

    // Shift mode: both clocks at 40 ns, ctl_clk a little behind clk as in functional use

    logic clk = 1'b0;
    logic ctl_clk = 1'b0;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    always @(clk) begin
        #(CTL_LAG_NS) ctl_clk = clk;
    end

    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    frc dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ctl_clk        (ctl_clk),
        .ctl_rst_n      (1'b1),
        .s_axil_awaddr  (12'h000),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   (32'h0),
        .s_axil_wstrb   (4'h0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (12'h000),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .mv_valid       (1'b0),
        .mv_ready       (),
        .mv_data        (32'h0),
        .mv_header      (1'b0),
        .s_cur_tdata    (64'h0),
        .s_cur_tvalid   (1'b0),
        .s_cur_tready   (),
        .s_cur_tlast    (1'b0),
        .s_cur_tuser    (1'b0),
        .s_prv_tdata    (64'h0),
        .s_prv_tvalid   (1'b0),
        .s_prv_tready   (),
        .s_prv_tlast    (1'b0),
        .s_prv_tuser    (1'b0),
        .m_out_tdata    (),
        .m_out_tvalid   (),
        .m_out_tready   (1'b0),
        .m_out_tlast    (),
        .m_out_tuser    (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Chain lengths from +length0 to +length7, the shift from +cycles

    int length [CHAINS];
    int cycles = 0;
    bit [CHAINS-1:0] pattern [MAX_CYCLES];

    // Each negative edge first samples scan_out, which holds what the last rising edge shifted out, and
    // then puts the next bit on scan_in. Bit k of a chain of L flops comes out at sample k + L.
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    logic [CHAINS-1:0] first_value [CHAINS];

    initial begin
        int seed;
        bit ready;

        ready = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("SCAN FAIL no +length%0d", chain);
                ready = 1'b0;
            end
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end
        if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $display("SCAN FAIL +cycles missing or above %0d", MAX_CYCLES);
            ready = 1'b0;
        end
        if (!ready) begin
            $fatal(1, "plusargs");
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (int k = 0; k < cycles; k++) begin
            pattern[k] = CHAINS'($urandom);
        end

        for (int k = 0; k < cycles; k++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (k >= length[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== pattern[k - length[chain]][chain]) begin
                        if (mismatches[chain] == 0) begin
                            first_mismatch[chain] = k;
                            first_value[chain] = scan_out;
                        end
                        mismatches[chain]++;
                    end
                end
            end
            scan_in = pattern[k];
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (compared[chain] == 0) begin
                $display("SCAN FAIL chain %0d: no bit came out within %0d cycles", chain, cycles);
            end else if (mismatches[chain] > 0) begin
                $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d (scan_out %b, expected %b)",
                         chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain],
                         first_value[chain][chain], pattern[first_mismatch[chain] - length[chain]][chain]);
            end else begin
                $display("SCAN PASS chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain],
                         compared[chain]);
            end
        end
        $finish;
    end

endmodule
