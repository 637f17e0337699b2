// Field sequencer and root gate enables. A field starts when we are idle, a header waits, the control
// domain is alive and the coefficient table is not wanted, and its geometry and header are copied for
// the whole field. Each gate enable follows the work of its unit group with a short hang-over, and the
// back-end enable covers the front end, which covers the intake.
module frc_seq (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ctl_alive,
    input  logic [11:0] cfg_width,
    input  logic [9:0]  cfg_height,
    input  logic [3:0]  cfg_blocks,
    input  logic        cfg_table_load,
    input  logic        coef_req,

    input  logic        hdr_valid,
    input  logic [7:0]  hdr_phase,
    input  logic        hdr_parity,
    output logic        hdr_take,

    input  logic        mv_valid,
    input  logic        cur_valid,
    input  logic        prv_valid,
    input  logic        cur_busy,
    input  logic        prv_busy,
    input  logic        front_busy,
    input  logic        back_busy,
    input  logic        out_busy,
    input  logic        out_field_done,

    output logic [11:0] fld_width,
    output logic [9:0]  fld_height,
    output logic [3:0]  fld_blocks,
    output logic [7:0]  fld_phase,
    output logic        fld_parity,
    output logic        fld_start,
    output logic        fld_active,
    output logic        table_free,

    output logic        st_field_active,
    output logic [15:0] st_field_count,

    output logic        en_intake,
    output logic        en_front,
    output logic        en_back,
    output logic        en_out
);

    localparam logic [1:0] HANG_OVER = 2'd3;

    logic       table_wanted;
    logic       start_due;
    logic       start;
    logic       field_work;
    logic       busy_intake;
    logic       busy_front;
    logic       busy_back;
    logic       busy_out;
    logic [1:0] hold_intake;
    logic [1:0] hold_front;
    logic [1:0] hold_back;
    logic [1:0] hold_out;

    // Start rule

    assign table_wanted = ctl_alive & (cfg_table_load | coef_req);
    assign start_due = ~fld_active & hdr_valid & ctl_alive & ~table_wanted;

    // The units see fld_start on their gated clocks, so we wait until every gate is open.
    assign start = start_due & en_intake & en_out;

    assign table_free = ~fld_active & ~start;
    assign hdr_take = fld_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fld_start <= 1'b0;
            fld_active <= 1'b0;
            st_field_count <= 16'd0;
        end else begin
            fld_start <= start;
            if (start) begin
                fld_active <= 1'b1;
            end else if (out_field_done) begin
                fld_active <= 1'b0;
            end
            if (out_field_done) begin
                st_field_count <= st_field_count + 16'd1;
            end
        end
    end

    assign st_field_active = fld_active;

    // Field copies

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fld_width <= 12'd0;
            fld_height <= 10'd0;
            fld_blocks <= 4'd0;
        end else if (start) begin
            fld_width <= cfg_width;
            fld_height <= cfg_height;
            fld_blocks <= cfg_blocks;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            fld_phase <= hdr_phase;
            fld_parity <= hdr_parity;
        end
    end

    // Gate enables

    assign field_work = fld_active | start_due;
    assign busy_intake = field_work | mv_valid | cur_valid | prv_valid | cur_busy | prv_busy;
    assign busy_front = busy_intake | front_busy;
    assign busy_back = busy_front | back_busy | (ctl_alive & coef_req);
    assign busy_out = field_work | out_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_intake <= 2'd0;
            hold_front <= 2'd0;
            hold_back <= 2'd0;
            hold_out <= 2'd0;
            en_intake <= 1'b0;
            en_front <= 1'b0;
            en_back <= 1'b0;
            en_out <= 1'b0;
        end else begin
            hold_intake <= busy_intake ? HANG_OVER : hold_intake - {1'b0, hold_intake != 2'd0};
            hold_front <= busy_front ? HANG_OVER : hold_front - {1'b0, hold_front != 2'd0};
            hold_back <= busy_back ? HANG_OVER : hold_back - {1'b0, hold_back != 2'd0};
            hold_out <= busy_out ? HANG_OVER : hold_out - {1'b0, hold_out != 2'd0};
            en_intake <= busy_intake | (hold_intake != 2'd0);
            en_front <= busy_front | (hold_front != 2'd0);
            en_back <= busy_back | (hold_back != 2'd0);
            en_out <= busy_out | (hold_out != 2'd0);
        end
    end

endmodule
