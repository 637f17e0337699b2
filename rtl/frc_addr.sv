// Read plan of each pixel, from its position and scaled vector to the queue words it needs.
// Four register stages turn the blend's output into line numbers, beats, cache indexes and
// queue addresses, so that the issue stage in frc_win_rd only compares tags and grants ports.
// Work is arranged by line cache (line number modulo the tap count) rather than by tap. The
// stripe's line ring is tracked here from the end-of-line flags, in step with the intakes.
module frc_addr #(
    parameter int TAPS_PER_FIELD = 4
) (
    input  logic                            clk,
    input  logic                            rst_n,

    input  logic [9:0]                      fld_height,
    input  logic                            fld_parity,

    input  logic                            fe_valid,
    output logic                            fe_ready,
    input  logic [10:0]                     fe_x,
    input  logic [9:0]                      fe_y,
    input  logic [10:0]                     fe_xs,
    input  logic signed [16:0]              fe_dx,
    input  logic signed [13:0]              fe_dy,
    input  logic                            fe_sof,
    // The stripe start is known from the end of the stripe before it.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                            fe_sos,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                            fe_sol,
    input  logic                            fe_eol,
    input  logic                            fe_eos,
    input  logic                            fe_eof,

    output logic                            p0_valid,
    input  logic                            p0_issue,
    output logic                            p0_sof,
    output logic                            p0_sol,
    output logic                            p0_eol,
    output logic                            p0_eos,
    output logic                            p0_eof,
    output logic [7:0]                      p0_coef_addr,
    output logic [11:0]                     p0_need_cur,
    output logic [11:0]                     p0_need_prv,
    output logic                            p0_release,
    output logic [11:0]                     p0_release_cur,
    output logic [11:0]                     p0_release_prv,

    output logic [TAPS_PER_FIELD-1:0]       p0_cur_used,
    output logic [10*TAPS_PER_FIELD-1:0]    p0_cur_line,
    output logic [9*TAPS_PER_FIELD-1:0]     p0_cur_base,
    output logic [17:0]                     p0_cur_beat,
    output logic [2:0]                      p0_cur_need,
    output logic [2:0]                      p0_cur_prefetch1,
    output logic [2:0]                      p0_cur_prefetch2,
    output logic [2*TAPS_PER_FIELD-1:0]     p0_cur_cache,
    output logic [1:0]                      p0_cur_entry,
    output logic [1:0]                      p0_cur_pos,

    output logic [TAPS_PER_FIELD-1:0]       p0_prv_used,
    output logic [10*TAPS_PER_FIELD-1:0]    p0_prv_line,
    output logic [9*TAPS_PER_FIELD-1:0]     p0_prv_base0,
    output logic [9*TAPS_PER_FIELD-1:0]     p0_prv_base1,
    output logic [3*TAPS_PER_FIELD-1:0]     p0_prv_pair,
    output logic [17:0]                     p0_prv_beat,
    output logic [2:0]                      p0_prv_need,
    output logic [2:0]                      p0_prv_prefetch1,
    output logic [2:0]                      p0_prv_prefetch2,
    output logic [2:0]                      p0_prv_step,
    output logic [2*TAPS_PER_FIELD-1:0]     p0_prv_cache,
    output logic [1:0]                      p0_prv_entry_a,
    output logic [1:0]                      p0_prv_entry_b,
    output logic [1:0]                      p0_prv_pos,
    output logic [1:0]                      p0_fl,
    output logic [2:0]                      p0_fc,

    output logic                            busy
);

    localparam int T = TAPS_PER_FIELD;
    localparam int FE_BITS = 52;

    // Values of v in -24..39 modulo the tap count
    function automatic logic [1:0] mod_taps(input logic signed [5:0] v);
        logic [6:0] shifted;
        shifted = 7'(v) + 7'd24;
        return 2'(shifted % 7'(T));
    endfunction

    function automatic logic [1:0] mod_three(input logic [2:0] v);
        return (v >= 3'd3) ? 2'(v - 3'd3) : v[1:0];
    endfunction

    // Line offset from y, clamped to the field
    function automatic logic signed [5:0] clamp_line(input logic signed [5:0] offset,
                                                     input logic [3:0] above,
                                                     input logic [3:0] below);
        logic signed [5:0] low;
        logic signed [5:0] high;
        low = -$signed({2'b00, above});
        high = $signed({2'b00, below});
        if (offset < low) begin
            return low;
        end else if (offset > high) begin
            return high;
        end
        return offset;
    endfunction

    logic                advance;

    // Input buffer
    logic [FE_BITS-1:0]  fifo_data [2];
    logic [1:0]          fifo_count;
    logic                fifo_wr;
    logic                fifo_rd;
    logic                ready_q;
    logic                push;
    logic                pop;
    logic [FE_BITS-1:0]  head;

    logic signed [8:0]   fe_q;
    logic [6:0]          fe_column;
    logic signed [10:0]  fe_line_pos;
    logic [1:0]          fe_y_cache;
    logic [3:0]          fe_above;
    logic [3:0]          fe_below;
    logic [9:0]          below;

    logic signed [8:0]   in_q;
    logic [6:0]          in_column;
    logic signed [10:0]  in_line_pos;
    logic [9:0]          in_y;
    logic [1:0]          in_y_cache;
    logic [3:0]          in_above;
    logic [3:0]          in_below;
    logic                in_sof;
    logic                in_sol;
    logic                in_eol;
    logic                in_eos;
    logic                in_eof;

    // Ring position at the buffer head
    logic [11:0]         ring_line;
    logic [3:0]          slot_cur;
    logic [4:0]          slot_prv;

    // F4a
    logic                f4a_valid;
    logic [4:0]          f4a_flags;
    logic signed [8:0]   f4a_q;
    logic [6:0]          f4a_column;
    logic signed [10:0]  f4a_line_pos;
    logic [9:0]          f4a_y;
    logic [1:0]          f4a_y_cache;
    logic [3:0]          f4a_above;
    logic [3:0]          f4a_below;
    logic [11:0]         f4a_ring_line;
    logic [3:0]          f4a_slot_cur;
    logic [4:0]          f4a_slot_prv;

    // F4b
    logic                f4b_valid;
    logic [4:0]          f4b_flags;
    logic [7:0]          f4b_u0;
    logic [5:0]          f4b_jc;
    logic [1:0]          f4b_cur_pos;
    logic signed [3:0]   f4b_db;
    logic [7:0]          f4b_coef_addr;
    logic [2:0]          f4b_fc;
    logic [9:0]          f4b_y;
    logic [1:0]          f4b_y_cache;
    logic [3:0]          f4b_above;
    logic [3:0]          f4b_below;
    logic [11:0]         f4b_need_cur;
    logic [11:0]         f4b_need_prv;
    logic                f4b_release;
    logic [11:0]         f4b_release_cur;
    logic [11:0]         f4b_release_prv;
    logic [3:0]          f4b_slot_cur;
    logic [4:0]          f4b_slot_prv;

    logic [11:0]         next_line;

    logic [5:0]          f4b_jb;
    logic [1:0]          f4b_r0;
    logic signed [5:0]   prv_start;
    logic signed [5:0]   prv_low;
    logic signed [5:0]   prv_high;
    logic [1:0]          prv_first;
    logic signed [5:0]   cur_low;
    logic signed [5:0]   cur_high;
    logic [1:0]          cur_first;
    logic signed [5:0]   prv_offset [T];
    logic signed [5:0]   cur_offset [T];
    logic [2*T-1:0]      prv_cache;
    logic [2*T-1:0]      cur_cache;

    // F4c
    logic                f4c_valid;
    logic [4:0]          f4c_flags;
    logic [5:0]          f4c_jb;
    logic [1:0]          f4c_r0;
    logic                f4c_straddle;
    logic [1:0]          f4c_entry_jb;
    logic [5:0]          f4c_jc;
    logic [1:0]          f4c_entry_jc;
    logic [1:0]          f4c_cur_pos;
    logic [7:0]          f4c_coef_addr;
    logic [2:0]          f4c_fc;
    logic [9:0]          f4c_y;
    logic [11:0]         f4c_need_cur;
    logic [11:0]         f4c_need_prv;
    logic                f4c_release;
    logic [11:0]         f4c_release_cur;
    logic [11:0]         f4c_release_prv;
    logic [3:0]          f4c_slot_cur;
    logic [4:0]          f4c_slot_prv;
    logic [6*T-1:0]      f4c_cur_offset;
    logic [T-1:0]        f4c_cur_used;
    logic [2*T-1:0]      f4c_cur_cache;
    logic [6*T-1:0]      f4c_prv_offset;
    logic [T-1:0]        f4c_prv_used;
    logic [2*T-1:0]      f4c_prv_cache;

    logic [4:0]          cur_slot [T];
    logic [4:0]          prv_slot [T];
    logic [10*T-1:0]     cur_line;
    logic [10*T-1:0]     prv_line;
    logic [1:0]          cur_role [3];
    logic [1:0]          prv_role [3];
    logic [17:0]         prv_beat;

    assign advance = ~p0_valid | p0_issue;

    // Input buffer, two entries so that fe_ready can come from a register
    assign push = fe_valid & fe_ready;
    assign pop = advance & (fifo_count != 2'd0);
    assign fe_ready = ready_q;
    assign head = fifo_data[fifo_rd];

    assign {in_q, in_column, in_line_pos, in_y, in_y_cache, in_above, in_below, in_sof, in_sol, in_eol, in_eos, in_eof} = head;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count <= 2'd0;
            fifo_wr <= 1'b0;
            fifo_rd <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            fifo_count <= fifo_count + {1'b0, push} - {1'b0, pop};
            ready_q <= (fifo_count + {1'b0, push} - {1'b0, pop}) < 2'd2;
            if (push) begin
                fifo_wr <= ~fifo_wr;
            end
            if (pop) begin
                fifo_rd <= ~fifo_rd;
            end
        end
    end

    // F4a terms are formed before the buffer, so that its read mux leads straight to the F4a
    // registers. The field copies used here cannot change while a pixel waits in the buffer.
    assign fe_q = 9'((fe_dx + 17'sd128) >>> 8);
    assign fe_column = 7'(fe_x - fe_xs);
    assign fe_line_pos = 11'((fe_dy + (fld_parity ? 14'sd0 : -14'sd512)) >>> 3);
    assign fe_y_cache = 2'(fe_y % 10'(T));
    assign fe_above = (fe_y > 10'd15) ? 4'd15 : fe_y[3:0];
    assign below = fld_height - 10'd1 - fe_y;
    assign fe_below = (below > 10'd15) ? 4'd15 : below[3:0];

    always_ff @(posedge clk) begin
        if (push) begin
            fifo_data[fifo_wr] <= {fe_q, fe_column, fe_line_pos, fe_y, fe_y_cache, fe_above, fe_below,
                                   fe_sof, fe_sol, fe_eol, fe_eos, fe_eof};
        end
    end

    // Line ring position of the pixel at the buffer head. It moves on by one slot at every end
    // of line, so the next stripe starts in the slot after the last line of this one, in the
    // same order as the intakes fill the ring. Tracking it here rather than at issue keeps the
    // plans that are already in flight behind a stripe end correct.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_line <= 12'd0;
            slot_cur <= 4'd0;
            slot_prv <= 5'd0;
        end else if (pop & in_eol) begin
            ring_line <= ring_line + 12'd1;
            slot_cur <= (slot_cur == 4'd14) ? 4'd0 : slot_cur + 4'd1;
            slot_prv <= (slot_prv == 5'd17) ? 5'd0 : slot_prv + 5'd1;
        end
    end

    // Valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f4a_valid <= 1'b0;
            f4b_valid <= 1'b0;
            f4c_valid <= 1'b0;
            p0_valid <= 1'b0;
        end else if (advance) begin
            f4a_valid <= fifo_count != 2'd0;
            f4b_valid <= f4a_valid;
            f4c_valid <= f4b_valid;
            p0_valid <= f4c_valid;
        end
    end

    // F4a
    always_ff @(posedge clk) begin
        if (advance) begin
            f4a_flags <= {in_sof, in_sol, in_eol, in_eos, in_eof};
            f4a_q <= in_q;
            f4a_column <= in_column;
            f4a_line_pos <= in_line_pos;
            f4a_y <= in_y;
            f4a_y_cache <= in_y_cache;
            f4a_above <= in_above;
            f4a_below <= in_below;
            f4a_ring_line <= ring_line;
            f4a_slot_cur <= slot_cur;
            f4a_slot_prv <= slot_prv;
        end
    end

    // F4b: lowest previous-field sample, current beat, whole line, ring counts
    assign next_line = f4a_ring_line + 12'd1;

    always_ff @(posedge clk) begin
        if (advance) begin
            f4b_flags <= f4a_flags;
            f4b_u0 <= {1'b0, f4a_column} + 8'd34 + {f4a_q[8], f4a_q[8:3], 1'b0};
            f4b_jc <= 6'(f4a_column / 7'd3);
            f4b_cur_pos <= 2'(f4a_column % 7'd3);
            f4b_db <= f4a_line_pos[10:7];
            f4b_coef_addr <= {fld_parity, f4a_line_pos[6:0]};
            f4b_fc <= f4a_q[2:0];
            f4b_y <= f4a_y;
            f4b_y_cache <= f4a_y_cache;
            f4b_above <= f4a_above;
            f4b_below <= f4a_below;
            f4b_need_cur <= f4a_ring_line + ((f4a_below >= 4'd2) ? 12'd3 : {8'd0, f4a_below} + 12'd1);
            f4b_need_prv <= f4a_ring_line + ((f4a_below >= 4'd8) ? 12'd9 : {8'd0, f4a_below} + 12'd1);
            f4b_release <= f4a_flags[3] | f4a_flags[1];
            f4b_release_cur <= f4a_flags[1] ? next_line : f4a_ring_line - {11'd0, f4a_above != 4'd0};
            f4b_release_prv <= f4a_flags[1] ? next_line : f4a_ring_line - ((f4a_above >= 4'd8) ? 12'd8 : {8'd0, f4a_above});
            f4b_slot_cur <= f4a_slot_cur;
            f4b_slot_prv <= f4a_slot_prv;
        end
    end

    // F4c: beat of the previous field, lines by cache, line offsets from y
    assign f4b_jb = 6'(f4b_u0 / 8'd3);
    assign f4b_r0 = 2'(f4b_u0 % 8'd3);

    always_comb begin
        prv_start = 6'(f4b_db) - 6'sd1;
        prv_low = clamp_line(prv_start, f4b_above, f4b_below);
        prv_high = clamp_line(prv_start + 6'(T - 1), f4b_above, f4b_below);
        prv_first = mod_taps(6'(f4b_y_cache) + prv_low);
        cur_low = clamp_line(-6'sd1, f4b_above, f4b_below);
        cur_high = clamp_line(6'(T - 2), f4b_above, f4b_below);
        cur_first = mod_taps(6'(f4b_y_cache) + cur_low);
        for (int c = 0; c < T; c++) begin
            prv_offset[c] = prv_low + 6'(mod_taps(6'(c) - 6'(prv_first)));
            cur_offset[c] = cur_low + 6'(mod_taps(6'(c) - 6'(cur_first)));
        end
        for (int i = 0; i < T; i++) begin
            prv_cache[2*i +: 2] = mod_taps(6'(f4b_y_cache) + clamp_line(prv_start + 6'(i), f4b_above, f4b_below));
            cur_cache[2*i +: 2] = mod_taps(6'(f4b_y_cache) + clamp_line(6'(i) - 6'sd1, f4b_above, f4b_below));
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            f4c_flags <= f4b_flags;
            f4c_jb <= f4b_jb;
            f4c_r0 <= f4b_r0;
            f4c_straddle <= (f4b_fc != 3'd0) & (f4b_r0 != 2'd0);
            f4c_entry_jb <= 2'(f4b_jb % 6'd3);
            f4c_jc <= f4b_jc;
            f4c_entry_jc <= 2'(f4b_jc % 6'd3);
            f4c_cur_pos <= f4b_cur_pos;
            f4c_coef_addr <= f4b_coef_addr;
            f4c_fc <= f4b_fc;
            f4c_y <= f4b_y;
            f4c_need_cur <= f4b_need_cur;
            f4c_need_prv <= f4b_need_prv;
            f4c_release <= f4b_release;
            f4c_release_cur <= f4b_release_cur;
            f4c_release_prv <= f4b_release_prv;
            f4c_slot_cur <= f4b_slot_cur;
            f4c_slot_prv <= f4b_slot_prv;
            for (int c = 0; c < T; c++) begin
                f4c_prv_offset[6*c +: 6] <= prv_offset[c];
                f4c_prv_used[c] <= prv_offset[c] <= prv_high;
                f4c_cur_offset[6*c +: 6] <= cur_offset[c];
                f4c_cur_used[c] <= cur_offset[c] <= cur_high;
            end
            f4c_prv_cache <= prv_cache;
            f4c_cur_cache <= cur_cache;
        end
    end

    // P0: line numbers, slots and queue addresses by cache, beats by entry
    always_comb begin
        logic signed [6:0] sum;
        for (int c = 0; c < T; c++) begin
            sum = 7'(f4c_slot_cur) + 7'(signed'(f4c_cur_offset[6*c +: 6]));
            if (sum < 0) begin
                sum = sum + 7'sd15;
            end else if (sum >= 7'sd15) begin
                sum = sum - 7'sd15;
            end
            cur_slot[c] = 5'(sum);
            cur_line[10*c +: 10] = f4c_y + 10'(signed'(f4c_cur_offset[6*c +: 6]));

            sum = 7'(f4c_slot_prv) + 7'(signed'(f4c_prv_offset[6*c +: 6]));
            if (sum < 0) begin
                sum = sum + 7'sd18;
            end else if (sum >= 7'sd18) begin
                sum = sum - 7'sd18;
            end
            prv_slot[c] = 5'(sum);
            prv_line[10*c +: 10] = f4c_y + 10'(signed'(f4c_prv_offset[6*c +: 6]));
        end
        for (int e = 0; e < 3; e++) begin
            cur_role[e] = mod_three(3'(e) + 3'd3 - {1'b0, f4c_entry_jc});
            prv_role[e] = mod_three(3'(e) + 3'd3 - {1'b0, f4c_entry_jb});
            prv_beat[6*e +: 6] = f4c_jb + 6'(prv_role[e]);
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            {p0_sof, p0_sol, p0_eol, p0_eos, p0_eof} <= f4c_flags;
            p0_coef_addr <= f4c_coef_addr;
            p0_need_cur <= f4c_need_cur;
            p0_need_prv <= f4c_need_prv;
            p0_release <= f4c_release;
            p0_release_cur <= f4c_release_cur;
            p0_release_prv <= f4c_release_prv;
            p0_cur_used <= f4c_cur_used;
            p0_cur_line <= cur_line;
            p0_cur_cache <= f4c_cur_cache;
            p0_cur_entry <= f4c_entry_jc;
            p0_cur_pos <= f4c_cur_pos;
            p0_prv_used <= f4c_prv_used;
            p0_prv_line <= prv_line;
            p0_prv_beat <= prv_beat;
            p0_prv_cache <= f4c_prv_cache;
            p0_prv_entry_a <= f4c_entry_jb;
            p0_prv_entry_b <= mod_three({1'b0, f4c_entry_jb} + 3'd1);
            p0_prv_pos <= f4c_r0;
            p0_fl <= f4c_fc[1:0];
            p0_fc <= f4c_fc;
            for (int c = 0; c < T; c++) begin
                p0_cur_base[9*c +: 9] <= 9'd34 * 9'(cur_slot[c]) + 9'(f4c_jc);
                p0_prv_base0[9*c +: 9] <= 9'd28 * 9'(prv_slot[c]) + 9'(f4c_jb[5:1]);
                p0_prv_base1[9*c +: 9] <= 9'd28 * 9'(prv_slot[c]) + 9'(f4c_jb[5:1]) + 9'd1;
                for (int e = 0; e < 3; e++) begin
                    p0_prv_pair[3*c + e] <= prv_beat[6*e] ^ prv_line[10*c];
                end
            end
            for (int e = 0; e < 3; e++) begin
                p0_cur_beat[6*e +: 6] <= f4c_jc + 6'(cur_role[e]);
                p0_cur_need[e] <= cur_role[e] == 2'd0;
                p0_cur_prefetch1[e] <= cur_role[e] == 2'd1;
                p0_cur_prefetch2[e] <= cur_role[e] == 2'd2;
                p0_prv_need[e] <= (prv_role[e] == 2'd0) | ((prv_role[e] == 2'd1) & f4c_straddle);
                p0_prv_prefetch1[e] <= (prv_role[e] == 2'd1) & ~f4c_straddle;
                p0_prv_prefetch2[e] <= prv_role[e] == 2'd2;
                p0_prv_step[e] <= (prv_role[e] == 2'd2) | ((prv_role[e] == 2'd1) & f4c_jb[0]);
            end
        end
    end

    assign busy = (fifo_count != 2'd0) | f4a_valid | f4b_valid | f4c_valid | p0_valid;

endmodule
