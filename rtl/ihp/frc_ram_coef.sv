// Coefficient RAM, 256 x 96 as three 32-bit words with their own write enables (IHP)
module frc_ram_coef (
    input  logic        clk,
    input  logic        en,
    input  logic [2:0]  we,
    input  logic [7:0]  addr,
    input  logic [95:0] wdata,
    output logic [95:0] rdata
);

    logic        reading;
    logic        select_0;
    logic        select_1;
    logic [47:0] mask_0;
    logic [47:0] mask_1;

    // Two 48-bit macros hold the three words, and word 1 is split across them.
    // Bit masks turn a word's write enable into a partial write of its macro.
    assign reading = (we == 3'b000);
    assign select_0 = en & (reading | we[0] | we[1]);
    assign select_1 = en & (reading | we[1] | we[2]);
    assign mask_0 = {{16{we[1]}}, {32{we[0]}}};
    assign mask_1 = {{32{we[2]}}, {16{we[1]}}};

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro_0 (
        .A_CLK       (clk),
        .A_MEN       (select_0),
        .A_WEN       (~reading),
        .A_REN       (reading),
        .A_ADDR      (addr),
        .A_DIN       (wdata[47:0]),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata[47:0]),
        .A_BM        (mask_0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro_1 (
        .A_CLK       (clk),
        .A_MEN       (select_1),
        .A_WEN       (~reading),
        .A_REN       (reading),
        .A_ADDR      (addr),
        .A_DIN       (wdata[95:48]),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata[95:48]),
        .A_BM        (mask_1),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

endmodule
