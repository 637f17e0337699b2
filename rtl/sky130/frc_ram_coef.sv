// Coefficient RAM, 256 x 96 as three 32-bit words with their own write enables (sky130)
module frc_ram_coef (
    input  logic        clk,
    input  logic        en,
    input  logic [2:0]  we,
    input  logic [7:0]  addr,
    input  logic [95:0] wdata,
    output logic [95:0] rdata
);

    logic        reading;
    logic [2:0]  select;
    logic [31:0] spare_rdata_0;
    logic [31:0] spare_rdata_1;
    logic [31:0] spare_rdata_2;

    // Word w lives in macro w. A write selects only the macros whose word it writes, so read data is
    // defined only after a cycle with we = 0.
    assign reading = (we == 3'b000);
    assign select = {3{en}} & ({3{reading}} | we);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_0 (
        .clk0   (clk),
        .csb0   (~select[0]),
        .web0   (~we[0]),
        .wmask0 (4'b1111),
        .addr0  (addr),
        .din0   (wdata[31:0]),
        .dout0  (rdata[31:0]),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (spare_rdata_0)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_1 (
        .clk0   (clk),
        .csb0   (~select[1]),
        .web0   (~we[1]),
        .wmask0 (4'b1111),
        .addr0  (addr),
        .din0   (wdata[63:32]),
        .dout0  (rdata[63:32]),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (spare_rdata_1)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_2 (
        .clk0   (clk),
        .csb0   (~select[2]),
        .web0   (~we[2]),
        .wmask0 (4'b1111),
        .addr0  (addr),
        .din0   (wdata[95:64]),
        .dout0  (rdata[95:64]),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (spare_rdata_2)
    );

endmodule
