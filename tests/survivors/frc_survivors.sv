// Second top beside the testbench: root gates, queue reads, cache fills and line counts inside the dut
`timescale 1ns / 1ps

module frc_survivors;

    localparam int T = 4;
    localparam int N = 3 * T;
    localparam int GROUPS = 4;
    // A gate enable is a register with a hang-over of three cycles, so it follows its group's work
    // by one cycle and stays up for four.
    localparam int HANG_OVER = 3;
    localparam int AFTER_WORK = HANG_OVER + 1;

    string group_name [GROUPS] = '{"intake", "front end", "back end", "output"};

    logic clk;
    logic core_rst_n;
    logic [GROUPS-1:0] enable;
    logic [GROUPS-1:0] work;
    logic fld_active;
    logic field_done;

    assign clk = frc_tb.clk;
    assign core_rst_n = frc_tb.dut.core_rst_n;
    assign enable = {frc_tb.dut.u_seq.en_out, frc_tb.dut.u_seq.en_back, frc_tb.dut.u_seq.en_front,
                     frc_tb.dut.u_seq.en_intake};
    assign work = {frc_tb.dut.u_seq.busy_out, frc_tb.dut.u_seq.busy_back, frc_tb.dut.u_seq.busy_front,
                   frc_tb.dut.u_seq.busy_intake};
    assign fld_active = frc_tb.dut.u_seq.fld_active;
    assign field_done = frc_tb.dut.u_seq.out_field_done;

    // Findings

    int failures [string];
    string first_failure [string];

    function automatic void finding(string check, string text);
        if (!failures.exists(check)) begin
            failures[check] = 0;
            first_failure[check] = $sformatf("%s (cycle %0d)", text, frc_tb.cycle);
            $display("frc_survivors: FAIL %s: %s (cycle %0d)", check, text, frc_tb.cycle);
        end
        failures[check]++;
    endfunction

    // Root gates

    logic [AFTER_WORK-1:0] work_history [GROUPS];
    int since_end = AFTER_WORK;
    int field_ends = 0;
    longint closed_cycles [GROUPS];

    initial begin
        for (int g = 0; g < GROUPS; g++) begin
            work_history[g] = '0;
            closed_cycles[g] = 0;
        end
    end

    function automatic int cycles_since(logic [AFTER_WORK-1:0] history);
        for (int k = 0; k < AFTER_WORK; k++) begin
            if (history[k]) begin
                return k + 1;
            end
        end
        return AFTER_WORK + 1;
    endfunction

    always @(negedge clk) begin : gates
        if (core_rst_n !== 1'b1) begin
            for (int g = 0; g < GROUPS; g++) begin
                work_history[g] = '0;
            end
            since_end = AFTER_WORK;
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                if (enable[g] !== 1'b1 && fld_active === 1'b1) begin
                    finding("gates", $sformatf("the %s gate is closed while a field is active", group_name[g]));
                end
                if (enable[g] !== 1'b1 && since_end <= HANG_OVER) begin
                    finding("gates", $sformatf("the %s gate is closed %0d cycles after a field's end cycle",
                                               group_name[g], since_end));
                end
                if (enable[g] !== 1'b1 && work_history[g] != '0) begin
                    finding("gates", $sformatf("the %s gate is closed %0d cycles after its group's last work",
                                               group_name[g], cycles_since(work_history[g])));
                end
                if (enable[g] !== 1'b0 && work_history[g] == '0) begin
                    finding("gates", $sformatf("the %s gate is open after %0d cycles without work",
                                               group_name[g], AFTER_WORK));
                end
                closed_cycles[g] += (enable[g] === 1'b0);
                work_history[g] = {work_history[g][AFTER_WORK-2:0], work[g] === 1'b1};
            end
            if (field_done === 1'b1) begin
                field_ends++;
                since_end = 1;
            end else if (since_end < AFTER_WORK) begin
                since_end++;
            end
        end
    end

    // Queue reads

    logic [N-1:0]   cur_b_grant;
    logic [N-1:0]   cur_a_grant;
    logic [N-1:0]   prv_b_grant [2];
    logic [N-1:0]   prv_a_grant [2];
    logic [T-1:0]   cur_used;
    logic [10*T-1:0] cur_line;
    logic [17:0]    cur_beat;
    logic [2:0]     cur_need;
    logic [2:0]     cur_fetch;
    logic [T-1:0]   prv_used;
    logic [10*T-1:0] prv_line;
    logic [17:0]    prv_beat;
    logic [2:0]     prv_need;
    logic [2:0]     prv_fetch;
    logic [N-1:0]   prv_pair;
    logic [1:0]     prv_write;
    logic           issue;
    logic           stripe_end;

    assign cur_b_grant = frc_tb.dut.u_win_rd.cur_b_grant;
    assign cur_a_grant = frc_tb.dut.u_win_rd.cur_a_grant;
    assign prv_b_grant[0] = frc_tb.dut.u_win_rd.prv_b_grant[0];
    assign prv_b_grant[1] = frc_tb.dut.u_win_rd.prv_b_grant[1];
    assign prv_a_grant[0] = frc_tb.dut.u_win_rd.prv_a_grant[0];
    assign prv_a_grant[1] = frc_tb.dut.u_win_rd.prv_a_grant[1];
    assign cur_used = frc_tb.dut.u_win_rd.p0_cur_used;
    assign cur_line = frc_tb.dut.u_win_rd.p0_cur_line;
    assign cur_beat = frc_tb.dut.u_win_rd.p0_cur_beat;
    assign cur_need = frc_tb.dut.u_win_rd.p0_cur_need;
    assign cur_fetch = frc_tb.dut.u_win_rd.p0_cur_prefetch1 | frc_tb.dut.u_win_rd.p0_cur_prefetch2;
    assign prv_used = frc_tb.dut.u_win_rd.p0_prv_used;
    assign prv_line = frc_tb.dut.u_win_rd.p0_prv_line;
    assign prv_beat = frc_tb.dut.u_win_rd.p0_prv_beat;
    assign prv_need = frc_tb.dut.u_win_rd.p0_prv_need;
    assign prv_fetch = frc_tb.dut.u_win_rd.p0_prv_prefetch1 | frc_tb.dut.u_win_rd.p0_prv_prefetch2;
    assign prv_pair = frc_tb.dut.u_win_rd.p0_prv_pair;
    assign prv_write = frc_tb.dut.u_win_rd.prv_wr_en;
    assign issue = frc_tb.dut.u_win_rd.issue;
    assign stripe_end = frc_tb.dut.u_win_rd.p0_eos;

    // Cache tags as the grants leave them
    logic [N-1:0] cur_held = '0;
    logic [9:0]   cur_held_line [N];
    logic [5:0]   cur_held_beat [N];
    logic [N-1:0] prv_held = '0;
    logic [9:0]   prv_held_line [N];
    logic [5:0]   prv_held_beat [N];
    longint reads = 0;

    function automatic string entry_name(string field, int k);
        return $sformatf("%s cache %0d entry %0d", field, k / 3, k % 3);
    endfunction

    always @(negedge clk) begin : queue_reads
        logic [N-1:0] cur_cached;
        logic [N-1:0] cur_missing;
        logic [N-1:0] prv_cached;
        logic [N-1:0] prv_missing [2];
        logic [N-1:0] prv_needed [2];
        logic [N-1:0] prv_ungranted;
        int c;
        int e;

        if (core_rst_n !== 1'b1) begin
            cur_held = '0;
            prv_held = '0;
        end else begin
            // Cached and missing beats

            for (int k = 0; k < N; k++) begin
                c = k / 3;
                e = k % 3;
                cur_cached[k] = cur_held[k] && cur_held_line[k] == cur_line[10*c +: 10]
                              && cur_held_beat[k] == cur_beat[6*e +: 6];
                cur_missing[k] = cur_used[c] && !cur_cached[k];
                prv_cached[k] = prv_held[k] && prv_held_line[k] == prv_line[10*c +: 10]
                              && prv_held_beat[k] == prv_beat[6*e +: 6];
                for (int p = 0; p < 2; p++) begin
                    prv_missing[p][k] = prv_used[c] && !prv_cached[k] && prv_pair[k] == 1'(p);
                    prv_needed[p][k] = prv_missing[p][k] && prv_need[e];
                end
            end

            // Beats read

            for (int k = 0; k < N; k++) begin
                c = k / 3;
                e = k % 3;
                if (cur_b_grant[k] || cur_a_grant[k]) begin
                    reads++;
                    if (!cur_used[c] || !(cur_need[e] || cur_fetch[e])) begin
                        finding("reads", $sformatf("a current-field read of %s, which the pixel does not use",
                                                   entry_name("current", k)));
                    end else if (cur_cached[k]) begin
                        finding("reads", $sformatf("a current-field read of %s, which holds the beat already",
                                                   entry_name("current", k)));
                    end
                end
                if (cur_a_grant[k] && !cur_need[e]) begin
                    finding("reads", $sformatf("a prefetch of %s on current-field port A", entry_name("current", k)));
                end
                for (int p = 0; p < 2; p++) begin
                    if (prv_b_grant[p][k] || prv_a_grant[p][k]) begin
                        reads++;
                        if (!prv_used[c] || !(prv_need[e] || prv_fetch[e])) begin
                            finding("reads", $sformatf("a read of %s on pair %0d, which the pixel does not use",
                                                       entry_name("previous", k), p));
                        end else if (prv_pair[k] != 1'(p)) begin
                            finding("reads", $sformatf("a read of %s on pair %0d, which does not hold its beat",
                                                       entry_name("previous", k), p));
                        end else if (prv_cached[k]) begin
                            finding("reads", $sformatf("a read of %s on pair %0d, which holds the beat already",
                                                       entry_name("previous", k), p));
                        end
                    end
                end
            end

            // Needed reads first, and no prefetch ahead of a write

            if (cur_b_grant != '0 && (cur_b_grant & cur_missing & {T{cur_need}}) == '0
                && (cur_missing & {T{cur_need}}) != '0) begin
                finding("reads", "a current-field prefetch on port B while a needed beat is missing");
            end
            for (int p = 0; p < 2; p++) begin
                prv_ungranted = prv_needed[p] & ~prv_b_grant[p] & ~prv_a_grant[p];
                if (prv_b_grant[p] != '0 && (prv_b_grant[p] & prv_needed[p]) == '0 && prv_needed[p] != '0) begin
                    finding("reads", $sformatf("a prefetch on port B of pair %0d while a needed beat is missing", p));
                end
                if (prv_a_grant[p] != '0 && (prv_a_grant[p] & prv_needed[p]) == '0) begin
                    if (prv_ungranted != '0) begin
                        finding("reads", $sformatf("a prefetch on port A of pair %0d while a needed beat is missing", p));
                    end
                    if (prv_write[p]) begin
                        finding("reads", $sformatf("a prefetch on port A of pair %0d ahead of a waiting write", p));
                    end
                end
            end

            // Tags

            for (int k = 0; k < N; k++) begin
                c = k / 3;
                e = k % 3;
                if (cur_b_grant[k] || cur_a_grant[k]) begin
                    cur_held_line[k] = cur_line[10*c +: 10];
                    cur_held_beat[k] = cur_beat[6*e +: 6];
                end
                if (prv_b_grant[0][k] || prv_b_grant[1][k] || prv_a_grant[0][k] || prv_a_grant[1][k]) begin
                    prv_held_line[k] = prv_line[10*c +: 10];
                    prv_held_beat[k] = prv_beat[6*e +: 6];
                end
            end
            if (issue && stripe_end) begin
                cur_held = '0;
                prv_held = '0;
            end else begin
                cur_held = cur_held | cur_b_grant | cur_a_grant;
                prv_held = prv_held | prv_b_grant[0] | prv_b_grant[1] | prv_a_grant[0] | prv_a_grant[1];
            end
        end
    end

    // Cache fills

    logic [5:0]  fill;
    logic [3:0]  fill_entry [6];
    logic [29:0] read_y [6];
    logic [29:0] read_c [6];
    logic [N-1:0] expect_cur = '0;
    logic [N-1:0] expect_prv = '0;
    logic [29:0] expect_y [2][N];
    logic [29:0] expect_c [2][N];
    longint fills = 0;
    longint cur_a_fills [N];

    assign fill = frc_tb.dut.u_win_rd.p3_fill;
    for (genvar port = 0; port < 6; port++) begin : g_port
        assign fill_entry[port] = frc_tb.dut.u_win_rd.p3_fill_index[port];
    end
    assign read_y[0] = frc_tb.dut.u_win_rd.p3_cur_b_y;
    assign read_c[0] = frc_tb.dut.u_win_rd.p3_cur_b_c;
    assign read_y[1] = frc_tb.dut.u_win_rd.p3_cur_a_y;
    assign read_c[1] = frc_tb.dut.u_win_rd.p3_cur_a_c;
    assign read_y[2] = frc_tb.dut.u_win_rd.p3_prv_b_y[0];
    assign read_c[2] = frc_tb.dut.u_win_rd.p3_prv_b_c[0];
    assign read_y[3] = frc_tb.dut.u_win_rd.p3_prv_b_y[1];
    assign read_c[3] = frc_tb.dut.u_win_rd.p3_prv_b_c[1];
    assign read_y[4] = frc_tb.dut.u_win_rd.p3_prv_a_y[0];
    assign read_c[4] = frc_tb.dut.u_win_rd.p3_prv_a_c[0];
    assign read_y[5] = frc_tb.dut.u_win_rd.p3_prv_a_y[1];
    assign read_c[5] = frc_tb.dut.u_win_rd.p3_prv_a_c[1];

    initial begin
        for (int k = 0; k < N; k++) begin
            cur_a_fills[k] = 0;
        end
    end

    always @(negedge clk) begin : cache_fill
        for (int k = 0; k < N; k++) begin
            if (expect_cur[k] && (frc_tb.dut.u_win_rd.cur_cache_y[k] !== expect_y[0][k]
                                  || frc_tb.dut.u_win_rd.cur_cache_c[k] !== expect_c[0][k])) begin
                finding("fills", $sformatf("%s holds %h %h, not the word read for it, %h %h", entry_name("current", k),
                                           frc_tb.dut.u_win_rd.cur_cache_y[k], frc_tb.dut.u_win_rd.cur_cache_c[k],
                                           expect_y[0][k], expect_c[0][k]));
            end
            if (expect_prv[k] && (frc_tb.dut.u_win_rd.prv_cache_y[k] !== expect_y[1][k]
                                  || frc_tb.dut.u_win_rd.prv_cache_c[k] !== expect_c[1][k])) begin
                finding("fills", $sformatf("%s holds %h %h, not the word read for it, %h %h", entry_name("previous", k),
                                           frc_tb.dut.u_win_rd.prv_cache_y[k], frc_tb.dut.u_win_rd.prv_cache_c[k],
                                           expect_y[1][k], expect_c[1][k]));
            end
        end
        expect_cur = '0;
        expect_prv = '0;
        if (core_rst_n === 1'b1) begin
            for (int port = 0; port < 6; port++) begin
                if (fill[port]) begin
                    automatic int k = fill_entry[port];
                    automatic int side = port < 2 ? 0 : 1;
                    if ((side == 0 && !expect_cur[k]) || (side == 1 && !expect_prv[k])) begin
                        expect_y[side][k] = read_y[port];
                        expect_c[side][k] = read_c[port];
                    end
                    if (side == 0) begin
                        expect_cur[k] = 1'b1;
                    end else begin
                        expect_prv[k] = 1'b1;
                    end
                    fills++;
                    if (port == 1) begin
                        cur_a_fills[k]++;
                    end
                end
            end
        end
    end

    // Line counts at line starts, along the ring of lines since the core reset

    logic        p0_valid;
    logic        p0_sol;
    logic        p0_eol;
    logic [11:0] need_cur;
    logic [11:0] need_prv;
    logic [9:0]  height;
    logic [11:0] ring = '0;
    int          line_y = 0;
    longint      line_starts = 0;
    longint      stalled_starts = 0;
    longint      other_count_behind = 0;
    longint      empty_behind = 0;

    assign p0_valid = frc_tb.dut.u_addr.p0_valid;
    assign p0_sol = frc_tb.dut.u_addr.p0_sol;
    assign p0_eol = frc_tb.dut.u_addr.p0_eol;
    assign need_cur = frc_tb.dut.u_addr.p0_need_cur;
    assign need_prv = frc_tb.dut.u_addr.p0_need_prv;
    assign height = frc_tb.dut.fld_height;

    always @(negedge clk) begin : line_counts
        automatic int below;
        if (core_rst_n !== 1'b1) begin
            ring = '0;
            line_y = 0;
        end else begin
            below = int'(height) - 1 - line_y;
            if (p0_valid && p0_sol) begin
                line_starts++;
                if (need_cur !== ring + 12'(below < 2 ? below : 2) + 12'd1) begin
                    finding("lines", $sformatf("line %0d starts with %0d current lines to wait for, not %0d",
                                               line_y, need_cur - ring, (below < 2 ? below : 2) + 1));
                end
                if (need_prv !== ring + 12'(below < 8 ? below : 8) + 12'd1) begin
                    finding("lines", $sformatf("line %0d starts with %0d previous lines to wait for, not %0d",
                                               line_y, need_prv - ring, (below < 8 ? below : 8) + 1));
                end
            end
            if (issue && p0_eol) begin
                ring++;
                line_y = stripe_end ? 0 : line_y + 1;
            end
            // Line starts held in F4c, and what waits behind them

            if (frc_tb.dut.u_addr.f4c_valid && frc_tb.dut.u_addr.f4c_flags[3] && !frc_tb.dut.u_addr.advance) begin
                stalled_starts++;
                other_count_behind += (frc_tb.dut.u_addr.f4b_need_cur != frc_tb.dut.u_addr.f4c_need_cur);
                empty_behind += !frc_tb.dut.u_addr.f4b_valid;
            end
        end
    end

    // Current-field intake's held non-marker beat or pending start as the intake group's only work

    longint held_between = 0;
    longint held_alone = 0;

    // We count the two terms of the intake's busy flag, not busy_intake itself, so that the count
    // still shows them in a copy of the RTL that leaves them out of the flag.
    always @(negedge clk) begin : intake_held
        automatic logic held;
        automatic logic others;
        if (core_rst_n === 1'b1) begin
            held = frc_tb.dut.u_win_in_cur.fld_pending
                 | (frc_tb.dut.u_win_in_cur.head_valid & ~frc_tb.dut.u_win_in_cur.mark_valid);
            others = frc_tb.dut.u_seq.field_work | frc_tb.dut.u_seq.skip_due | frc_tb.dut.u_seq.mv_valid
                   | frc_tb.dut.u_seq.cur_valid | frc_tb.dut.u_seq.prv_valid | frc_tb.dut.u_seq.prv_busy
                   | frc_tb.dut.u_win_in_cur.capture_valid | frc_tb.dut.u_win_in_cur.wr_valid
                   | frc_tb.dut.u_win_in_cur.skid_valid | (frc_tb.dut.u_win_in_cur.state == 2'd1)
                   | (frc_tb.dut.u_win_in_cur.state == 2'd2);
            held_alone += (held === 1'b1 && others !== 1'b1);
            held_between += (frc_tb.dut.u_win_in_cur.head_valid === 1'b1 && frc_tb.dut.u_win_in_cur.mark_valid !== 1'b1
                             && frc_tb.dut.u_seq.fld_active !== 1'b1);
        end
    end

    // Blend walk back to a stripe's first column

    longint restarts = 0;
    longint bit1_restarts = 0;

    always @(negedge clk) begin : walk_restart
        if (core_rst_n === 1'b1 && frc_tb.dut.u_seq.en_front === 1'b1 && frc_tb.dut.u_blend.fld_start !== 1'b1
            && frc_tb.dut.u_blend.step === 1'b1 && frc_tb.dut.u_blend.walk_eol === 1'b1
            && frc_tb.dut.u_blend.walk_eos !== 1'b1) begin
            restarts++;
            bit1_restarts += (frc_tb.dut.u_blend.walk_xs[1] !== 1'b0);
        end
    end

    // Summary

    final begin
        string text;
        $display("frc_survivors: gates: %0d field ends, closed in %0d, %0d, %0d and %0d cycles (intake, front end, back end, output)",
                 field_ends, closed_cycles[0], closed_cycles[1], closed_cycles[2], closed_cycles[3]);
        $display("frc_survivors: reads: %0d granted reads checked", reads);
        text = "";
        for (int k = 0; k < N; k++) begin
            text = {text, $sformatf(" %0d", cur_a_fills[k])};
        end
        $display("frc_survivors: fills: %0d cache fills checked, current-field port A fills by entry:%s", fills, text);
        $display("frc_survivors: lines: %0d cycles with a line start in P0 checked, %0d with a line start stalled in F4c, %0d of them with another count behind, %0d with F4b empty",
                 line_starts, stalled_starts, other_count_behind, empty_behind);
        $display("frc_survivors: intake: %0d cycles in which only the current-field intake's held non-marker beat or pending start keeps the intake group at work, of %0d with such a beat held between fields",
                 held_alone, held_between);
        $display("frc_survivors: walk: %0d line steps back to a stripe's first column, %0d with bit 1 of walk_xs set",
                 restarts, bit1_restarts);
        foreach (failures[check]) begin
            $display("frc_survivors: %s failed in %0d cycles, first: %s", check, failures[check], first_failure[check]);
        end
        $display("frc_survivors: %s", failures.num() == 0 ? "PASS" : "FAIL");
    end

endmodule
