// Per-pixel vector blend and temporal scaling. A fetcher reads the two block rows of every block
// column that a stripe line needs, blends each pair vertically and queues the result, so the pixel
// walker keeps only the left and right column and takes one from the queue at each block boundary
// (two at a line start). The horizontal blend, the phase multiply and the clamps follow in a pipeline
// that stalls as a whole on the registered ready of a two-entry skid buffer.
module frc_blend (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               fld_start,
    input  logic [11:0]        fld_width,
    input  logic [9:0]         fld_height,
    input  logic [3:0]         fld_blocks,
    input  logic [7:0]         fld_phase,

    output logic               ram_en,
    output logic               ram_we,
    output logic [8:0]         ram_addr,
    output logic [31:0]        ram_wdata,
    input  logic [31:0]        ram_rdata,

    input  logic               vec_wr_req,
    input  logic [8:0]         vec_wr_addr,
    input  logic [31:0]        vec_wr_data,
    output logic               vec_wr_grant,
    input  logic               vec_parity,
    input  logic [6:0]         vec_rows,
    output logic               blend_parity,
    output logic [6:0]         blend_row,

    output logic               fe_valid,
    input  logic               fe_ready,
    output logic [10:0]        fe_x,
    output logic [9:0]         fe_y,
    output logic [10:0]        fe_xs,
    output logic signed [16:0] fe_dx,
    output logic signed [13:0] fe_dy,
    output logic               fe_sof,
    output logic               fe_sos,
    output logic               fe_sol,
    output logic               fe_eol,
    output logic               fe_eos,
    output logic               fe_eof
);

    localparam int DEPTH = 4;

    // Field geometry

    logic [8:0]  cols;
    logic [8:0]  cols_reach;
    logic [6:0]  row_last;
    logic [9:0]  line_last;
    logic [10:0] width_last;
    logic [7:0]  stripe_step;

    always_ff @(posedge clk) begin
        cols <= 9'((fld_width + 12'd7) >> 3);
        cols_reach <= 9'(((fld_width + 12'd3) >> 3) + 12'd1);
        row_last <= 7'(((fld_height + 10'd7) >> 3) - 10'd1);
        line_last <= fld_height - 10'd1;
        width_last <= 11'(fld_width - 12'd1);
        stripe_step <= {1'b0, fld_blocks, 3'b000};
    end

    // Column fetch

    logic        fetch_run;
    logic        fetch_first;
    logic [8:0]  fetch_base;
    logic [3:0]  fetch_own;
    logic [3:0]  fetch_item_last;
    logic        fetch_last;
    logic [9:0]  fetch_y;
    logic [6:0]  fetch_rb_raw;
    logic [6:0]  fetch_rb;
    logic [2:0]  fetch_wy;
    logic [3:0]  fetch_item;
    logic        fetch_half;
    logic [2:0]  owed;
    logic        rows_ok;
    logic        fetch_issue;
    logic        line_end;
    logic        stripe_end;
    logic [6:0]  fetch_row;
    logic [3:0]  own_index;
    logic [8:0]  fetch_addr;
    logic [8:0]  next_base;
    logic        next_last;
    logic [3:0]  next_own;
    logic [3:0]  next_item_last;
    logic [6:0]  rb_step;
    logic [1:0]  pops;

    assign rows_ok = (vec_parity != blend_parity) | (vec_rows > fetch_rb);
    assign fetch_issue = fetch_run & (fetch_half | (rows_ok & (owed != 3'(DEPTH))));
    assign line_end = fetch_half & (fetch_item == fetch_item_last);
    assign stripe_end = line_end & (fetch_y == line_last);

    assign next_base = fetch_base + {5'd0, fld_blocks};
    assign next_last = (next_base + {5'd0, fld_blocks}) >= cols;
    assign next_own = next_last ? 4'(cols - next_base) : fld_blocks;
    assign next_item_last = next_last ? 4'(cols_reach - next_base) : fld_blocks;
    assign rb_step = fetch_rb_raw + 7'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_run <= 1'b0;
            fetch_first <= 1'b0;
            blend_parity <= 1'b0;
            fetch_base <= 9'd0;
            fetch_own <= 4'd0;
            fetch_item_last <= 4'd0;
            fetch_last <= 1'b0;
            fetch_y <= 10'd0;
            fetch_rb_raw <= 7'd0;
            blend_row <= 7'd0;
            fetch_rb <= 7'd0;
            fetch_wy <= 3'd0;
            fetch_item <= 4'd0;
            fetch_half <= 1'b0;
            owed <= 3'd0;
        end else if (fld_start) begin
            fetch_run <= 1'b1;
            fetch_first <= 1'b1;
            blend_parity <= 1'b0;
            fetch_base <= 9'd0;
            fetch_own <= fld_blocks;
            fetch_item_last <= fld_blocks;
            fetch_last <= 1'b0;
            fetch_y <= 10'd0;
            fetch_rb_raw <= 7'd0;
            blend_row <= 7'd0;
            fetch_rb <= 7'd0;
            fetch_wy <= 3'd4;
            fetch_item <= 4'd0;
            fetch_half <= 1'b0;
            owed <= 3'd0;
        end else begin
            owed <= owed + {2'd0, fetch_issue & ~fetch_half} - {1'b0, pops};
            if (fetch_issue) begin
                fetch_half <= ~fetch_half;
                if (fetch_half) begin
                    fetch_item <= line_end ? 4'd0 : fetch_item + 4'd1;
                end
                if (line_end) begin
                    fetch_y <= stripe_end ? 10'd0 : fetch_y + 10'd1;
                    fetch_wy <= stripe_end ? 3'd4 : fetch_wy + 3'd1;
                    if (stripe_end) begin
                        fetch_rb_raw <= 7'd0;
                        blend_row <= 7'd0;
                        fetch_rb <= 7'd0;
                    end else if (fetch_wy == 3'd7) begin
                        fetch_rb_raw <= rb_step;
                        blend_row <= fetch_rb_raw;
                        fetch_rb <= (rb_step > row_last) ? row_last : rb_step;
                    end
                end
                if (stripe_end) begin
                    fetch_run <= ~fetch_last;
                    fetch_first <= 1'b0;
                    blend_parity <= ~blend_parity;
                    fetch_base <= next_base;
                    fetch_own <= next_own;
                    fetch_item_last <= next_item_last;
                    fetch_last <= next_last;
                end
            end
        end
    end

    // Item 0 is the column left of the stripe, from the saved bank (stripe 0 clamps it to its own
    // first column). Items past the picture's last block column clamp to it.
    assign fetch_row = fetch_half ? fetch_rb : blend_row;
    assign own_index = (fetch_item == 4'd0) ? 4'd0
                     : (fetch_item > fetch_own) ? fetch_own - 4'd1
                     : fetch_item - 4'd1;
    assign fetch_addr = ((fetch_item == 4'd0) & ~fetch_first) ? {1'b1, blend_parity, fetch_row}
                      : {3'b000, fetch_row[1:0], own_index};

    // RAM port

    logic       read_1;
    logic       read_2;
    logic       read_3;
    logic       half_1;
    logic       half_2;
    logic       half_3;
    logic [2:0] wy_1;
    logic [2:0] wy_2;
    logic [2:0] wy_3;

    assign vec_wr_grant = vec_wr_req & ~fetch_issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_en <= 1'b0;
            ram_we <= 1'b0;
            read_1 <= 1'b0;
            read_2 <= 1'b0;
            read_3 <= 1'b0;
        end else begin
            ram_en <= fetch_issue | vec_wr_req;
            ram_we <= ~fetch_issue & vec_wr_req;
            read_1 <= fetch_issue;
            read_2 <= read_1;
            read_3 <= read_2;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_issue | vec_wr_req) begin
            ram_addr <= fetch_issue ? fetch_addr : vec_wr_addr;
        end
        if (vec_wr_grant) begin
            ram_wdata <= vec_wr_data;
        end
        half_1 <= fetch_half;
        half_2 <= half_1;
        half_3 <= half_2;
        wy_1 <= fetch_wy;
        wy_2 <= wy_1;
        wy_3 <= wy_2;
    end

    // Vertical blend

    logic [31:0]        read_data;
    logic [31:0]        upper;
    logic signed [18:0] step_x;
    logic signed [18:0] step_y;
    logic signed [18:0] weight_y;
    logic signed [18:0] column_x;
    logic signed [18:0] column_y;
    logic               push;

    always_ff @(posedge clk) begin
        if (read_2) begin
            read_data <= ram_rdata;
        end
        if (read_3 & ~half_3) begin
            upper <= read_data;
        end
    end

    // (8 - wy) A + wy B is taken as 8 A + wy (B - A). The terms may wrap in 19 bits, the sum does not.
    assign weight_y = {16'd0, wy_3};
    assign step_x = 19'(signed'(read_data[15:0])) - 19'(signed'(upper[15:0]));
    assign step_y = 19'(signed'(read_data[31:16])) - 19'(signed'(upper[31:16]));
    assign column_x = 19'(signed'(upper[15:0])) * 19'sd8 + step_x * weight_y;
    assign column_y = 19'(signed'(upper[31:16])) * 19'sd8 + step_y * weight_y;
    assign push = read_3 & half_3;

    // Column queue

    logic [37:0] queue [DEPTH];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;
    logic [37:0] queue_head;
    logic [37:0] queue_next;

    always_ff @(posedge clk) begin
        if (push) begin
            queue[queue_write] <= {column_y, column_x};
        end
    end

    assign queue_head = queue[queue_read];
    assign queue_next = queue[queue_read + 2'd1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else if (fld_start) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_write <= queue_write + {1'b0, push};
            queue_read <= queue_read + pops;
            queue_count <= queue_count + {2'd0, push} - {1'b0, pops};
        end
    end

    // Pixel walk

    logic               advance;
    logic               walk_run;
    logic               walk_first;
    logic               walk_last;
    logic               walk_sol;
    logic [10:0]        walk_x;
    logic [9:0]         walk_y;
    logic [10:0]        walk_xs;
    logic [10:0]        walk_xe;
    logic [2:0]         walk_wx;
    logic [37:0]        left;
    logic [37:0]        right;
    logic               columns_ok;
    logic               step;
    logic               walk_eol;
    logic               walk_eos;
    logic [37:0]        left_in;
    logic [37:0]        right_in;
    logic [11:0]        next_xs;
    logic               next_walk_last;

    assign columns_ok = walk_sol ? (queue_count >= 3'd2)
                      : (walk_wx == 3'd0) ? (queue_count != 3'd0)
                      : 1'b1;
    assign step = advance & walk_run & columns_ok;
    assign pops = ~step ? 2'd0
                : walk_sol ? 2'd2
                : (walk_wx == 3'd0) ? 2'd1
                : 2'd0;

    assign left_in = walk_sol ? queue_head : (walk_wx == 3'd0) ? right : left;
    assign right_in = walk_sol ? queue_next : (walk_wx == 3'd0) ? queue_head : right;

    assign walk_eol = (walk_x == walk_xe);
    assign walk_eos = walk_eol & (walk_y == line_last);

    assign next_xs = {1'b0, walk_xe} + 12'd1;
    assign next_walk_last = (next_xs + {4'd0, stripe_step} + 12'd4) >= fld_width;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_run <= 1'b0;
            walk_first <= 1'b0;
            walk_last <= 1'b0;
            walk_sol <= 1'b0;
            walk_x <= 11'd0;
            walk_y <= 10'd0;
            walk_xs <= 11'd0;
            walk_xe <= 11'd0;
            walk_wx <= 3'd0;
        end else if (fld_start) begin
            walk_run <= 1'b1;
            walk_first <= 1'b1;
            walk_last <= 1'b0;
            walk_sol <= 1'b1;
            walk_x <= 11'd0;
            walk_y <= 10'd0;
            walk_xs <= 11'd0;
            walk_xe <= {4'd0, fld_blocks, 3'b000} - 11'd5;
            walk_wx <= 3'd4;
        end else if (step) begin
            walk_sol <= walk_eol;
            if (!walk_eol) begin
                walk_x <= walk_x + 11'd1;
                walk_wx <= walk_wx + 3'd1;
            end else if (!walk_eos) begin
                walk_x <= walk_xs;
                walk_wx <= walk_first ? 3'd4 : 3'd0;
                walk_y <= walk_y + 10'd1;
            end else begin
                walk_run <= ~walk_last;
                walk_first <= 1'b0;
                walk_last <= next_walk_last;
                walk_x <= next_xs[10:0];
                walk_wx <= 3'd0;
                walk_y <= 10'd0;
                walk_xs <= next_xs[10:0];
                walk_xe <= next_walk_last ? width_last : next_xs[10:0] + {3'd0, stripe_step} - 11'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step) begin
            left <= left_in;
            right <= right_in;
        end
    end

    // F1: column difference

    logic                p1_valid;
    logic signed [18:0]  p1_base_x;
    logic signed [18:0]  p1_base_y;
    logic signed [19:0]  p1_diff_x;
    logic signed [19:0]  p1_diff_y;
    logic [2:0]          p1_wx;
    logic [10:0]         p1_x;
    logic [9:0]          p1_y;
    logic [10:0]         p1_xs;
    logic [5:0]          p1_flags;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
        end else if (advance) begin
            p1_valid <= step;
        end
    end

    always_ff @(posedge clk) begin
        if (step) begin
            p1_base_x <= signed'(left_in[18:0]);
            p1_base_y <= signed'(left_in[37:19]);
            p1_diff_x <= 20'(signed'(right_in[18:0])) - 20'(signed'(left_in[18:0]));
            p1_diff_y <= 20'(signed'(right_in[37:19])) - 20'(signed'(left_in[37:19]));
            p1_wx <= walk_wx;
            p1_x <= walk_x;
            p1_y <= walk_y;
            p1_xs <= walk_xs;
            p1_flags <= {walk_eos & walk_last,
                         walk_eos,
                         walk_eol,
                         walk_sol,
                         walk_sol & (walk_y == 10'd0),
                         walk_sol & (walk_y == 10'd0) & walk_first};
        end
    end

    // F2: horizontal blend

    logic                p2_valid;
    logic signed [15:0]  p2_vx;
    logic signed [15:0]  p2_vy;
    logic [10:0]         p2_x;
    logic [9:0]          p2_y;
    logic [10:0]         p2_xs;
    logic [5:0]          p2_flags;
    logic signed [22:0]  weight_x;
    logic signed [22:0]  blend_x;
    logic signed [22:0]  blend_y;

    assign weight_x = {20'd0, p1_wx};
    assign blend_x = 23'(p1_base_x) * 23'sd8 + 23'(p1_diff_x) * weight_x + 23'sd32;
    assign blend_y = 23'(p1_base_y) * 23'sd8 + 23'(p1_diff_y) * weight_x + 23'sd32;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_valid <= 1'b0;
        end else if (advance) begin
            p2_valid <= p1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance & p1_valid) begin
            p2_vx <= 16'(blend_x >>> 6);
            p2_vy <= 16'(blend_y >>> 6);
            p2_x <= p1_x;
            p2_y <= p1_y;
            p2_xs <= p1_xs;
            p2_flags <= p1_flags;
        end
    end

    // F3: phase multiply

    logic                p3_valid;
    logic signed [23:0]  p3_px;
    logic signed [23:0]  p3_py;
    logic [10:0]         p3_x;
    logic [9:0]          p3_y;
    logic [10:0]         p3_xs;
    logic [5:0]          p3_flags;
    logic signed [23:0]  phase;

    assign phase = {16'd0, fld_phase};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p3_valid <= 1'b0;
        end else if (advance) begin
            p3_valid <= p2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance & p2_valid) begin
            p3_px <= 24'(p2_vx) * phase;
            p3_py <= 24'(p2_vy) * phase;
            p3_x <= p2_x;
            p3_y <= p2_y;
            p3_xs <= p2_xs;
            p3_flags <= p2_flags;
        end
    end

    // Clamps and skid buffer

    logic signed [16:0] clamp_dx;
    logic signed [13:0] clamp_dy;
    logic [68:0]        skid_in;
    logic [68:0]        spare;
    logic               spare_valid;
    logic               main_open;
    logic               take;

    assign clamp_dx = (p3_px > 24'sd32768) ? 17'sd32768
                    : (p3_px < -24'sd32768) ? -17'sd32768
                    : p3_px[16:0];
    assign clamp_dy = (p3_py > 24'sd6144) ? 14'sd6144
                    : (p3_py < -24'sd6144) ? -14'sd6144
                    : p3_py[13:0];

    assign skid_in = {p3_flags, p3_x, p3_y, p3_xs, clamp_dx, clamp_dy};
    assign advance = ~spare_valid;
    assign take = advance & p3_valid;
    assign main_open = ~fe_valid | fe_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (main_open) begin
            fe_valid <= spare_valid | take;
            spare_valid <= 1'b0;
        end else if (take) begin
            spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (main_open & (spare_valid | take)) begin
            {fe_eof, fe_eos, fe_eol, fe_sol, fe_sos, fe_sof, fe_x, fe_y, fe_xs, fe_dx, fe_dy}
                <= spare_valid ? spare : skid_in;
        end
        if (~main_open & take) begin
            spare <= skid_in;
        end
    end

endmodule
