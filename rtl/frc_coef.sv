// Coefficient table port and tap-word path.
// Pixel reads come from the issue stage's P1 registers and return a tap word that we register at
// the macro pins (P3) and copy twice (P4, P5) on its way to the multipliers. Between fields the
// control domain reads and writes single table words through a four-phase handshake, which we
// carry out here in the core domain and acknowledge once the macro has been accessed.
module frc_coef (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,
    input  logic        gate_open,
    input  logic        ctl_alive,
    input  logic        table_free,

    input  logic        p1_coef_valid,
    input  logic [7:0]  p1_coef_addr,
    output logic [95:0] p5_taps,

    input  logic        coef_req,
    input  logic        coef_we,
    input  logic [1:0]  coef_word,
    input  logic [7:0]  coef_entry,
    input  logic [31:0] coef_wdata,
    output logic        coef_ack,
    output logic [31:0] coef_rdata,

    output logic        ram_en,
    output logic [2:0]  ram_we,
    output logic [7:0]  ram_addr,
    output logic [95:0] ram_wdata,
    input  logic [95:0] ram_rdata
);

    logic        access_start;
    logic        access_issue;
    logic        access_data;
    logic        access_done;
    logic [2:0]  word_select;
    logic        p2_read;
    logic [95:0] p3_taps;
    logic [95:0] p4_taps;
    logic [31:0] table_word;

    // Table access sequence
    // The root gate of the back end must pass the two edges after the issue cycle (macro and
    // P3 register). The sequencer holds it open while coef_req is high, and coef_req stays high
    // until we acknowledge, so we only start once the gate is seen open.
    assign access_start = coef_req & ~coef_ack & ctl_alive & table_free & gate_open
                        & ~access_issue & ~access_data & ~access_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_issue <= 1'b0;
            access_data <= 1'b0;
            access_done <= 1'b0;
        end else begin
            access_issue <= access_start;
            access_data <= access_issue;
            access_done <= access_data;
        end
    end

    // Several control registers read coef_ack, so the core reset clears it at a clock edge. An
    // asynchronous clear could reach some of them before the control edge and others after it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coef_ack <= 1'b0;
        end else if (access_done) begin
            coef_ack <= 1'b1;
        end else if (!coef_req) begin
            coef_ack <= 1'b0;
        end
    end

    // Macro port
    // The access registers of the control domain hold still while coef_req is high, so they drive
    // the macro directly in the issue cycle. Pixel reads never overlap a table access.
    assign word_select = (coef_word == 2'd0) ? 3'b001 : (coef_word == 2'd1) ? 3'b010 : 3'b100;
    assign ram_en = p1_coef_valid | access_issue;
    assign ram_we = {3{access_issue & coef_we}} & word_select;
    assign ram_addr = access_issue ? coef_entry : p1_coef_addr;
    assign ram_wdata = {3{coef_wdata}};

    // Tap word at the macro pins
    // Read data is only defined after a read, so P3 loads only then and otherwise holds.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            p2_read <= 1'b0;
        end else begin
            p2_read <= ram_en & (ram_we == 3'b000);
        end
    end

    always_ff @(posedge gclk) begin
        if (p2_read) begin
            p3_taps <= ram_rdata;
        end
    end

    // Copies toward the multipliers
    always_ff @(posedge gclk) begin
        p4_taps <= p3_taps;
        p5_taps <= p4_taps;
    end

    // Read data for the control domain
    assign table_word = (coef_word == 2'd0) ? p3_taps[31:0]
                      : (coef_word == 2'd1) ? p3_taps[63:32]
                      : p3_taps[95:64];

    always_ff @(posedge gclk) begin
        if (access_done && !coef_we) begin
            coef_rdata <= table_word;
        end
    end

endmodule
