// Queue reads, line caches and pixel select (stages P0 to P4).
// P0 compares the plan against a shadow copy of the cache tags, grants the queue ports to the
// reads a pixel needs and then to prefetches, and issues the pixel once every beat is cached
// or read in that cycle. The shadow is written at grant time and the cache data three cycles
// later from the read registers, so a pixel's select in P3 needs no tag compare. P0 also owns
// line residency, slot release, the output credit and port A of every queue pair, which reads
// a second needed beat ahead of a pending write.
module frc_win_rd #(
    parameter int TAPS_PER_FIELD = 4
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            front_open,

    input  logic                            p0_valid,
    output logic                            p0_issue,
    input  logic                            p0_sof,
    input  logic                            p0_sol,
    input  logic                            p0_eol,
    input  logic                            p0_eos,
    input  logic                            p0_eof,
    input  logic [7:0]                      p0_coef_addr,
    input  logic [11:0]                     p0_need_cur,
    input  logic [11:0]                     p0_need_prv,
    input  logic                            p0_release,
    input  logic [11:0]                     p0_release_cur,
    input  logic [11:0]                     p0_release_prv,

    input  logic [TAPS_PER_FIELD-1:0]       p0_cur_used,
    input  logic [10*TAPS_PER_FIELD-1:0]    p0_cur_line,
    input  logic [9*TAPS_PER_FIELD-1:0]     p0_cur_base,
    input  logic [17:0]                     p0_cur_beat,
    input  logic [2:0]                      p0_cur_need,
    input  logic [2:0]                      p0_cur_prefetch1,
    input  logic [2:0]                      p0_cur_prefetch2,
    input  logic [2*TAPS_PER_FIELD-1:0]     p0_cur_cache,
    input  logic [1:0]                      p0_cur_entry,
    input  logic [1:0]                      p0_cur_pos,

    input  logic [TAPS_PER_FIELD-1:0]       p0_prv_used,
    input  logic [10*TAPS_PER_FIELD-1:0]    p0_prv_line,
    input  logic [9*TAPS_PER_FIELD-1:0]     p0_prv_base0,
    input  logic [9*TAPS_PER_FIELD-1:0]     p0_prv_base1,
    input  logic [3*TAPS_PER_FIELD-1:0]     p0_prv_pair,
    input  logic [17:0]                     p0_prv_beat,
    input  logic [2:0]                      p0_prv_need,
    input  logic [2:0]                      p0_prv_prefetch1,
    input  logic [2:0]                      p0_prv_prefetch2,
    input  logic [2:0]                      p0_prv_step,
    input  logic [2*TAPS_PER_FIELD-1:0]     p0_prv_cache,
    input  logic [1:0]                      p0_prv_entry_a,
    input  logic [1:0]                      p0_prv_entry_b,
    input  logic [1:0]                      p0_prv_pos,
    input  logic [1:0]                      p0_fl,
    input  logic [2:0]                      p0_fc,

    input  logic [11:0]                     written_cur,
    input  logic [11:0]                     written_prv,
    output logic [11:0]                     released_cur,
    output logic [11:0]                     released_prv,

    input  logic                            wr_valid,
    input  logic [8:0]                      wr_addr,
    input  logic [31:0]                     wr_y,
    input  logic [31:0]                     wr_c,
    output logic                            wr_ack,

    // Queue words hold three 10-bit samples, so read bits 31:30 are left unused.
    /* verilator lint_off UNUSEDSIGNAL */
    output logic                            cur_a_en,
    output logic                            cur_a_we,
    output logic [8:0]                      cur_a_addr,
    output logic [31:0]                     cur_a_wdata_y,
    output logic [31:0]                     cur_a_wdata_c,
    input  logic [31:0]                     cur_a_rdata_y,
    input  logic [31:0]                     cur_a_rdata_c,
    output logic                            cur_b_en,
    output logic [8:0]                      cur_b_addr,
    input  logic [31:0]                     cur_b_rdata_y,
    input  logic [31:0]                     cur_b_rdata_c,
    input  logic [1:0]                      prv_wr_en,
    input  logic [8:0]                      prv_wr_addr,
    input  logic [31:0]                     prv_wr_y,
    input  logic [31:0]                     prv_wr_c,
    output logic                            prv_wr_ack,

    output logic                            prv0_a_en,
    output logic                            prv0_a_we,
    output logic [8:0]                      prv0_a_addr,
    output logic [31:0]                     prv0_a_wdata_y,
    output logic [31:0]                     prv0_a_wdata_c,
    input  logic [31:0]                     prv0_a_rdata_y,
    input  logic [31:0]                     prv0_a_rdata_c,
    output logic                            prv1_a_en,
    output logic                            prv1_a_we,
    output logic [8:0]                      prv1_a_addr,
    output logic [31:0]                     prv1_a_wdata_y,
    output logic [31:0]                     prv1_a_wdata_c,
    input  logic [31:0]                     prv1_a_rdata_y,
    input  logic [31:0]                     prv1_a_rdata_c,
    output logic                            prv0_b_en,
    output logic [8:0]                      prv0_b_addr,
    input  logic [31:0]                     prv0_b_rdata_y,
    input  logic [31:0]                     prv0_b_rdata_c,
    output logic                            prv1_b_en,
    output logic [8:0]                      prv1_b_addr,
    input  logic [31:0]                     prv1_b_rdata_y,
    input  logic [31:0]                     prv1_b_rdata_c,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic [4:0]                      out_free,
    input  logic                            p9_valid,

    output logic                            p1_coef_valid,
    output logic [7:0]                      p1_coef_addr,

    output logic                            p4_valid,
    output logic [39:0]                     p4_cur_y,
    output logic [39:0]                     p4_cur_c,
    output logic [39:0]                     p4_prv_ya,
    output logic [39:0]                     p4_prv_yb,
    output logic [39:0]                     p4_prv_ca,
    output logic [39:0]                     p4_prv_cd,
    output logic [1:0]                      p4_fl,
    output logic [2:0]                      p4_fc,
    output logic                            p4_eol,
    output logic                            p4_sof,
    output logic                            p4_eof,

    output logic                            busy
);

    localparam int T = TAPS_PER_FIELD;
    localparam int N = 3 * T;

    function automatic logic [N-1:0] lowest(input logic [N-1:0] v);
        return v & (~v + N'(1));
    endfunction

    function automatic logic [3:0] index_of(input logic [N-1:0] onehot);
        logic [3:0] index;
        index = 4'd0;
        for (int k = 0; k < N; k++) begin
            if (onehot[k]) begin
                index = index | 4'(k);
            end
        end
        return index;
    endfunction

    function automatic logic [9:0] sample_of_word(input logic [29:0] word, input logic [1:0] pos);
        case (pos)
            2'd0: return word[9:0];
            2'd1: return word[19:10];
            default: return word[29:20];
        endcase
    endfunction

    // The needed samples sit within positions 0 to 4 of the two beats.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [9:0] sample_of_pair(input logic [59:0] words, input logic [2:0] pos);
    /* verilator lint_on UNUSEDSIGNAL */
        case (pos)
            3'd0: return words[9:0];
            3'd1: return words[19:10];
            3'd2: return words[29:20];
            3'd3: return words[39:30];
            default: return words[49:40];
        endcase
    endfunction

    function automatic logic [29:0] entry_of_cache(input logic [89:0] entries, input logic [1:0] entry);
        case (entry)
            2'd0: return entries[29:0];
            2'd1: return entries[59:30];
            default: return entries[89:60];
        endcase
    endfunction

    // Shadow tags
    logic [N-1:0]  cur_tag_valid;
    logic [9:0]    cur_tag_line [N];
    logic [5:0]    cur_tag_beat [N];
    logic [N-1:0]  prv_tag_valid;
    logic [9:0]    prv_tag_line [N];
    logic [5:0]    prv_tag_beat [N];

    // Line caches, entry 3c+e holds a beat j with j mod 3 = e of the line in cache c
    logic [29:0]   cur_cache_y [N];
    logic [29:0]   cur_cache_c [N];
    logic [29:0]   prv_cache_y [N];
    logic [29:0]   prv_cache_c [N];

    // Issue
    logic [N-1:0]  cur_hit;
    logic [N-1:0]  cur_miss;
    logic [N-1:0]  cur_need;
    logic [N-1:0]  cur_prefetch1;
    logic [N-1:0]  cur_prefetch2;
    logic [N-1:0]  prv_hit;
    logic [N-1:0]  prv_miss;
    logic [N-1:0]  prv_need [2];
    logic [N-1:0]  prv_prefetch1 [2];
    logic [N-1:0]  prv_prefetch2 [2];
    logic [8:0]    cur_addr [N];
    logic [8:0]    prv_addr [N];

    logic          written_cur_short;
    logic          written_prv_short;
    logic          resident;
    logic          go;
    logic          credit;
    logic [N-1:0]  cur_need_first;
    logic [N-1:0]  cur_need_rest;
    logic [N-1:0]  cur_b_grant;
    logic [N-1:0]  cur_a_grant;
    logic          cur_ok;
    logic [N-1:0]  prv_need_first [2];
    logic [N-1:0]  prv_need_rest [2];
    logic [N-1:0]  prv_b_grant [2];
    logic [N-1:0]  prv_prefetch_rest1 [2];
    logic [N-1:0]  prv_prefetch_rest2 [2];
    logic [N-1:0]  prv_a_grant [2];
    logic [N-1:0]  prv_a_read;
    logic          prv_ok;
    logic          issue;

    logic [8:0]    cur_b_addr_d;
    logic [8:0]    cur_a_addr_d;
    logic [8:0]    prv_b_addr_d [2];
    logic [8:0]    prv_a_addr_d [2];

    logic [T-1:0]  cur_src_b;
    logic [T-1:0]  cur_src_a;
    logic [T-1:0]  prv_src_a;
    logic [T-1:0]  prv_src_b;
    logic [T-1:0]  prv_port_a;
    logic [T-1:0]  prv_port_b;
    logic [T-1:0]  prv_pair_a;
    logic [2:0]    prv_onehot_a;
    logic [2:0]    prv_onehot_b;

    logic [4:0]    in_flight;

    // Cache fill tags, P1 to P3 (cur B, cur A, pair 0 B, pair 1 B, pair 0 A, pair 1 A)
    logic [5:0]    p1_fill;
    logic [3:0]    p1_fill_index [6];
    logic [5:0]    p2_fill;
    logic [3:0]    p2_fill_index [6];
    logic [5:0]    p3_fill;
    logic [3:0]    p3_fill_index [6];

    // Read registers at the macro pins
    logic [29:0]   p3_cur_b_y;
    logic [29:0]   p3_cur_b_c;
    logic [29:0]   p3_cur_a_y;
    logic [29:0]   p3_cur_a_c;
    logic [29:0]   p3_prv_b_y [2];
    logic [29:0]   p3_prv_b_c [2];
    logic [29:0]   p3_prv_a_y [2];
    logic [29:0]   p3_prv_a_c [2];

    // Plan, P1 to P3
    typedef struct packed {
        logic          sof;
        logic          eol;
        logic          eof;
        logic [T-1:0]  cur_src_b;
        logic [T-1:0]  cur_src_a;
        logic [2*T-1:0] cur_cache;
        logic [1:0]    cur_entry;
        logic [1:0]    cur_pos;
        logic [T-1:0]  prv_src_a;
        logic [T-1:0]  prv_src_b;
        logic [T-1:0]  prv_port_a;
        logic [T-1:0]  prv_port_b;
        logic [T-1:0]  prv_pair_a;
        logic [2*T-1:0] prv_cache;
        logic [1:0]    prv_entry_a;
        logic [1:0]    prv_entry_b;
        logic [1:0]    prv_pos;
        logic [1:0]    fl;
        logic [2:0]    fc;
    } plan_t;

    logic          p1_valid;
    logic          p2_valid;
    logic          p3_valid;
    plan_t         p1_plan;
    plan_t         p2_plan;
    plan_t         p3_plan;

    // Select
    logic [9:0]    cur_y_by_cache [T];
    logic [9:0]    cur_c_by_cache [T];
    logic [9:0]    prv_ya_by_cache [T];
    logic [9:0]    prv_yb_by_cache [T];
    logic [9:0]    prv_ca_by_cache [T];
    logic [9:0]    prv_cd_by_cache [T];
    logic [39:0]   cur_y_d;
    logic [39:0]   cur_c_d;
    logic [39:0]   prv_ya_d;
    logic [39:0]   prv_yb_d;
    logic [39:0]   prv_ca_d;
    logic [39:0]   prv_cd_d;

    // Tag compare and requests by cache entry
    always_comb begin
        for (int c = 0; c < T; c++) begin
            for (int e = 0; e < 3; e++) begin
                cur_hit[3*c+e] = cur_tag_valid[3*c+e]
                               & (cur_tag_line[3*c+e] == p0_cur_line[10*c +: 10])
                               & (cur_tag_beat[3*c+e] == p0_cur_beat[6*e +: 6]);
                cur_miss[3*c+e] = p0_cur_used[c] & ~cur_hit[3*c+e];
                cur_need[3*c+e] = cur_miss[3*c+e] & p0_cur_need[e];
                cur_prefetch1[3*c+e] = cur_miss[3*c+e] & p0_cur_prefetch1[e];
                cur_prefetch2[3*c+e] = cur_miss[3*c+e] & p0_cur_prefetch2[e];
                cur_addr[3*c+e] = p0_cur_base[9*c +: 9] + {7'd0, p0_cur_prefetch2[e], p0_cur_prefetch1[e]};

                prv_hit[3*c+e] = prv_tag_valid[3*c+e]
                               & (prv_tag_line[3*c+e] == p0_prv_line[10*c +: 10])
                               & (prv_tag_beat[3*c+e] == p0_prv_beat[6*e +: 6]);
                prv_miss[3*c+e] = p0_prv_used[c] & ~prv_hit[3*c+e];
                for (int p = 0; p < 2; p++) begin
                    prv_need[p][3*c+e] = prv_miss[3*c+e] & p0_prv_need[e] & (p0_prv_pair[3*c+e] == 1'(p));
                    prv_prefetch1[p][3*c+e] = prv_miss[3*c+e] & p0_prv_prefetch1[e] & (p0_prv_pair[3*c+e] == 1'(p));
                    prv_prefetch2[p][3*c+e] = prv_miss[3*c+e] & p0_prv_prefetch2[e] & (p0_prv_pair[3*c+e] == 1'(p));
                end
                prv_addr[3*c+e] = p0_prv_step[e] ? p0_prv_base1[9*c +: 9] : p0_prv_base0[9*c +: 9];
            end
        end
    end

    // Residency, port grants and issue
    assign written_cur_short = $signed(written_cur - p0_need_cur) < 0;
    assign written_prv_short = $signed(written_prv - p0_need_prv) < 0;
    assign resident = ~written_cur_short & ~written_prv_short;

    // Reads are granted while a pixel waits, so that a stall still fills the caches, but not
    // at a line start whose lines are not yet resident.
    assign go = p0_valid & (~p0_sol | resident);
    assign credit = in_flight < out_free;

    always_comb begin
        cur_need_first = lowest(cur_need);
        cur_need_rest = cur_need & ~cur_need_first;
        cur_a_grant = go ? lowest(cur_need_rest) : '0;
        if (!go) begin
            cur_b_grant = '0;
        end else if (|cur_need) begin
            cur_b_grant = cur_need_first;
        end else if (|cur_prefetch1) begin
            cur_b_grant = lowest(cur_prefetch1);
        end else begin
            cur_b_grant = lowest(cur_prefetch2);
        end
        cur_ok = (cur_need_rest & ~lowest(cur_need_rest)) == '0;

        prv_ok = 1'b1;
        for (int p = 0; p < 2; p++) begin
            prv_need_first[p] = lowest(prv_need[p]);
            prv_need_rest[p] = prv_need[p] & ~prv_need_first[p];
            if (!go) begin
                prv_b_grant[p] = '0;
            end else if (|prv_need[p]) begin
                prv_b_grant[p] = prv_need_first[p];
            end else if (|prv_prefetch1[p]) begin
                prv_b_grant[p] = lowest(prv_prefetch1[p]);
            end else begin
                prv_b_grant[p] = lowest(prv_prefetch2[p]);
            end
            prv_ok = prv_ok & ((prv_need_rest[p] & ~lowest(prv_need_rest[p])) == '0);
        end
    end

    // Port A of a pair takes a second needed read, else a prefetch while no write waits. A
    // pending write yields only to a read that lets the pixel issue in this cycle. In a stall it
    // goes first, because the intake rather than the read side limits narrow stripes.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            prv_prefetch_rest1[p] = prv_prefetch1[p] & ~prv_b_grant[p];
            prv_prefetch_rest2[p] = prv_prefetch2[p] & ~prv_b_grant[p];
            if (!go | (prv_wr_en[p] & ~issue)) begin
                prv_a_grant[p] = '0;
            end else if (|prv_need_rest[p]) begin
                prv_a_grant[p] = lowest(prv_need_rest[p]);
            end else if (prv_wr_en[p]) begin
                prv_a_grant[p] = '0;
            end else if (|prv_prefetch_rest1[p]) begin
                prv_a_grant[p] = lowest(prv_prefetch_rest1[p]);
            end else begin
                prv_a_grant[p] = lowest(prv_prefetch_rest2[p]);
            end
        end
        prv_a_read = prv_a_grant[0] | prv_a_grant[1];
    end

    // The P0 registers run on the front clock. A pixel issued while that gate is closed would
    // stay in P0 and issue again, so issue waits for the gate.
    assign issue = go & cur_ok & prv_ok & credit & front_open;
    assign p0_issue = issue;
    assign wr_ack = wr_valid & ~(|cur_a_grant);
    assign prv_wr_ack = (prv_wr_en[0] & ~(|prv_a_grant[0])) | (prv_wr_en[1] & ~(|prv_a_grant[1]));

    // Shadow tags follow the grants. Line numbers restart in the next stripe, so the last pixel
    // of a stripe clears them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_tag_valid <= '0;
            prv_tag_valid <= '0;
        end else if (issue & p0_eos) begin
            cur_tag_valid <= '0;
            prv_tag_valid <= '0;
        end else begin
            cur_tag_valid <= cur_tag_valid | cur_b_grant | cur_a_grant;
            prv_tag_valid <= prv_tag_valid | prv_b_grant[0] | prv_b_grant[1] | prv_a_read;
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < T; c++) begin
            for (int e = 0; e < 3; e++) begin
                if (cur_b_grant[3*c+e] | cur_a_grant[3*c+e]) begin
                    cur_tag_line[3*c+e] <= p0_cur_line[10*c +: 10];
                    cur_tag_beat[3*c+e] <= p0_cur_beat[6*e +: 6];
                end
                if (prv_b_grant[0][3*c+e] | prv_b_grant[1][3*c+e] | prv_a_read[3*c+e]) begin
                    prv_tag_line[3*c+e] <= p0_prv_line[10*c +: 10];
                    prv_tag_beat[3*c+e] <= p0_prv_beat[6*e +: 6];
                end
            end
        end
    end

    // Read addresses of the granted entries. A prefetch past the end of a window line reads the
    // next slot, maybe while it is written, but its tag never matches a needed beat.
    always_comb begin
        cur_b_addr_d = '0;
        cur_a_addr_d = '0;
        for (int p = 0; p < 2; p++) begin
            prv_b_addr_d[p] = '0;
            prv_a_addr_d[p] = '0;
        end
        for (int k = 0; k < N; k++) begin
            cur_b_addr_d = cur_b_addr_d | (cur_b_grant[k] ? cur_addr[k] : 9'd0);
            cur_a_addr_d = cur_a_addr_d | (cur_a_grant[k] ? cur_addr[k] : 9'd0);
            for (int p = 0; p < 2; p++) begin
                prv_b_addr_d[p] = prv_b_addr_d[p] | (prv_b_grant[p][k] ? prv_addr[k] : 9'd0);
                prv_a_addr_d[p] = prv_a_addr_d[p] | (prv_a_grant[p][k] ? prv_addr[k] : 9'd0);
            end
        end
    end

    // Sources of each cache's beats for the select in P3
    always_comb begin
        prv_onehot_a = 3'b001 << p0_prv_entry_a;
        prv_onehot_b = 3'b001 << p0_prv_entry_b;
        for (int c = 0; c < T; c++) begin
            cur_src_b[c] = |(cur_b_grant[3*c +: 3] & p0_cur_need);
            cur_src_a[c] = |cur_a_grant[3*c +: 3];
            prv_src_a[c] = |(prv_miss[3*c +: 3] & prv_onehot_a);
            prv_src_b[c] = |(prv_miss[3*c +: 3] & prv_onehot_b);
            prv_port_a[c] = |(prv_a_read[3*c +: 3] & prv_onehot_a);
            prv_port_b[c] = |(prv_a_read[3*c +: 3] & prv_onehot_b);
            prv_pair_a[c] = |(p0_prv_pair[3*c +: 3] & prv_onehot_a);
        end
    end

    // P1: queue ports, coefficient address, plan. The release reaches the intake a cycle after
    // issue and the intake's ready is registered, so a freed slot is written well after the last
    // read of its old line.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_b_en <= 1'b0;
            cur_a_en <= 1'b0;
            prv0_b_en <= 1'b0;
            prv1_b_en <= 1'b0;
            prv0_a_en <= 1'b0;
            prv1_a_en <= 1'b0;
            p1_fill <= 6'd0;
            p2_fill <= 6'd0;
            p3_fill <= 6'd0;
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
            p1_coef_valid <= 1'b0;
            in_flight <= 5'd0;
            released_cur <= 12'd0;
            released_prv <= 12'd0;
        end else begin
            cur_b_en <= |cur_b_grant;
            cur_a_en <= (|cur_a_grant) | wr_valid;
            prv0_b_en <= |prv_b_grant[0];
            prv1_b_en <= |prv_b_grant[1];
            prv0_a_en <= (|prv_a_grant[0]) | prv_wr_en[0];
            prv1_a_en <= (|prv_a_grant[1]) | prv_wr_en[1];
            p1_fill <= {|prv_a_grant[1], |prv_a_grant[0], |prv_b_grant[1], |prv_b_grant[0],
                        |cur_a_grant, |cur_b_grant};
            p2_fill <= p1_fill;
            p3_fill <= p2_fill;
            p1_valid <= issue;
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
            p1_coef_valid <= issue;
            in_flight <= in_flight + {4'd0, issue} - {4'd0, p9_valid};
            if (issue & p0_release) begin
                released_cur <= p0_release_cur;
                released_prv <= p0_release_prv;
            end
        end
    end

    always_ff @(posedge clk) begin
        cur_b_addr <= cur_b_addr_d;
        prv0_b_addr <= prv_b_addr_d[0];
        prv1_b_addr <= prv_b_addr_d[1];
        if (|cur_a_grant) begin
            cur_a_we <= 1'b0;
            cur_a_addr <= cur_a_addr_d;
        end else begin
            cur_a_we <= 1'b1;
            cur_a_addr <= wr_addr;
            cur_a_wdata_y <= wr_y;
            cur_a_wdata_c <= wr_c;
        end
        if (|prv_a_grant[0]) begin
            prv0_a_we <= 1'b0;
            prv0_a_addr <= prv_a_addr_d[0];
        end else if (prv_wr_en[0]) begin
            prv0_a_we <= 1'b1;
            prv0_a_addr <= prv_wr_addr;
            prv0_a_wdata_y <= prv_wr_y;
            prv0_a_wdata_c <= prv_wr_c;
        end
        if (|prv_a_grant[1]) begin
            prv1_a_we <= 1'b0;
            prv1_a_addr <= prv_a_addr_d[1];
        end else if (prv_wr_en[1]) begin
            prv1_a_we <= 1'b1;
            prv1_a_addr <= prv_wr_addr;
            prv1_a_wdata_y <= prv_wr_y;
            prv1_a_wdata_c <= prv_wr_c;
        end

        p1_fill_index[0] <= index_of(cur_b_grant);
        p1_fill_index[1] <= index_of(cur_a_grant);
        p1_fill_index[2] <= index_of(prv_b_grant[0]);
        p1_fill_index[3] <= index_of(prv_b_grant[1]);
        p1_fill_index[4] <= index_of(prv_a_grant[0]);
        p1_fill_index[5] <= index_of(prv_a_grant[1]);
        p2_fill_index <= p1_fill_index;
        p3_fill_index <= p2_fill_index;

        if (issue) begin
            p1_coef_addr <= p0_coef_addr;
            p1_plan <= '{
                sof: p0_sof,
                eol: p0_eol,
                eof: p0_eof,
                cur_src_b: cur_src_b,
                cur_src_a: cur_src_a,
                cur_cache: p0_cur_cache,
                cur_entry: p0_cur_entry,
                cur_pos: p0_cur_pos,
                prv_src_a: prv_src_a,
                prv_src_b: prv_src_b,
                prv_port_a: prv_port_a,
                prv_port_b: prv_port_b,
                prv_pair_a: prv_pair_a,
                prv_cache: p0_prv_cache,
                prv_entry_a: p0_prv_entry_a,
                prv_entry_b: p0_prv_entry_b,
                prv_pos: p0_prv_pos,
                fl: p0_fl,
                fc: p0_fc
            };
        end
        p2_plan <= p1_plan;
        p3_plan <= p2_plan;
    end

    // P3 read registers, loaded from the macros only
    always_ff @(posedge clk) begin
        if (p2_fill[0]) begin
            p3_cur_b_y <= cur_b_rdata_y[29:0];
            p3_cur_b_c <= cur_b_rdata_c[29:0];
        end
        if (p2_fill[1]) begin
            p3_cur_a_y <= cur_a_rdata_y[29:0];
            p3_cur_a_c <= cur_a_rdata_c[29:0];
        end
        if (p2_fill[2]) begin
            p3_prv_b_y[0] <= prv0_b_rdata_y[29:0];
            p3_prv_b_c[0] <= prv0_b_rdata_c[29:0];
        end
        if (p2_fill[3]) begin
            p3_prv_b_y[1] <= prv1_b_rdata_y[29:0];
            p3_prv_b_c[1] <= prv1_b_rdata_c[29:0];
        end
        if (p2_fill[4]) begin
            p3_prv_a_y[0] <= prv0_a_rdata_y[29:0];
            p3_prv_a_c[0] <= prv0_a_rdata_c[29:0];
        end
        if (p2_fill[5]) begin
            p3_prv_a_y[1] <= prv1_a_rdata_y[29:0];
            p3_prv_a_c[1] <= prv1_a_rdata_c[29:0];
        end
    end

    // Cache fill, three cycles after the grant
    always_ff @(posedge clk) begin
        for (int k = 0; k < N; k++) begin
            if (p3_fill[0] & (p3_fill_index[0] == 4'(k))) begin
                cur_cache_y[k] <= p3_cur_b_y;
                cur_cache_c[k] <= p3_cur_b_c;
            end else if (p3_fill[1] & (p3_fill_index[1] == 4'(k))) begin
                cur_cache_y[k] <= p3_cur_a_y;
                cur_cache_c[k] <= p3_cur_a_c;
            end
            if (p3_fill[2] & (p3_fill_index[2] == 4'(k))) begin
                prv_cache_y[k] <= p3_prv_b_y[0];
                prv_cache_c[k] <= p3_prv_b_c[0];
            end else if (p3_fill[3] & (p3_fill_index[3] == 4'(k))) begin
                prv_cache_y[k] <= p3_prv_b_y[1];
                prv_cache_c[k] <= p3_prv_b_c[1];
            end else if (p3_fill[4] & (p3_fill_index[4] == 4'(k))) begin
                prv_cache_y[k] <= p3_prv_a_y[0];
                prv_cache_c[k] <= p3_prv_a_c[0];
            end else if (p3_fill[5] & (p3_fill_index[5] == 4'(k))) begin
                prv_cache_y[k] <= p3_prv_a_y[1];
                prv_cache_c[k] <= p3_prv_a_c[1];
            end
        end
    end

    // Select by cache
    always_comb begin
        logic [29:0] word_y;
        logic [29:0] word_c;
        logic [59:0] pair_y;
        logic [59:0] pair_c;
        logic [2:0]  pos_ya;
        logic [2:0]  pos_yb;
        logic [2:0]  pos_cd;
        pos_ya = {1'b0, p3_plan.prv_pos} + {2'b00, p3_plan.fc[2]};
        pos_yb = pos_ya + {2'b00, p3_plan.fl != 2'd0};
        pos_cd = {1'b0, p3_plan.prv_pos} + ((p3_plan.fc != 3'd0) ? 3'd2 : 3'd0);
        for (int c = 0; c < T; c++) begin
            if (p3_plan.cur_src_b[c]) begin
                word_y = p3_cur_b_y;
                word_c = p3_cur_b_c;
            end else if (p3_plan.cur_src_a[c]) begin
                word_y = p3_cur_a_y;
                word_c = p3_cur_a_c;
            end else begin
                word_y = entry_of_cache({cur_cache_y[3*c+2], cur_cache_y[3*c+1], cur_cache_y[3*c]}, p3_plan.cur_entry);
                word_c = entry_of_cache({cur_cache_c[3*c+2], cur_cache_c[3*c+1], cur_cache_c[3*c]}, p3_plan.cur_entry);
            end
            cur_y_by_cache[c] = sample_of_word(word_y, p3_plan.cur_pos);
            cur_c_by_cache[c] = sample_of_word(word_c, p3_plan.cur_pos);

            if (p3_plan.prv_src_a[c] & p3_plan.prv_port_a[c]) begin
                pair_y[29:0] = p3_prv_a_y[p3_plan.prv_pair_a[c]];
                pair_c[29:0] = p3_prv_a_c[p3_plan.prv_pair_a[c]];
            end else if (p3_plan.prv_src_a[c]) begin
                pair_y[29:0] = p3_prv_b_y[p3_plan.prv_pair_a[c]];
                pair_c[29:0] = p3_prv_b_c[p3_plan.prv_pair_a[c]];
            end else begin
                pair_y[29:0] = entry_of_cache({prv_cache_y[3*c+2], prv_cache_y[3*c+1], prv_cache_y[3*c]}, p3_plan.prv_entry_a);
                pair_c[29:0] = entry_of_cache({prv_cache_c[3*c+2], prv_cache_c[3*c+1], prv_cache_c[3*c]}, p3_plan.prv_entry_a);
            end
            if (p3_plan.prv_src_b[c] & p3_plan.prv_port_b[c]) begin
                pair_y[59:30] = p3_prv_a_y[~p3_plan.prv_pair_a[c]];
                pair_c[59:30] = p3_prv_a_c[~p3_plan.prv_pair_a[c]];
            end else if (p3_plan.prv_src_b[c]) begin
                pair_y[59:30] = p3_prv_b_y[~p3_plan.prv_pair_a[c]];
                pair_c[59:30] = p3_prv_b_c[~p3_plan.prv_pair_a[c]];
            end else begin
                pair_y[59:30] = entry_of_cache({prv_cache_y[3*c+2], prv_cache_y[3*c+1], prv_cache_y[3*c]}, p3_plan.prv_entry_b);
                pair_c[59:30] = entry_of_cache({prv_cache_c[3*c+2], prv_cache_c[3*c+1], prv_cache_c[3*c]}, p3_plan.prv_entry_b);
            end
            prv_ya_by_cache[c] = sample_of_pair(pair_y, pos_ya);
            prv_yb_by_cache[c] = sample_of_pair(pair_y, pos_yb);
            prv_ca_by_cache[c] = sample_of_pair(pair_c, {1'b0, p3_plan.prv_pos});
            prv_cd_by_cache[c] = sample_of_pair(pair_c, pos_cd);
        end

        cur_y_d = '0;
        cur_c_d = '0;
        prv_ya_d = '0;
        prv_yb_d = '0;
        prv_ca_d = '0;
        prv_cd_d = '0;
        for (int i = 0; i < T; i++) begin
            for (int c = 0; c < T; c++) begin
                if (p3_plan.cur_cache[2*i +: 2] == 2'(c)) begin
                    cur_y_d[10*i +: 10] = cur_y_by_cache[c];
                    cur_c_d[10*i +: 10] = cur_c_by_cache[c];
                end
                if (p3_plan.prv_cache[2*i +: 2] == 2'(c)) begin
                    prv_ya_d[10*i +: 10] = prv_ya_by_cache[c];
                    prv_yb_d[10*i +: 10] = prv_yb_by_cache[c];
                    prv_ca_d[10*i +: 10] = prv_ca_by_cache[c];
                    prv_cd_d[10*i +: 10] = prv_cd_by_cache[c];
                end
            end
        end
    end

    // P4
    always_ff @(posedge clk) begin
        if (p3_valid) begin
            p4_cur_y <= cur_y_d;
            p4_cur_c <= cur_c_d;
            p4_prv_ya <= prv_ya_d;
            p4_prv_yb <= prv_yb_d;
            p4_prv_ca <= prv_ca_d;
            p4_prv_cd <= prv_cd_d;
            p4_fl <= p3_plan.fl;
            p4_fc <= p3_plan.fc;
            p4_eol <= p3_plan.eol;
            p4_sof <= p3_plan.sof;
            p4_eof <= p3_plan.eof;
        end
    end

    assign busy = (in_flight != 5'd0) | cur_a_en | prv0_a_en | prv1_a_en;

endmodule
