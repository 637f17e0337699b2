// Vector link intake. Headers go to the next-field register, and vectors are written into the vector
// RAM through the blend, which owns the port, once the blend has left the row four below in the same
// stripe. mv_ready is a register that predicts the kind of the next beat (a header after the last
// vector of a field, vectors once their field has started), so no beat is taken early. A header that
// the sequencer finds behind the window streams is dropped, and its vectors with it.
module frc_mv_in (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,
    input  logic        gate_open,

    input  logic        mv_valid,
    output logic        mv_ready,
    input  logic [31:0] mv_data,
    input  logic        mv_header,

    output logic        hdr_valid,
    output logic [7:0]  hdr_phase,
    output logic        hdr_parity,
    output logic [3:0]  hdr_number,
    input  logic        hdr_take,
    input  logic        hdr_skip,

    input  logic        fld_start,
    input  logic [11:0] fld_width,
    input  logic [9:0]  fld_height,
    input  logic [3:0]  fld_blocks,

    output logic        vec_wr_req,
    output logic [8:0]  vec_wr_addr,
    output logic [31:0] vec_wr_data,
    input  logic        vec_wr_grant,
    output logic        vec_parity,
    output logic [6:0]  vec_rows,
    input  logic        blend_parity,
    input  logic [6:0]  blend_row
);

    logic        ready_q;
    logic        accept;
    logic        take_header;
    logic        take_vector;
    logic        vec_owed;
    logic        vec_live;
    logic        buf_valid;
    logic [31:0] buf_data;
    logic        drain;
    logic        last_drain;
    logic        buf_valid_next;
    logic        hdr_valid_next;
    logic        vec_owed_next;
    logic        vec_live_next;

    logic [8:0]  cols;
    logic [6:0]  row_last;
    logic [8:0]  col_base;
    logic        stripe_last;
    logic [3:0]  own;
    logic [3:0]  col;
    logic [6:0]  row;
    logic        saved_phase;
    logic        row_end;
    logic        stripe_end;
    logic        needs_saved;
    logic        flow_ok;
    logic [8:0]  next_base;
    logic [3:0]  next_own;
    logic        next_last;

    // Link capture

    assign mv_ready = ready_q & gate_open;
    assign accept = mv_valid & mv_ready;
    assign take_header = accept & mv_header;

    // Vectors that arrive while no field takes them (after a core reset) are dropped.
    assign take_vector = accept & ~mv_header & vec_live;

    assign drain = vec_wr_grant & ~(needs_saved & ~saved_phase);
    assign last_drain = drain & stripe_end & stripe_last;

    assign buf_valid_next = take_vector | (buf_valid & ~drain);
    assign hdr_valid_next = take_header | (hdr_valid & ~hdr_take & ~hdr_skip);
    assign vec_owed_next = take_header | (vec_owed & ~last_drain & ~hdr_skip);
    assign vec_live_next = fld_start | (vec_live & ~last_drain);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            buf_valid <= 1'b0;
            hdr_valid <= 1'b0;
            vec_owed <= 1'b0;
            vec_live <= 1'b0;
        end else begin
            ready_q <= ~buf_valid_next & ~hdr_valid_next & (~vec_owed_next | vec_live_next);
            buf_valid <= buf_valid_next;
            hdr_valid <= hdr_valid_next;
            vec_owed <= vec_owed_next;
            vec_live <= vec_live_next;
        end
    end

    always_ff @(posedge clk) begin
        if (take_vector) begin
            buf_data <= mv_data;
        end
        if (take_header) begin
            hdr_phase <= mv_data[7:0];
            hdr_parity <= mv_data[8];
            hdr_number <= mv_data[15:12];
        end
    end

    // Field geometry

    always_ff @(posedge gclk) begin
        cols <= 9'((fld_width + 12'd7) >> 3);
        row_last <= 7'(((fld_height + 10'd7) >> 3) - 10'd1);
    end

    // Vector position

    assign row_end = (col == own - 4'd1);
    assign stripe_end = row_end & (row == row_last);
    assign needs_saved = ~stripe_last & (col == fld_blocks - 4'd1);

    assign next_base = col_base + {5'd0, fld_blocks};
    assign next_last = (next_base + {5'd0, fld_blocks}) >= cols;
    assign next_own = next_last ? 4'(cols - next_base) : fld_blocks;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            vec_parity <= 1'b0;
            col_base <= 9'd0;
            stripe_last <= 1'b0;
            own <= 4'd0;
            col <= 4'd0;
            row <= 7'd0;
            saved_phase <= 1'b0;
        end else if (fld_start) begin
            vec_parity <= 1'b0;
            col_base <= 9'd0;
            stripe_last <= 1'b0;
            own <= fld_blocks;
            col <= 4'd0;
            row <= 7'd0;
            saved_phase <= 1'b0;
        end else if (vec_wr_grant) begin
            saved_phase <= ~drain;
            if (drain) begin
                col <= row_end ? 4'd0 : col + 4'd1;
                if (row_end) begin
                    row <= stripe_end ? 7'd0 : row + 7'd1;
                end
                if (stripe_end) begin
                    vec_parity <= ~vec_parity;
                    col_base <= next_base;
                    stripe_last <= next_last;
                    own <= next_own;
                end
            end
        end
    end

    assign vec_rows = row;

    // RAM write request

    assign flow_ok = (vec_parity == blend_parity) & ({1'b0, row} <= {1'b0, blend_row} + 8'd3);
    assign vec_wr_req = buf_valid & gate_open & flow_ok;
    assign vec_wr_addr = saved_phase ? {1'b1, ~vec_parity, row} : {3'b000, row[1:0], col};
    assign vec_wr_data = buf_data;

endmodule
