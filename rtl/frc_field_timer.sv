// Field timing status: the length of the last field, a cycle budget and an overrun flag.
// The core half counts the cycles of each field on the output group's gated clock, which is open
// from the cycle before a start until after the end, and compares the count with the budget that
// the field took at its start. A pass is held for two core cycles so that exactly one ctl_clk edge
// sets OVERRUN, and the control half keeps the budget and the flag.
module frc_field_timer (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,
    input  logic        ctl_clk,
    input  logic        ctl_rst_n,

    input  logic        fld_start,
    input  logic        fld_active,
    input  logic        out_field_done,

    input  logic        reg_write,
    input  logic [7:0]  write_word,
    input  logic [23:0] write_data,
    input  logic [7:0]  read_word,
    output logic [23:0] read_data
);

    localparam logic [23:0] COUNT_MAX = 24'hFFFFFF;
    localparam logic [23:0] BUDGET_DEFAULT = 24'd1250000;
    localparam logic [7:0]  WORD_CYCLES = 8'h05;
    localparam logic [7:0]  WORD_BUDGET = 8'h06;
    localparam logic [7:0]  WORD_OVERRUN = 8'h07;

    logic [23:0] count_before;
    logic [23:0] count;
    logic [23:0] count_now;
    logic [23:0] field_cycles;
    logic [23:0] budget;
    logic [23:0] field_budget;
    logic [23:0] budget_now;
    logic        pass;
    logic        pass_held;
    logic        overrun;
    logic        overrun_clear;

    // Running count
    // count holds the count of the cycle before, so the start cycle counts from 0.
    assign count_before = fld_start ? 24'd0 : count;
    assign count_now = (count_before == COUNT_MAX) ? COUNT_MAX : count_before + 24'd1;

    always_ff @(posedge gclk) begin
        if (fld_active) begin
            count <= count_now;
        end
        if (fld_start) begin
            field_budget <= budget;
        end
    end

    // The control domain reads the whole word, so the core reset clears it at an edge of the free
    // clock, and a read returns either the old length or 0.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            field_cycles <= 24'd0;
        end else if (out_field_done) begin
            field_cycles <= count_now;
        end
    end

    // Budget pass
    assign budget_now = fld_start ? budget : field_budget;
    assign pass = fld_active && (count_before == budget_now) && (count_before != COUNT_MAX);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pass_held <= 1'b0;
        end else begin
            pass_held <= pass;
        end
    end

    // Control registers
    // pass and pass_held span two core cycles, of which exactly one ends on a ctl_clk edge.
    assign overrun_clear = reg_write && (write_word == WORD_OVERRUN) && write_data[0];

    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            budget <= BUDGET_DEFAULT;
            overrun <= 1'b0;
        end else begin
            if (reg_write && (write_word == WORD_BUDGET)) begin
                budget <= write_data;
            end
            overrun <= pass || pass_held || (overrun && !overrun_clear);
        end
    end

    // Read word, 0 at every other address
    always_comb begin
        case (read_word)
            WORD_CYCLES: read_data = field_cycles;
            WORD_BUDGET: read_data = budget;
            WORD_OVERRUN: read_data = {23'd0, overrun};
            default: read_data = 24'd0;
        endcase
    end

endmodule
