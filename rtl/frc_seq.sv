// Field sequencer and root gate enables. A field starts when we are idle, the header and the first
// beats of both windows wait with one field number, the control domain is alive and the coefficient
// table is not wanted. Streams whose number is behind are told to drop their field. The geometry is
// staged when the start condition first holds and used only if the condition, and with it the control
// domain's synchronized reset flag, still holds three cycles later. Each gate enable follows the work
// of its unit group with a short hang-over, and the back-end enable covers the front end, which
// covers the intake.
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
    input  logic [3:0]  hdr_number,
    output logic        hdr_take,
    output logic        hdr_skip,

    input  logic        cur_mark,
    input  logic [3:0]  cur_number,
    output logic        cur_skip,
    input  logic        prv_mark,
    input  logic [3:0]  prv_number,
    output logic        prv_skip,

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
    logic       all_waiting;
    logic       numbers_match;
    logic [3:0] cur_lag;
    logic [3:0] prv_lag;
    logic       cur_behind;
    logic       prv_behind;
    logic       hdr_behind;
    logic       skipping;
    logic       start_due;
    logic [1:0] staged_cycles;
    logic [11:0] staged_width;
    logic [9:0]  staged_height;
    logic [3:0]  staged_blocks;
    logic       start;
    logic       field_work;
    logic       skip_due;
    logic       busy_intake;
    logic       busy_front;
    logic       busy_back;
    logic       busy_out;
    logic [1:0] hold_intake;
    logic [1:0] hold_front;
    logic [1:0] hold_back;
    logic [1:0] hold_out;

    // Field numbers. A window is behind when its number is 1 to 8 below the header's, and the
    // header is behind when a window's is 1 to 7 above, so exactly one side of a pair moves on.

    assign all_waiting = ~fld_active & hdr_valid & cur_mark & prv_mark;
    assign numbers_match = (cur_number == hdr_number) & (prv_number == hdr_number);
    assign cur_lag = hdr_number - cur_number;
    assign prv_lag = hdr_number - prv_number;
    assign cur_behind = (cur_lag != 4'd0) & (cur_lag <= 4'd8);
    assign prv_behind = (prv_lag != 4'd0) & (prv_lag <= 4'd8);
    assign hdr_behind = (cur_lag > 4'd8) | (prv_lag > 4'd8);

    // The skip pulses are registered, and a second one waits until the streams have acted on the first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_skip <= 1'b0;
            cur_skip <= 1'b0;
            prv_skip <= 1'b0;
        end else begin
            hdr_skip <= all_waiting & hdr_behind & ~skipping;
            cur_skip <= all_waiting & cur_behind & ~skipping;
            prv_skip <= all_waiting & prv_behind & ~skipping;
        end
    end

    assign skipping = hdr_skip | cur_skip | prv_skip;

    // Start rule

    assign table_wanted = ctl_alive & (cfg_table_load | coef_req);
    assign start_due = all_waiting & numbers_match & ctl_alive & ~table_wanted;

    // A control reset clears the registers at once but reaches ctl_alive two edges later, so a
    // copy taken as it asserts may mix old and default bits. We stage the copy and start only if
    // ctl_alive has stayed high for three more cycles. The units see fld_start on their gated
    // clocks, so we also wait until every gate is open.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_cycles <= 2'd0;
        end else if (!start_due) begin
            staged_cycles <= 2'd0;
        end else if (staged_cycles != 2'd3) begin
            staged_cycles <= staged_cycles + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start_due & (staged_cycles == 2'd0)) begin
            staged_width <= cfg_width;
            staged_height <= cfg_height;
            staged_blocks <= cfg_blocks;
        end
    end

    assign start = start_due & (staged_cycles == 2'd3) & en_intake & en_out;

    assign table_free = ~fld_active & ~start;
    assign hdr_take = fld_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fld_start <= 1'b0;
            fld_active <= 1'b0;
        end else begin
            fld_start <= start;
            if (start) begin
                fld_active <= 1'b1;
            end else if (out_field_done) begin
                fld_active <= 1'b0;
            end
        end
    end

    // Status for the control domain
    // The control domain reads these in several registers and as parts of one word, so the core
    // reset clears them at a clock edge. st_field_active is a copy of fld_active for that reason.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            st_field_active <= 1'b0;
            st_field_count <= 16'd0;
        end else begin
            if (start) begin
                st_field_active <= 1'b1;
            end else if (out_field_done) begin
                st_field_active <= 1'b0;
            end
            if (out_field_done) begin
                st_field_count <= st_field_count + 16'd1;
            end
        end
    end

    // Field copies

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fld_width <= 12'd0;
            fld_height <= 10'd0;
            fld_blocks <= 4'd0;
        end else if (start) begin
            fld_width <= staged_width;
            fld_height <= staged_height;
            fld_blocks <= staged_blocks;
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
    // Held first beats are no work for the intake, since they wait in the port buffers on the
    // ungated clock. Only a skip needs the gate, to drop the stream that is behind.
    assign skip_due = all_waiting & ~numbers_match;
    assign busy_intake = field_work | skip_due | mv_valid | cur_valid | prv_valid | cur_busy | prv_busy;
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
