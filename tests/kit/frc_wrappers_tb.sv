// Behaviour of the kit wrappers against the kit's own macro and cell models
`timescale 1ns / 1ps

module frc_wrappers_tb;

    localparam real PERIOD = 13.333;
    localparam int  CYCLES = 4000;

    logic clk = 1'b0;
    int   errors = 0;
    int   checks = 0;

    always #(PERIOD / 2.0) clk = ~clk;

    // Queue RAM

    logic        q_a_en = 1'b0;
    logic        q_a_we = 1'b0;
    logic [8:0]  q_a_addr = '0;
    logic [31:0] q_a_wdata = '0;
    logic [31:0] q_a_rdata;
    logic        q_b_en = 1'b0;
    logic [8:0]  q_b_addr = '0;
    logic [31:0] q_b_rdata;

    frc_ram_queue u_queue (
        .clk     (clk),
        .a_en    (q_a_en),
        .a_we    (q_a_we),
        .a_addr  (q_a_addr),
        .a_wdata (q_a_wdata),
        .a_rdata (q_a_rdata),
        .b_en    (q_b_en),
        .b_addr  (q_b_addr),
        .b_rdata (q_b_rdata)
    );

    // Vector RAM

    logic        v_en = 1'b0;
    logic        v_we = 1'b0;
    logic [8:0]  v_addr = '0;
    logic [31:0] v_wdata = '0;
    logic [31:0] v_rdata;

    frc_ram_vec u_vec (
        .clk   (clk),
        .en    (v_en),
        .we    (v_we),
        .addr  (v_addr),
        .wdata (v_wdata),
        .rdata (v_rdata)
    );

    // Coefficient RAM

    logic        c_en = 1'b0;
    logic [2:0]  c_we = '0;
    logic [7:0]  c_addr = '0;
    logic [95:0] c_wdata = '0;
    logic [95:0] c_rdata;

    frc_ram_coef u_coef (
        .clk   (clk),
        .en    (c_en),
        .we    (c_we),
        .addr  (c_addr),
        .wdata (c_wdata),
        .rdata (c_rdata)
    );

    // Reference contents and expected reads

    logic [31:0] queue_ref [512];
    logic [31:0] vec_ref [512];
    logic [95:0] coef_ref [256];

    logic        q_a_due = 1'b0;
    logic [31:0] q_a_want;
    logic        q_b_due = 1'b0;
    logic [31:0] q_b_want;
    logic        v_due = 1'b0;
    logic [31:0] v_want;
    logic        c_due = 1'b0;
    logic [95:0] c_want;

    task automatic expect_equal(string what, logic [95:0] seen, logic [95:0] want);
        checks++;
        if (seen !== want) begin
            errors++;
            if (errors < 10) begin
                $display("ERROR %s at %0t: read %h, expected %h", what, $time, seen, want);
            end
        end
    endtask

    // Addresses stay in a small window so that reads hit recent writes.
    function automatic logic [8:0] pick_address();
        return 9'($urandom_range(0, 15));
    endfunction

    int cycle = 0;
    logic ram_phase = 1'b0;

    always @(posedge clk) begin
        logic [8:0] write_address;
        logic [8:0] read_address;

        // Read data of the operation that the previous edge sampled
        if (q_a_due) expect_equal("queue port A", 96'(q_a_rdata), 96'(q_a_want));
        if (q_b_due) expect_equal("queue port B", 96'(q_b_rdata), 96'(q_b_want));
        if (v_due) expect_equal("vector", 96'(v_rdata), 96'(v_want));
        if (c_due) expect_equal("coefficient", c_rdata, c_want);

        // The operation sampled at this edge
        q_a_due = ram_phase && q_a_en && !q_a_we;
        q_a_want = queue_ref[q_a_addr];
        q_b_due = ram_phase && q_b_en;
        q_b_want = queue_ref[q_b_addr];
        v_due = ram_phase && v_en && !v_we;
        v_want = vec_ref[v_addr];
        c_due = ram_phase && c_en && (c_we == 3'b000);
        c_want = coef_ref[c_addr];
        if (q_a_en && q_a_we) queue_ref[q_a_addr] = q_a_wdata;
        if (v_en && v_we) vec_ref[v_addr] = v_wdata;
        if (c_en && c_we[0]) coef_ref[c_addr][31:0] = c_wdata[31:0];
        if (c_en && c_we[1]) coef_ref[c_addr][63:32] = c_wdata[63:32];
        if (c_en && c_we[2]) coef_ref[c_addr][95:64] = c_wdata[95:64];

        // Next operation: first fill the window, then random traffic
        cycle++;
        q_a_wdata <= $urandom();
        v_wdata <= $urandom();
        c_wdata <= {$urandom(), $urandom(), $urandom()};
        if (cycle <= 16) begin
            q_a_en <= 1'b1;
            q_a_we <= 1'b1;
            q_a_addr <= 9'(cycle - 1);
            q_b_en <= 1'b0;
            v_en <= 1'b1;
            v_we <= 1'b1;
            v_addr <= 9'(cycle - 1);
            c_en <= 1'b1;
            c_we <= 3'b111;
            c_addr <= 8'(cycle - 1);
        end else begin
            ram_phase <= 1'b1;
            write_address = pick_address();
            read_address = pick_address();
            q_a_en <= ($urandom_range(0, 3) != 0);
            q_a_we <= $urandom_range(0, 1);
            q_a_addr <= write_address;
            q_b_en <= ($urandom_range(0, 3) != 0);
            q_b_addr <= (read_address == write_address) ? write_address + 9'd1 : read_address;
            v_en <= ($urandom_range(0, 3) != 0);
            v_we <= $urandom_range(0, 1);
            v_addr <= pick_address();
            c_en <= ($urandom_range(0, 3) != 0);
            c_we <= ($urandom_range(0, 1) != 0) ? 3'($urandom_range(1, 7)) : 3'b000;
            c_addr <= 8'(pick_address());
        end
    end

    // Clock gate

    logic cg_enable = 1'b0;
    logic cg_test = 1'b0;
    logic gclk;
    int   gated_edges = 0;

    frc_clock_gate u_gate (
        .clk         (clk),
        .enable      (cg_enable),
        .test_enable (cg_test),
        .gclk        (gclk)
    );

    always @(posedge gclk) gated_edges++;

    task automatic count_gated(logic enable, logic test_enable, int want);
        @(negedge clk);
        cg_enable = enable;
        cg_test = test_enable;
        gated_edges = 0;
        repeat (8) @(negedge clk);
        expect_equal($sformatf("gated edges (enable %b, test %b)", enable, test_enable), 96'(gated_edges), 96'(want));
    endtask

    // Reset synchronizer

    logic rs_rst_n = 1'b0;
    logic rs_d = 1'b1;
    logic rs_test = 1'b0;
    logic rs_out;

    frc_reset_sync u_sync (
        .clk       (clk),
        .rst_n     (rs_rst_n),
        .d         (rs_d),
        .test_mode (rs_test),
        .rst_n_out (rs_out)
    );

    task automatic check_reset_sync();
        @(negedge clk);
        rs_rst_n = 1'b0;
        #1;
        expect_equal("reset asserted at once", 96'(rs_out), 96'(0));
        @(negedge clk);
        rs_rst_n = 1'b1;
        @(posedge clk);
        #1;
        expect_equal("reset held after one edge", 96'(rs_out), 96'(0));
        @(posedge clk);
        #1;
        expect_equal("reset released after two edges", 96'(rs_out), 96'(1));
        @(negedge clk);
        rs_d = 1'b0;
        @(posedge clk);
        #1;
        expect_equal("data low held one edge", 96'(rs_out), 96'(1));
        @(posedge clk);
        #1;
        expect_equal("data low after two edges", 96'(rs_out), 96'(0));
        rs_d = 1'b1;
        repeat (2) @(posedge clk);
        #1;
        expect_equal("data high after two edges", 96'(rs_out), 96'(1));
        #2;
        rs_rst_n = 1'b0;
        #1;
        expect_equal("reset asserted between edges", 96'(rs_out), 96'(0));
        rs_test = 1'b1;
        #1;
        expect_equal("test mode follows the pin low", 96'(rs_out), 96'(0));
        rs_rst_n = 1'b1;
        #1;
        expect_equal("test mode follows the pin high", 96'(rs_out), 96'(1));
        rs_test = 1'b0;
        #1;
        expect_equal("functional mode after test", 96'(rs_out), 96'(0));
    endtask

    initial begin
        count_gated(1'b0, 1'b0, 0);
        count_gated(1'b1, 1'b0, 8);
        count_gated(1'b0, 1'b1, 8);
        count_gated(1'b0, 1'b0, 0);
        check_reset_sync();
        repeat (CYCLES) @(posedge clk);
        if (checks < CYCLES) begin
            $display("ERROR only %0d checks ran", checks);
            errors++;
        end
        if (errors == 0) begin
            $display("%0d passed, 0 failed", checks);
            $display("WRAPPERS PASS");
        end else begin
            $error("%0d passed, %0d failed", checks - errors, errors);
        end
        $finish;
    end

endmodule
