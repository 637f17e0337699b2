// The field timer with the glue that the ECO adds around it in release 1.2's netlist. Its ports are nets
// that the routed layout already has: register outputs, buffered input ports, and the D pins of the
// read data register, whose function gains the timer's word at the addresses that read 0 before.
module frc_field_timer_eco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ctl_clk,
    input  logic        ctl_rst_n,

    input  logic        fld_start,
    input  logic        fld_active,
    input  logic        out_field_done,

    input  logic        write_ready,
    input  logic        read_ready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    input  logic [23:0] s_axil_wdata,
    input  logic        s_axil_wvalid,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,

    input  logic [23:0] rdata_d_before,
    output logic [23:0] rdata_d
);

    logic        reg_write;
    logic        register_read;
    logic [23:0] read_data;

    // Strobes of frc_regs
    // reg_write is the register port's write strobe, and register_read its load of register_value into the
    // read data. In that cycle the old D input carries 0 at the timer's addresses.
    assign reg_write = write_ready && s_axil_awvalid && s_axil_wvalid && (s_axil_awaddr[11:10] == 2'd0);
    assign register_read = read_ready && s_axil_arvalid && (s_axil_araddr[11:10] == 2'd0);

    frc_field_timer u_field_timer (
        .clk            (clk),
        .rst_n          (rst_n),
        .ctl_clk        (ctl_clk),
        .ctl_rst_n      (ctl_rst_n),
        .fld_start      (fld_start),
        .fld_active     (fld_active),
        .out_field_done (out_field_done),
        .reg_write      (reg_write),
        .write_word     (s_axil_awaddr[9:2]),
        .write_data     (s_axil_wdata),
        .read_word      (s_axil_araddr[9:2]),
        .read_data      (read_data)
    );

    assign rdata_d = rdata_d_before | ({24{register_read}} & read_data);

endmodule
