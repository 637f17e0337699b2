// Field queue RAM, 512 x 32, port A read-write and port B read-only (sky130)
module frc_ram_queue (
    input  logic        clk,
    input  logic        a_en,
    input  logic        a_we,
    input  logic [8:0]  a_addr,
    input  logic [31:0] a_wdata,
    output logic [31:0] a_rdata,
    input  logic        b_en,
    input  logic [8:0]  b_addr,
    output logic [31:0] b_rdata
);

    // The macro drives read data after the falling edge and drops it after the next rising edge, so the
    // user must capture it at the end of the cycle after the enable. A port B read of the address that
    // port A writes in the same cycle returns undefined data.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~a_en),
        .web0   (~a_we),
        .wmask0 (4'b1111),
        .addr0  (a_addr),
        .din0   (a_wdata),
        .dout0  (a_rdata),
        .clk1   (clk),
        .csb1   (~b_en),
        .addr1  (b_addr),
        .dout1  (b_rdata)
    );

endmodule
