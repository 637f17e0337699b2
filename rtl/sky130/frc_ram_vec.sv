// Vector RAM, 512 x 32, single port (sky130)
module frc_ram_vec (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] spare_rdata;

    // Read data is valid in the cycle after the enable and must be captured at its end.
    // Port 1 is unused but keeps its clock so that the macro has no unclocked timing checks.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'b1111),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (rdata),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (spare_rdata)
    );

endmodule
