// Pileus-FRC top-level testbench, one run per case (+test=NAME)
`timescale 1ns / 1ps

module frc_tb;

    localparam int TAPS = 4;
    localparam int MAX_FIELDS = 16;
    localparam int MAX_TABLES = 4;
    localparam int TABLE_WORDS = 768;
    // Deep enough for one 1080i field (the hd1080i run)
    localparam int MV_DEPTH = 32768;
    localparam int CUR_DEPTH = 1 << 20;
    localparam int PRV_DEPTH = 1 << 21;
    localparam int OUT_DEPTH = 1 << 21;
    localparam int QUIET_LIMIT = 8000;

    // Intake gate: once the block has been idle for GATE_CLOSE_CYCLES, mv_ready must be low, and
    // a header offered to the idle block may wait at most HEADER_WAIT_CYCLES cycles with it low.
    localparam int GATE_CLOSE_CYCLES = 8;
    localparam int HEADER_WAIT_CYCLES = 2;

    // A field starts only after the one before has put its last pixel into the output FIFO, so
    // at most 16 of its pixels (FIFO) and one more (output register) can follow a beat of the next.
    localparam int PIXELS_INSIDE = 17;

    // Workload: idle spell between the fields, its start that is left out of the idle window, and
    // the pixels of field 1 that are checked
    localparam int WORKLOAD_IDLE = 3000;
    localparam int IDLE_SETTLE = 50;
    localparam int WORKLOAD_TAIL = 1500;

    // Tasks change the AXI inputs 1 ns after the edge. Driven at the edge from
    // a task, they race the design's flops in Verilator.
    localparam real INPUT_DELAY_NS = 1.0;

    // Register map
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_FIELD_SIZE = 12'h00C;
    localparam logic [11:0] REG_STRIPE_BLOCKS = 12'h010;
    localparam logic [31:0] ID_VALUE = 32'h4652_4301;
    localparam logic [31:0] FIELD_SIZE_DEFAULT = 32'h021C_0780;
    localparam logic [31:0] STRIPE_BLOCKS_DEFAULT = 32'd12;

    string test_name = "";
    string case_dir = "tests/cases";
    bit checks_on = 1'b0;

    // Clocks

    real period_ns = 13.333;
    real ctl_lag_ns = 0.3;
    logic clk = 1'b0;
    logic ctl_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // ctl_clk rises after every other rising edge of clk, late by ctl_lag_ns.
    initial begin
        forever begin
            @(posedge clk);
            #(ctl_lag_ns) ctl_clk = 1'b1;
            @(posedge clk);
            #(ctl_lag_ns) ctl_clk = 1'b0;
        end
    end

    // Design

    logic        rst_n = 1'b1;
    logic        ctl_rst_n = 1'b1;

    logic [11:0] s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = '0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready = 1'b0;
    logic [11:0] s_axil_araddr = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready = 1'b0;

    logic        mv_valid;
    logic        mv_ready;
    logic [31:0] mv_data;
    logic        mv_header;

    logic [63:0] s_cur_tdata;
    logic        s_cur_tvalid;
    logic        s_cur_tready;
    logic        s_cur_tlast;
    logic        s_cur_tuser;

    logic [63:0] s_prv_tdata;
    logic        s_prv_tvalid;
    logic        s_prv_tready;
    logic        s_prv_tlast;
    logic        s_prv_tuser;

    logic [31:0] m_out_tdata;
    logic        m_out_tvalid;
    logic        m_out_tready = 1'b0;
    logic        m_out_tlast;
    logic        m_out_tuser;

    logic        test_mode = 1'b0;
    logic [7:0]  scan_out;

    frc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ctl_clk        (ctl_clk),
        .ctl_rst_n      (ctl_rst_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .mv_valid       (mv_valid),
        .mv_ready       (mv_ready),
        .mv_data        (mv_data),
        .mv_header      (mv_header),
        .s_cur_tdata    (s_cur_tdata),
        .s_cur_tvalid   (s_cur_tvalid),
        .s_cur_tready   (s_cur_tready),
        .s_cur_tlast    (s_cur_tlast),
        .s_cur_tuser    (s_cur_tuser),
        .s_prv_tdata    (s_prv_tdata),
        .s_prv_tvalid   (s_prv_tvalid),
        .s_prv_tready   (s_prv_tready),
        .s_prv_tlast    (s_prv_tlast),
        .s_prv_tuser    (s_prv_tuser),
        .m_out_tdata    (m_out_tdata),
        .m_out_tvalid   (m_out_tvalid),
        .m_out_tready   (m_out_tready),
        .m_out_tlast    (m_out_tlast),
        .m_out_tuser    (m_out_tuser),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // Sources

    frc_tb_source #(.WIDTH(33), .DEPTH(MV_DEPTH)) u_mv (
        .clk   (clk),
        .ready (mv_ready),
        .valid (mv_valid),
        .data  ({mv_header, mv_data})
    );

    frc_tb_source #(.WIDTH(66), .DEPTH(CUR_DEPTH)) u_cur (
        .clk   (clk),
        .ready (s_cur_tready),
        .valid (s_cur_tvalid),
        .data  ({s_cur_tuser, s_cur_tlast, s_cur_tdata})
    );

    frc_tb_source #(.WIDTH(66), .DEPTH(PRV_DEPTH)) u_prv (
        .clk   (clk),
        .ready (s_prv_tready),
        .valid (s_prv_tvalid),
        .data  ({s_prv_tuser, s_prv_tlast, s_prv_tdata})
    );

    // Output ready

    int ready_low_percent = 0;
    int long_stall_permille = 0;
    int stall_left = 0;

    always @(posedge clk) begin : drive_ready
        if (stall_left > 0) begin
            stall_left = stall_left - 1;
            m_out_tready <= 1'b0;
        end else if (long_stall_permille > 0 && $urandom_range(999) < long_stall_permille) begin
            stall_left = $urandom_range(400, 100);
            m_out_tready <= 1'b0;
        end else begin
            m_out_tready <= $urandom_range(99) >= ready_low_percent;
        end
    end

    // Case data

    logic [31:0] config_words [256];
    logic [31:0] coef_words [MAX_TABLES * TABLE_WORDS];
    logic [33:0] out_beats [OUT_DEPTH];

    int width;
    int height;
    int blocks;
    int field_count;
    int width_of [MAX_FIELDS];
    int height_of [MAX_FIELDS];
    int blocks_of [MAX_FIELDS];
    int number_of [MAX_FIELDS];
    int table_count;
    int table_of [MAX_FIELDS + 1];
    int mv_start [MAX_FIELDS + 1];
    int cur_start [MAX_FIELDS + 1];
    int prv_start [MAX_FIELDS + 1];
    int out_start [MAX_FIELDS + 1];
    string path_of_stream [4] = '{"/mv.hex", "/cur.hex", "/prv.hex", "/out.hex"};

    function automatic bit exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic read_case();
        string folder;
        string path;

        folder = {case_dir, "/", test_name};
        path = {folder, "/config.hex"};
        if (!exists(path)) begin
            fail($sformatf("no case data at %s", path));
        end
        $readmemh(path, config_words);
        width = config_words[0];
        height = config_words[1];
        blocks = config_words[2];
        field_count = config_words[3];
        table_count = config_words[4];
        if (config_words[5] != TAPS) begin
            fail($sformatf("%s holds output for TAPS_PER_FIELD %0d, the block is built with %0d",
                           path, config_words[5], TAPS));
        end
        if (field_count < 1 || field_count > MAX_FIELDS || table_count < 1 || table_count > MAX_TABLES) begin
            fail($sformatf("%s: %0d fields and %0d tables are out of range", path, field_count, table_count));
        end
        for (int k = 0; k <= field_count; k++) begin
            table_of[k] = config_words[6 + 5 * k];
            mv_start[k] = config_words[7 + 5 * k];
            cur_start[k] = config_words[8 + 5 * k];
            prv_start[k] = config_words[9 + 5 * k];
            out_start[k] = config_words[10 + 5 * k];
        end
        for (int k = 0; k < field_count; k++) begin
            width_of[k] = config_words[11 + 5 * field_count + 4 * k];
            height_of[k] = config_words[12 + 5 * field_count + 4 * k];
            blocks_of[k] = config_words[13 + 5 * field_count + 4 * k];
            number_of[k] = config_words[14 + 5 * field_count + 4 * k];
        end
        if (mv_start[field_count] > MV_DEPTH || cur_start[field_count] > CUR_DEPTH ||
            prv_start[field_count] > PRV_DEPTH || out_start[field_count] > OUT_DEPTH) begin
            fail($sformatf("case %s is larger than the bench's buffers", test_name));
        end

        for (int t = 0; t < table_count; t++) begin
            path = $sformatf("%s/coef%0d.hex", folder, t);
            if (!exists(path)) begin
                fail($sformatf("no coefficient table at %s", path));
            end
            $readmemh(path, coef_words, t * TABLE_WORDS, t * TABLE_WORDS + TABLE_WORDS - 1);
        end
        foreach (path_of_stream[i]) begin
            if (!exists({folder, path_of_stream[i]})) begin
                fail($sformatf("no stream file at %s%s", folder, path_of_stream[i]));
            end
        end
        u_mv.load({folder, "/mv.hex"});
        u_cur.load({folder, "/cur.hex"});
        u_prv.load({folder, "/prv.hex"});
        $readmemh({folder, "/out.hex"}, out_beats);

        $display("frc_tb: run %s, %0d x %0d, n = %0d, %0d fields, %0d output beats",
                 test_name, width, height, blocks, field_count, out_start[field_count]);
    endtask

    // Field, stripe, line and column of an output beat
    function automatic string place_of(input int index);
        int field;
        int pixel;
        int stripe;
        int first;
        int span;

        if (index >= out_start[field_count]) begin
            return "after the last beat of the case";
        end
        field = 0;
        while (field < field_count - 1 && index >= out_start[field + 1]) begin
            field++;
        end
        pixel = index - out_start[field];
        stripe = 0;
        first = 0;
        span = 8 * blocks_of[field] - 4;
        while (span > 0 && pixel >= span * height_of[field]) begin
            pixel -= span * height_of[field];
            first += span;
            stripe++;
            span = next_stripe(field, first);
        end
        if (span <= 0) begin
            return $sformatf("field %0d, past the last stripe", field);
        end
        return $sformatf("field %0d, stripe %0d, line %0d, column %0d",
                         field, stripe, pixel / span, first + pixel % span);
    endfunction

    function automatic string show_beat(input logic [33:0] beat);
        return $sformatf("tuser %b tlast %b data %08h (luma %0d, chroma %0d)",
                         beat[33], beat[32], beat[31:0], beat[9:0], beat[19:10]);
    endfunction

    // Width of the stripe of field k that starts at column first
    function automatic int next_stripe(input int k, input int first);
        return (width_of[k] - first > 8 * blocks_of[k] + 4) ? 8 * blocks_of[k] : width_of[k] - first;
    endfunction

    function automatic int stripe_count(input int k);
        int first;
        int count;

        first = 8 * blocks_of[k] - 4;
        count = 1;
        while (first < width_of[k]) begin
            first += next_stripe(k, first);
            count++;
        end
        return count;
    endfunction

    function automatic int last_stripe_width(input int k);
        int first;
        int span;

        first = 0;
        span = 8 * blocks_of[k] - 4;
        while (first + span < width_of[k]) begin
            first += span;
            span = next_stripe(k, first);
        end
        return span;
    endfunction

    function automatic logic [31:0] field_size(input int k);
        return {6'd0, 10'(height_of[k]), 4'd0, 12'(width_of[k])};
    endfunction

    // Failure

    int cycle = 0;

    task automatic fail(input string message);
        $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", test_name, message, cycle, $realtime);
        $fatal(1, "%s", message);
    endtask

    // Output checker

    int out_position = 0;
    bit print_stream = 1'b0;
    int out_limit = 0;
    int fields_begun = 0;
    int fields_done = 0;
    int busy_cycles = 0;
    realtime field_begin_ns [MAX_FIELDS];
    realtime field_end_ns [MAX_FIELDS];

    bit early_beat_checks = 1'b1;

    function automatic int field_of(input int index, input int starts [MAX_FIELDS + 1]);
        int field;
        field = 0;
        while (field < field_count - 1 && index >= starts[field + 1]) begin
            field++;
        end
        return field;
    endfunction

    // A vector or window beat of field k (k > 0) may move only once field k - 1 has ended.
    task automatic check_early_beat(input string stream, input int index, input int starts [MAX_FIELDS + 1]);
        int field;
        field = field_of(index, starts);
        if (field > 0 && out_position < out_start[field] - PIXELS_INSIDE) begin
            fail($sformatf("%s beat %0d of field %0d moves with %0d pixels of field %0d still to come",
                           stream, index, field, out_start[field] - out_position, field - 1));
        end
    endtask

    // A field is in progress from the clock edge at which its first input beat
    // moves (header, or the first beat of either window stream) to the edge at
    // which its last output pixel moves, both included. busy_cycles counts the
    // edges at which some field is in progress.
    always @(posedge clk) begin : check_output
        logic [33:0] beat;
        logic [33:0] expected;

        if (checks_on && early_beat_checks) begin
            if (mv_valid && mv_ready === 1'b1 && !mv_header) begin
                check_early_beat("vector", u_mv.offered, mv_start);
            end
            if (s_cur_tvalid && s_cur_tready === 1'b1) begin
                check_early_beat("s_cur", u_cur.offered, cur_start);
            end
            if (s_prv_tvalid && s_prv_tready === 1'b1) begin
                check_early_beat("s_prv", u_prv.offered, prv_start);
            end
        end

        if (fields_begun < field_count &&
            ((mv_valid && mv_ready === 1'b1 && u_mv.offered == mv_start[fields_begun]) ||
             (s_cur_tvalid && s_cur_tready === 1'b1 && u_cur.offered == cur_start[fields_begun]) ||
             (s_prv_tvalid && s_prv_tready === 1'b1 && u_prv.offered == prv_start[fields_begun]))) begin
            field_begin_ns[fields_begun] = $realtime;
            fields_begun++;
        end
        if (fields_begun > fields_done) begin
            busy_cycles++;
        end

        if (checks_on && m_out_tvalid === 1'b1 && m_out_tready) begin
            beat = {m_out_tuser, m_out_tlast, m_out_tdata};
            if (out_position >= out_limit) begin
                fail($sformatf("output beat %0d (%s) arrives, but the run expects only %0d beats so far: got %s",
                               out_position, place_of(out_position), out_limit, show_beat(beat)));
            end
            expected = out_beats[out_position];
            if (print_stream) begin
                $display("STREAM %0d %0b %0b %08h", out_position, beat[33], beat[32], beat[31:0]);
            end
            if (beat !== expected) begin
                fail($sformatf("output beat %0d (%s): expected %s, got %s",
                               out_position, place_of(out_position), show_beat(expected), show_beat(beat)));
            end
            if (fields_done < field_count && out_position == out_start[fields_done + 1] - 1) begin
                field_end_ns[fields_done] = $realtime;
                fields_done++;
            end
            out_position++;
        end
    end

    // Core protocol

    int core_settle = 0;
    bit out_held = 1'b0;
    logic [33:0] out_held_beat = '0;

    // The block may take a transfer from the third edge after the reset input
    // rises (two-flop release), so readies stay checked until then.
    always @(posedge clk) begin : core_protocol
        if (checks_on) begin
            if (!rst_n || core_settle < 2) begin
                assert (mv_ready === 1'b0 && s_cur_tready === 1'b0 && s_prv_tready === 1'b0 && m_out_tvalid === 1'b0)
                else fail($sformatf("core in reset, but mv_ready %b s_cur_tready %b s_prv_tready %b m_out_tvalid %b",
                                    mv_ready, s_cur_tready, s_prv_tready, m_out_tvalid));
            end
            if (rst_n && out_held) begin
                assert (m_out_tvalid === 1'b1 && {m_out_tuser, m_out_tlast, m_out_tdata} === out_held_beat)
                else fail($sformatf("output beat %0d dropped or changed while m_out_tready was low", out_position));
            end
        end
        core_settle = !rst_n ? 0 : core_settle < 2 ? core_settle + 1 : 2;
        out_held = rst_n && m_out_tvalid === 1'b1 && !m_out_tready;
        out_held_beat = {m_out_tuser, m_out_tlast, m_out_tdata};
    end

    // Intake gate

    int quiet_cycles = 0;
    int header_wait = 0;

    // Sampled in the middle of the cycle, where the field counts of the edge before are settled.
    // The block is idle while no field is in progress and the core is out of reset.
    always @(negedge clk) begin : intake_gate
        bit idle;

        idle = rst_n && core_settle == 2 && fields_begun == fields_done;
        quiet_cycles = (idle && !mv_valid && !s_cur_tvalid && !s_prv_tvalid) ? quiet_cycles + 1 : 0;
        header_wait = (idle && mv_valid && mv_header && mv_ready !== 1'b1) ? header_wait + 1 : 0;
        if (checks_on && quiet_cycles > GATE_CLOSE_CYCLES) begin
            assert (mv_ready === 1'b0 && s_cur_tready === 1'b0 && s_prv_tready === 1'b0)
            else fail($sformatf("%0d cycles idle, but mv_ready %b s_cur_tready %b s_prv_tready %b: the intake gate is open",
                                quiet_cycles, mv_ready, s_cur_tready, s_prv_tready));
        end
        if (checks_on && header_wait > HEADER_WAIT_CYCLES) begin
            fail($sformatf("a header waits %0d cycles at the idle block with mv_ready low", header_wait));
        end
    end

    // Control protocol

    int ctl_settle = 0;
    int ctl_edge = 0;
    int ctl_transfers = 0;
    bit b_held = 1'b0;
    bit r_held = 1'b0;
    logic [1:0] b_held_resp = '0;
    logic [33:0] r_held_word = '0;

    always @(posedge ctl_clk) begin : ctl_protocol
        if (checks_on) begin
            if (!ctl_rst_n || ctl_settle < 2) begin
                assert (s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_arready === 1'b0 &&
                        s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0)
                else fail($sformatf("control in reset, but awready %b wready %b arready %b bvalid %b rvalid %b",
                                    s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
            end
            if (ctl_rst_n && b_held) begin
                assert (s_axil_bvalid === 1'b1 && s_axil_bresp === b_held_resp)
                else fail("write response dropped or changed while bready was low");
            end
            if (ctl_rst_n && r_held) begin
                assert (s_axil_rvalid === 1'b1 && {s_axil_rresp, s_axil_rdata} === r_held_word)
                else fail("read response dropped or changed while rready was low");
            end
            if (s_axil_bvalid === 1'b1) begin
                assert (s_axil_bresp === 2'b00)
                else fail($sformatf("write response %b, not OKAY", s_axil_bresp));
            end
            if (s_axil_rvalid === 1'b1) begin
                assert (s_axil_rresp === 2'b00)
                else fail($sformatf("read response %b, not OKAY", s_axil_rresp));
            end
        end
        if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) ||
            (s_axil_arvalid && s_axil_arready) || (s_axil_bvalid && s_axil_bready) ||
            (s_axil_rvalid && s_axil_rready)) begin
            ctl_transfers++;
        end
        ctl_settle = !ctl_rst_n ? 0 : ctl_settle < 2 ? ctl_settle + 1 : 2;
        b_held = ctl_rst_n && s_axil_bvalid === 1'b1 && !s_axil_bready;
        b_held_resp = s_axil_bresp;
        r_held = ctl_rst_n && s_axil_rvalid === 1'b1 && !s_axil_rready;
        r_held_word = {s_axil_rresp, s_axil_rdata};
        ctl_edge <= ctl_edge + 1;
    end

    // Watchdog

    int quiet = 0;
    int ctl_transfers_seen = 0;
    int cycle_limit = 400000;

    always @(posedge clk) begin : watchdog
        cycle++;
        if ((mv_valid && mv_ready === 1'b1) || (s_cur_tvalid && s_cur_tready === 1'b1) ||
            (s_prv_tvalid && s_prv_tready === 1'b1) || (m_out_tvalid === 1'b1 && m_out_tready) ||
            ctl_transfers != ctl_transfers_seen) begin
            quiet = 0;
        end else begin
            quiet++;
        end
        ctl_transfers_seen = ctl_transfers;
        if (checks_on && quiet >= QUIET_LIMIT) begin
            fail($sformatf("no transfer on any port for %0d cycles; output beat %0d of %0d (%s), mv %0d of %0d, cur %0d of %0d, prv %0d of %0d",
                           quiet, out_position, out_limit, place_of(out_position), u_mv.position, u_mv.stop,
                           u_cur.position, u_cur.stop, u_prv.position, u_prv.stop));
        end
        if (checks_on && cycle >= cycle_limit) begin
            fail($sformatf("run not finished after %0d cycles; output beat %0d of %0d", cycle, out_position, out_limit));
        end
    end

    // AXI4-Lite master

    bit axi_slow = 1'b0;
    bit axi_keep_in_reset = 1'b0;
    int write_accept_edge = 0;
    int read_accept_edge = 0;

    // A transfer that follows another on the same channel starts in the cycle
    // in which the one before it completes.
    realtime write_free_time = -1.0;
    realtime read_free_time = -1.0;

    task automatic axi_write(input logic [11:0] address, input logic [31:0] value, output bit dropped);
        bit address_done;
        bit data_done;
        bit in_reset;
        bit address_now;
        bit data_now;
        bit response_now;
        bit response_waits;

        address_done = 1'b0;
        data_done = 1'b0;
        dropped = 1'b0;
        if ($realtime != write_free_time) begin
            @(posedge ctl_clk);
            #(INPUT_DELAY_NS);
        end
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = value;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        s_axil_bready = !axi_slow;
        forever begin
            @(posedge ctl_clk);
            in_reset = !ctl_rst_n;
            address_now = s_axil_awvalid && s_axil_awready;
            data_now = s_axil_wvalid && s_axil_wready;
            response_now = s_axil_bvalid && s_axil_bready;
            response_waits = s_axil_bvalid && !s_axil_bready;
            if (address_now) begin
                write_accept_edge = ctl_edge;
            end
            #(INPUT_DELAY_NS);
            if (in_reset) begin
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                s_axil_bready = 1'b0;
                dropped = 1'b1;
                return;
            end
            if (response_now) begin
                if (!address_done || !data_done) begin
                    fail($sformatf("write response for %03h before its address and data were taken", address));
                end
                s_axil_bready = 1'b0;
                write_free_time = $realtime;
                return;
            end
            if (address_now) begin
                address_done = 1'b1;
                s_axil_awvalid = 1'b0;
            end
            if (data_now) begin
                data_done = 1'b1;
                s_axil_wvalid = 1'b0;
            end
            if (response_waits && $urandom_range(2) == 0) begin
                s_axil_bready = 1'b1;
            end
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output bit dropped);
        bit address_done;
        bit in_reset;
        bit address_now;
        bit data_now;
        bit data_waits;
        logic [31:0] data;

        address_done = 1'b0;
        dropped = 1'b0;
        value = '0;
        if ($realtime != read_free_time) begin
            @(posedge ctl_clk);
            #(INPUT_DELAY_NS);
        end
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = !axi_slow;
        forever begin
            @(posedge ctl_clk);
            in_reset = !ctl_rst_n;
            address_now = s_axil_arvalid && s_axil_arready;
            data_now = s_axil_rvalid && s_axil_rready;
            data_waits = s_axil_rvalid && !s_axil_rready;
            data = s_axil_rdata;
            if (address_now) begin
                read_accept_edge = ctl_edge;
            end
            #(INPUT_DELAY_NS);
            if (in_reset && !axi_keep_in_reset) begin
                s_axil_arvalid = 1'b0;
                s_axil_rready = 1'b0;
                dropped = 1'b1;
                return;
            end
            if (data_now) begin
                if (!address_done) begin
                    fail($sformatf("read data for %03h before its address was taken", address));
                end
                value = data;
                s_axil_rready = 1'b0;
                read_free_time = $realtime;
                return;
            end
            if (address_now) begin
                address_done = 1'b1;
                s_axil_arvalid = 1'b0;
            end
            if (data_waits && $urandom_range(2) == 0) begin
                s_axil_rready = 1'b1;
            end
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        bit dropped;
        axi_write(address, value, dropped);
        if (dropped) begin
            fail($sformatf("write of %03h dropped", address));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        bit dropped;
        axi_read(address, value, dropped);
        if (dropped) begin
            fail($sformatf("read of %03h dropped", address));
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask, input string what);
        logic [31:0] value;
        read_register(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
        end
    endtask

    task automatic expect_status(input int writable, input int active, input int count, input string what);
        logic [31:0] value;
        read_register(REG_STATUS, value);
        if (value[2] !== 1'b0 || (writable >= 0 && value[0] !== writable[0]) ||
            (active >= 0 && value[1] !== active[0]) || (count >= 0 && value[31:16] !== count[15:0]) ||
            value[15:3] !== '0) begin
            fail($sformatf("%s: STATUS reads %08h (TABLE_WRITABLE %0d, FIELD_ACTIVE %0d, FIELD_COUNT %0d expected, -1 for any)",
                           what, value, writable, active, count));
        end
    endtask

    // Second requester

    // Reads that must start in the same cycle as a write, or that stay offered
    // through a control reset, run in their own process.
    event side_read_go;
    logic [11:0] side_read_address = '0;
    logic [31:0] side_read_value = '0;
    bit side_read_busy = 1'b0;

    initial begin : side_reader
        bit dropped;
        forever begin
            @(side_read_go);
            axi_read(side_read_address, side_read_value, dropped);
            side_read_busy = 1'b0;
        end
    end

    task automatic start_side_read(input logic [11:0] address);
        side_read_address = address;
        side_read_busy = 1'b1;
        -> side_read_go;
    endtask

    task automatic wait_side_read();
        while (side_read_busy) begin
            @(posedge ctl_clk);
        end
    endtask

    // Coefficient table

    int loaded_table = -1;
    int sample_entries [5] = '{0, 1, 127, 128, 255};

    function automatic logic [11:0] coef_address(input int word);
        return 12'(12'h400 * (word % 3 + 1) + 4 * (word / 3));
    endfunction

    function automatic logic [31:0] coef_value(input int table_index, input int word);
        return coef_words[table_index * TABLE_WORDS + word];
    endfunction

    task automatic expect_coef(input int table_index, input int word, input string what);
        expect_register(coef_address(word), coef_value(table_index, word), '1,
                        $sformatf("%s, entry %0d word %0d of table %0d", what, word / 3, word % 3, table_index));
    endtask

    // A coefficient read taken one control cycle before a write of the same word, with no field
    // active. The read's request is raised before the write arrives, so the read is served first
    // and returns the old value, and the write must still land. The word is restored afterwards.
    task automatic check_coef_order(input int word);
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit dropped;

        old_value = coef_value(loaded_table, word);
        new_value = ~old_value;
        write_free_time = -1.0;
        read_free_time = -1.0;
        start_side_read(coef_address(word));
        @(posedge ctl_clk);
        axi_write(coef_address(word), new_value, dropped);
        wait_side_read();
        if (dropped) begin
            fail($sformatf("write of coefficient word %0d dropped", word));
        end
        if (write_accept_edge != read_accept_edge + 1) begin
            fail($sformatf("the coefficient read and write were taken at control edges %0d and %0d, not one apart",
                           read_accept_edge, write_accept_edge));
        end
        if (side_read_value !== old_value) begin
            fail($sformatf("coefficient read one cycle ahead of a write returns %08h, expected the old %08h (new %08h)",
                           side_read_value, old_value, new_value));
        end
        expect_register(coef_address(word), new_value, '1, $sformatf("coefficient word %0d after the write", word));
        write_register(coef_address(word), old_value);
        expect_coef(loaded_table, word, "restored");
    endtask

    task automatic load_table(input int table_index, input bit read_all);
        logic [31:0] value;
        logic [31:0] read_value;
        bit dropped;
        int polls;

        write_register(REG_CTRL, 32'h1);
        polls = 0;
        do begin
            read_register(REG_STATUS, value);
            polls++;
        end while (value[0] !== 1'b1);
        if (value[1] !== 1'b0) begin
            fail($sformatf("STATUS %08h shows the table writable while a field is active", value));
        end

        for (int word = 0; word < TABLE_WORDS - 1; word++) begin
            write_register(coef_address(word), coef_value(table_index, word));
        end

        // Last word written and read in the same cycle: the write goes first
        write_free_time = -1.0;
        read_free_time = -1.0;
        start_side_read(coef_address(TABLE_WORDS - 1));
        axi_write(coef_address(TABLE_WORDS - 1), coef_value(table_index, TABLE_WORDS - 1), dropped);
        wait_side_read();
        read_value = side_read_value;
        if (read_accept_edge != write_accept_edge) begin
            $display("frc_tb: note: the coefficient read and write were taken in different cycles, order not checked");
        end else if (read_value !== coef_value(table_index, TABLE_WORDS - 1)) begin
            fail($sformatf("coefficient read beside a write of the same word returns %08h, expected the new %08h",
                           read_value, coef_value(table_index, TABLE_WORDS - 1)));
        end

        if (read_all) begin
            for (int word = 0; word < TABLE_WORDS; word++) begin
                expect_coef(table_index, word, "table read back");
            end
        end else begin
            foreach (sample_entries[i]) begin
                for (int w = 0; w < 3; w++) begin
                    expect_coef(table_index, 3 * sample_entries[i] + w, "table read back");
                end
            end
        end

        write_register(REG_CTRL, 32'h0);
        expect_status(0, -1, -1, "after TABLE_LOAD is cleared");
        loaded_table = table_index;
        $display("frc_tb: table %0d loaded after %0d status polls, cycle %0d", table_index, polls, cycle);
    endtask

    // Streams

    task automatic stream(input int first, input int last);
        if (u_mv.position != mv_start[first] || u_cur.position != cur_start[first] || u_prv.position != prv_start[first]) begin
            fail($sformatf("sources are not at the start of field %0d", first));
        end
        u_mv.stop = mv_start[last];
        u_cur.stop = cur_start[last];
        u_prv.stop = prv_start[last];
    endtask

    task automatic input_gaps(input int percent);
        u_mv.gap_percent = percent;
        u_cur.gap_percent = percent;
        u_prv.gap_percent = percent;
    endtask

    task automatic wait_output(input int target);
        while (out_position < target) begin
            @(posedge clk);
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Output beats allowed until the table changes after field k
    function automatic int limit_after(input int k);
        for (int j = k + 1; j < field_count; j++) begin
            if (table_of[j] != table_of[k]) begin
                return out_start[j];
            end
        end
        return out_start[field_count];
    endfunction

    // Setup

    // Checks start after two ctl_clk edges in reset, since a gate-level start
    // state is random until the reset has acted. test_mode is raised for a
    // while in reset, where the synchronizers pass the reset pins straight
    // through, and a read of ID is offered from then on. It must wait for the
    // synchronized release of the control reset.
    task automatic reset_both();
        #1;
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        repeat (4) @(posedge clk);
        checks_on = 1'b1;
        #2;
        test_mode = 1'b1;
        axi_keep_in_reset = 1'b1;
        start_side_read(REG_ID);
        repeat (8) @(posedge clk);
        #2;
        test_mode = 1'b0;
        repeat (4) @(posedge clk);
        #2;
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        wait_side_read();
        axi_keep_in_reset = 1'b0;
        if (side_read_value !== ID_VALUE) begin
            fail($sformatf("ID offered through the reset reads %08h", side_read_value));
        end
        repeat (12) @(posedge clk);
    endtask

    task automatic check_defaults();
        expect_register(REG_ID, ID_VALUE, '1, "ID after reset");
        expect_register(REG_CTRL, 32'h0, '1, "CTRL after reset");
        expect_register(REG_FIELD_SIZE, FIELD_SIZE_DEFAULT, '1, "FIELD_SIZE after reset");
        expect_register(REG_STRIPE_BLOCKS, STRIPE_BLOCKS_DEFAULT, '1, "STRIPE_BLOCKS after reset");
    endtask

    task automatic program_geometry(input int k);
        write_register(REG_FIELD_SIZE, field_size(k));
        write_register(REG_STRIPE_BLOCKS, 32'(blocks_of[k]));
        expect_register(REG_FIELD_SIZE, field_size(k), '1, "FIELD_SIZE after programming");
        expect_register(REG_STRIPE_BLOCKS, 32'(blocks_of[k]), '1, "STRIPE_BLOCKS after programming");
    endtask

    // Read-only and unmapped addresses, unused bits, and a read beside a write
    task automatic check_register_rules();
        logic [31:0] value;
        bit dropped;

        write_register(REG_ID, 32'h0);
        expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
        write_register(REG_STATUS, 32'hFFFF_FFFF);
        expect_status(0, 0, 0, "STATUS after a write");
        write_register(12'h014, 32'hFFFF_FFFF);
        expect_register(12'h014, 32'h0, '1, "unmapped address");
        expect_register(12'h3FC, 32'h0, '1, "unmapped address");
        write_register(REG_FIELD_SIZE, 32'hFFFF_FFFF);
        expect_register(REG_FIELD_SIZE, 32'h03FF_0FFF, '1, "FIELD_SIZE unused bits");
        write_register(REG_STRIPE_BLOCKS, 32'hFFFF_FFFF);
        expect_register(REG_STRIPE_BLOCKS, 32'h0000_000F, '1, "STRIPE_BLOCKS unused bits");
        write_register(REG_CTRL, 32'hFFFF_FFFE);
        expect_register(REG_CTRL, 32'h0, '1, "CTRL unused bits");

        write_free_time = -1.0;
        read_free_time = -1.0;
        start_side_read(REG_STRIPE_BLOCKS);
        axi_write(REG_STRIPE_BLOCKS, 32'(blocks), dropped);
        wait_side_read();
        value = side_read_value;
        if (read_accept_edge != write_accept_edge) begin
            $display("frc_tb: note: the register read and write were taken in different cycles, order not checked");
        end else if (value !== 32'h0000_000F) begin
            fail($sformatf("STRIPE_BLOCKS read beside a write returns %08h, expected the old 0000000f", value));
        end
    endtask

    task automatic setup(input bit register_rules);
        reset_both();
        check_defaults();
        expect_status(0, 0, 0, "STATUS after reset");
        if (register_rules) begin
            check_register_rules();
        end
        program_geometry(0);
        load_table(table_of[0], 1'b0);
        cycle_limit = cycle + 100000 + 5 * out_start[field_count];
    endtask

    task automatic finish_run(input int fields_counted);
        idle(100);
        if (u_mv.position != mv_start[field_count] || u_cur.position != cur_start[field_count] ||
            u_prv.position != prv_start[field_count]) begin
            fail($sformatf("input beats left over: mv %0d of %0d, cur %0d of %0d, prv %0d of %0d",
                           u_mv.position, mv_start[field_count], u_cur.position, cur_start[field_count],
                           u_prv.position, prv_start[field_count]));
        end
        expect_status(0, 0, fields_counted, "STATUS at the end");
        $display("frc_tb: %s passed, %0d output beats checked, %0d cycles", test_name, out_position, cycle);
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
        $finish;
    endtask

    // Coefficient burst

    // After 64 words the burst waits for a field to start, so that its next
    // write must wait for that field to end. A vector beat beyond the header
    // shows the start, because the first window beats are taken before it.
    event burst_go;
    int burst_table = 0;
    int burst_written = 0;
    bit burst_busy = 1'b0;

    initial begin : burst_writer
        bit dropped;
        forever begin
            @(burst_go);
            for (int word = 0; word < TABLE_WORDS; word++) begin
                if (word == 64) begin
                    while (u_mv.position <= mv_start[0] + 1) begin
                        @(posedge clk);
                    end
                end
                axi_write(coef_address(word), coef_value(burst_table, word), dropped);
                if (dropped) begin
                    break;
                end
                burst_written++;
            end
            burst_busy = 1'b0;
        end
    end

    // Runs

    // Field with alternating horizontal shifts that must keep the pace of the field before it
    int slope_field = -1;

    // Cycles from the last pixel of field k - 1 to the last pixel of field k
    function automatic int field_cycles(input int k);
        return int'((field_end_ns[k] - field_end_ns[k - 1]) / period_ns);
    endfunction

    // Fields back to back, headers as early as the link allows. Where the
    // table changes, TABLE_LOAD is set a quarter into the field before.
    task automatic run_fields();
        out_limit = limit_after(0);
        stream(0, field_count);
        wait_output(out_start[0] + (out_start[1] - out_start[0]) / 4);
        expect_status(0, 1, 0, "STATUS during field 0");
        for (int k = 1; k < field_count; k++) begin
            if (table_of[k] != loaded_table) begin
                wait_output(out_start[k - 1] + (out_start[k] - out_start[k - 1]) / 4);
                load_table(table_of[k], 1'b0);
                out_limit = limit_after(k);
            end
        end
        wait_output(out_start[field_count]);
        for (int k = 1; k < field_count; k++) begin
            $display("frc_tb: field %0d, %0d cycles after field %0d", k, field_cycles(k), k - 1);
        end

        // Horizontal shifts of 4 pixels leave the queue ports with room to spare, so the field must
        // keep the pace of vertical shifts alone. We allow 1% for the field start.
        if (slope_field > 0 && 100 * field_cycles(slope_field) > 101 * field_cycles(slope_field - 1)) begin
            fail($sformatf("field %0d with horizontal shifts takes %0d cycles, field %0d with vertical shifts alone %0d",
                           slope_field, field_cycles(slope_field), slope_field - 1, field_cycles(slope_field - 1)));
        end
        finish_run(field_count);
    endtask

    // Field 0, an idle spell with no traffic (a dropped field), then the start of field 1
    task automatic run_workload();
        int field_cycles;
        int allowed;
        realtime idle_start;

        out_limit = out_start[1];
        stream(0, 1);
        wait_output(out_start[1]);
        field_cycles = busy_cycles;
        $display("frc_tb: field 0, %0d pixels in %0d cycles", out_start[1], field_cycles);
        $display("FIGURE pixels_per_kcycle %0.1f", 1000.0 * out_start[1] / field_cycles);
        $display("FIGURE active_start_ns %0.0f", field_begin_ns[0]);
        $display("FIGURE active_end_ns %0.0f", field_end_ns[0]);

        // With smooth vectors the block keeps one pixel per cycle after a
        // prefill of about 550 cycles per stripe. We allow 850 cycles per
        // stripe for the prefill, the field start and the pipeline.
        allowed = out_start[1] + 850 * stripe_count(0);
        if (field_cycles > allowed) begin
            fail($sformatf("%0d cycles for %0d pixels in %0d stripes, over one cycle per pixel and 850 per stripe (%0d)",
                           field_cycles, out_start[1], stripe_count(0), allowed));
        end

        // The idle window leaves the gates time to close after the last pixel.
        idle(IDLE_SETTLE);
        idle_start = $realtime;
        idle(WORKLOAD_IDLE - IDLE_SETTLE);
        $display("FIGURE idle_start_ns %0.0f", idle_start);
        $display("FIGURE idle_end_ns %0.0f", $realtime);

        out_limit = out_start[2];
        stream(1, 2);
        wait_output(out_start[1] + WORKLOAD_TAIL);
        expect_status(0, 1, 1, "STATUS during field 1");
        $display("frc_tb: %s passed, %0d output beats checked, %0d cycles", test_name, out_position, cycle);
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
        $finish;
    endtask

    // One whole field at full rate, for the field's cycle count
    task automatic run_whole_field();
        out_limit = out_start[1];
        stream(0, 1);
        wait_output(out_start[1]);
        $display("frc_tb: %s passed, %0d output beats checked, %0d cycles", test_name, out_position, cycle);
        $display("FIGURE field_cycles %0d", busy_cycles);
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
        $finish;
    endtask

    // Core reset

    // rst_n falls alone, and the output checker moves on to field meet, where the streams must meet again.
    task automatic assert_core_reset(input int meet);
        #3.1;
        rst_n = 1'b0;
        early_beat_checks = 1'b0;
        @(posedge clk);
        #1;
        out_position = out_start[meet];
        fields_begun = meet;
        fields_done = meet;
    endtask

    task automatic release_core_reset();
        logic [31:0] value;

        repeat (4) @(posedge ctl_clk);
        read_register(REG_STATUS, value);
        if (value[2] !== 1'b1) begin
            fail($sformatf("STATUS %08h does not show CORE_IN_RESET during a core reset", value));
        end
        idle(24);
        #3.1;
        rst_n = 1'b1;
    endtask

    function automatic string source_state(input string stream, input int position, input int starts [MAX_FIELDS + 1]);
        int field;
        field = field_of(position, starts);
        return $sformatf("%s at beat %0d of field %0d (number %0d)", stream, position - starts[field], field,
                         number_of[field]);
    endfunction

    task automatic show_sources(input string when);
        $display("frc_tb: %s: %s, %s, %s", when, source_state("mv", u_mv.position, mv_start),
                 source_state("cur", u_cur.position, cur_start), source_state("prv", u_prv.position, prv_start));
    endtask

    // The streams meet at field meet: its output is checked whole, and FIELD_COUNT then shows this one field.
    task automatic expect_meeting(input int meet);
        wait_output(out_start[meet + 1]);
        expect_status(0, -1, 1, $sformatf("STATUS after field %0d, where the streams met", meet));
        $display("frc_tb: streams met at field %0d (number %0d), cycle %0d", meet, number_of[meet], cycle);
    endtask

    // Field 1 is sent again by all three sources after a reset in its middle. Then the sources carry
    // on through resets with the fields they were sending, and the field numbers decide where the
    // streams meet: after field 2 (windows still in it) and field 5 (windows at the first beat of
    // field 6), both with the next header taken, in field 8, where the current window stream
    // then skips field 9 and the previous window stream repeats field 8, and in field 11, where
    // only the previous window stream skips a field.
    task automatic run_core_reset();
        if (field_count != 15) begin
            fail($sformatf("the core_reset run needs 15 fields, the case has %0d", field_count));
        end
        out_limit = out_start[field_count];
        stream(0, field_count);

        // Sources start again at field 1
        wait_output(out_start[1] + (out_start[2] - out_start[1]) / 2);
        assert_core_reset(1);

        // The sources keep the beats they offer through the reset. A header or tuser beat on offer is
        // replaced at once, since the block would take it as the start of a field.
        u_mv.restart_position = mv_start[1];
        u_mv.restart_at_once = u_mv.valid && u_mv.data[32];
        u_mv.restart_due = 1'b1;
        u_cur.restart_position = cur_start[1];
        u_cur.restart_at_once = u_cur.valid && u_cur.data[65];
        u_cur.restart_due = 1'b1;
        u_prv.restart_position = prv_start[1];
        u_prv.restart_at_once = u_prv.valid && u_prv.data[65];
        u_prv.restart_due = 1'b1;
        release_core_reset();
        while (u_mv.restart_due || u_cur.restart_due || u_prv.restart_due) begin
            @(posedge clk);
        end
        @(posedge clk);
        early_beat_checks = 1'b1;
        expect_meeting(1);

        // Four lines into the last stripe of field 2, header 3 taken, windows inside field 2
        wait_output(out_start[3] - last_stripe_width(2) * (height_of[2] - 4));
        if (u_mv.position <= mv_start[3]) begin
            fail("the header of field 3 was not taken during the last stripe of field 2");
        end
        if (u_cur.position >= cur_start[3] || u_prv.position >= prv_start[3]) begin
            $display("frc_tb: note: a window stream of field 2 is complete four lines into its last stripe");
        end
        show_sources("core reset in field 2");
        assert_core_reset(4);
        release_core_reset();
        early_beat_checks = 1'b1;
        expect_meeting(4);

        // Thirty pixels before the end of field 5, header 6 taken, windows at the first beat of field 6
        wait_output(out_start[6] - 30);
        if (u_mv.position <= mv_start[6]) begin
            fail("the header of field 6 was not taken during field 5");
        end
        if (u_cur.position != cur_start[6] || u_prv.position != prv_start[6]) begin
            show_sources("30 pixels before the end of field 5");
            fail("the window streams are not at the first beat of field 6 thirty pixels before the end of field 5");
        end
        show_sources("core reset at the end of field 5");
        assert_core_reset(7);
        release_core_reset();
        early_beat_checks = 1'b1;
        expect_meeting(7);

        // Halfway through field 8: s_cur skips field 9 (the header of field 9 is then behind), and
        // s_prv sends field 8 again whole (it is then behind the header)
        wait_output(out_start[8] + (out_start[9] - out_start[8]) / 2);
        if (u_cur.position >= cur_start[9] || u_prv.position >= prv_start[9]) begin
            show_sources("halfway through field 8");
            fail("a window stream has left field 8 halfway through its output");
        end
        show_sources("core reset in field 8");
        assert_core_reset(10);
        u_cur.jump_from = cur_start[9];
        u_cur.jump_to = cur_start[10];
        u_prv.jump_from = prv_start[9];
        u_prv.jump_to = prv_start[8];
        release_core_reset();
        early_beat_checks = 1'b1;
        expect_meeting(10);

        // Halfway through field 11: s_prv skips field 12 while the header and s_cur arrive with it.
        // Only the previous window is then ahead, so header 12 and its vectors must be dropped
        // before s_cur can drop its field 12.
        wait_output(out_start[11] + (out_start[12] - out_start[11]) / 2);
        if (u_mv.position > mv_start[12] || u_cur.position >= cur_start[12] || u_prv.position >= prv_start[12]) begin
            show_sources("halfway through field 11");
            fail("a source has left field 11 halfway through its output");
        end
        show_sources("core reset in field 11");
        assert_core_reset(13);
        u_prv.jump_from = prv_start[12];
        u_prv.jump_to = prv_start[13];
        release_core_reset();
        early_beat_checks = 1'b1;
        expect_meeting(13);

        // Coefficient reads wait for the end of a field, so the kept registers and table are read last.
        wait_output(out_start[field_count]);
        expect_register(REG_FIELD_SIZE, field_size(0), '1, "FIELD_SIZE after core resets");
        expect_register(REG_STRIPE_BLOCKS, 32'(blocks), '1, "STRIPE_BLOCKS after core resets");
        foreach (sample_entries[i]) begin
            expect_coef(loaded_table, 3 * sample_entries[i] + i % 3, "after core resets");
        end
        finish_run(2);
    endtask

    // FIELD_COUNT due at the end of a field in the ctl_reset sweep
    int expected_count = 0;

    // Control reset during a coefficient write burst, while field 0 streams.
    // The burst writes field 0's own table again, so the words written before
    // the field starts leave its output unchanged.
    task automatic run_ctl_reset();
        out_limit = out_start[1];
        burst_table = table_of[0];
        burst_busy = 1'b1;
        -> burst_go;
        while (burst_written < 64) begin
            @(posedge clk);
        end
        stream(0, 1);
        wait_output(out_start[0] + (out_start[1] - out_start[0]) / 2);
        if (burst_written != 64) begin
            fail($sformatf("%0d coefficient writes done, expected 64: a write was not held while field 0 was active",
                           burst_written));
        end
        @(posedge ctl_clk);
        #5;
        ctl_rst_n = 1'b0;
        while (burst_busy) begin
            @(posedge ctl_clk);
        end
        $display("frc_tb: control reset after %0d of %0d burst writes", burst_written, TABLE_WORDS);

        // A read offered through the reset and its release
        axi_keep_in_reset = 1'b1;
        start_side_read(REG_FIELD_SIZE);
        repeat (5) @(posedge ctl_clk);
        #5;
        ctl_rst_n = 1'b1;
        wait_side_read();
        axi_keep_in_reset = 1'b0;
        if (side_read_value !== FIELD_SIZE_DEFAULT) begin
            fail($sformatf("FIELD_SIZE reads %08h after a control reset, expected %08h", side_read_value, FIELD_SIZE_DEFAULT));
        end

        wait_output(out_start[1]);
        check_defaults();
        expect_status(0, 0, 1, "STATUS after field 0");
        program_geometry(1);
        load_table(table_of[1], 1'b1);
        out_limit = out_start[2];
        stream(1, 2);
        wait_output(out_start[2]);

        expected_count = 2;
        for (int k = 2; k < field_count; k++) begin
            sweep_field(k, k - 3);
        end
        finish_run(expected_count);
    endtask

    // Control reset near the configuration copy of field k, offset cycles after the edge that takes
    // its header. The field either starts with the geometry programmed before the reset, which a
    // vector beat beyond the header shows by the end of the reset, or it must wait. It then gets a
    // core reset before the control domain leaves reset, and is sent again with the geometry
    // programmed once more.
    task automatic sweep_field(input int k, input int offset);
        int accept_cycle;
        int reset_cycle;
        bit started;

        if (u_mv.position != mv_start[k] || width_of[k] != width_of[1] || height_of[k] != height_of[1] ||
            blocks_of[k] != blocks_of[1]) begin
            fail($sformatf("field %0d does not follow on with the geometry of field 1", k));
        end
        idle(50);
        out_limit = out_start[k + 1];
        u_cur.stop = cur_start[k + 1];
        u_prv.stop = prv_start[k + 1];
        idle(20);

        // The header is offered at the next edge and taken at the one after.
        @(posedge clk);
        #1;
        u_mv.stop = mv_start[k + 1];
        reset_cycle = -1;
        if (offset < 0) begin
            @(posedge clk);
            #1;
            ctl_rst_n = 1'b0;
            reset_cycle = cycle;
        end
        while (u_mv.position <= mv_start[k]) begin
            @(posedge clk);
            #1;
        end
        accept_cycle = cycle;
        if (offset >= 0) begin
            repeat (offset) @(posedge clk);
            #1;
            ctl_rst_n = 1'b0;
            reset_cycle = cycle;
        end

        idle(100);
        started = u_mv.position > mv_start[k] + 1;
        $display("frc_tb: field %0d: control reset %0d cycles after the header's edge, %s", k,
                 reset_cycle - accept_cycle, started ? "field started" : "field held back");
        if (started) begin
            @(posedge ctl_clk);
            #5;
            ctl_rst_n = 1'b1;
            wait_output(out_start[k + 1]);
            expected_count++;
            check_defaults();
        end else begin
            // Field k again from its header, after a core reset that drops what the block holds
            #3.1;
            rst_n = 1'b0;
            @(posedge clk);
            #1;
            expected_count = 0;
            u_mv.restart_position = mv_start[k];
            u_mv.restart_at_once = 1'b1;
            u_mv.restart_due = 1'b1;
            u_cur.restart_position = cur_start[k];
            u_cur.restart_at_once = 1'b1;
            u_cur.restart_due = 1'b1;
            u_prv.restart_position = prv_start[k];
            u_prv.restart_at_once = 1'b1;
            u_prv.restart_due = 1'b1;
            idle(24);
            @(posedge ctl_clk);
            #5;
            ctl_rst_n = 1'b1;
            check_defaults();
            program_geometry(k);
            #3.1;
            rst_n = 1'b1;
            wait_output(out_start[k + 1]);
            expected_count++;
        end
        expect_status(0, 0, expected_count, $sformatf("STATUS after field %0d", k));
        if (k + 1 < field_count) begin
            program_geometry(k + 1);
        end
    endtask

    // Field 1's header held during field 0, field 1's data after an idle gap,
    // then an idle gap with no field, coefficient accesses, and field 2
    task automatic run_early_header_idle();
        out_limit = out_start[2];
        u_mv.stop = mv_start[1] + 1;
        u_cur.stop = cur_start[1];
        u_prv.stop = prv_start[1];
        wait_output(out_start[1]);
        if (u_mv.position <= mv_start[1]) begin
            fail("the header of field 1 was not taken during field 0");
        end
        idle(1500);
        expect_status(0, 0, 1, "STATUS while field 1 waits for its windows");

        // The first window beats let field 1 start, and it then waits for its vectors.
        u_cur.stop = cur_start[1] + 1;
        u_prv.stop = prv_start[1] + 1;
        idle(200);
        expect_status(0, 1, 1, "STATUS while field 1 waits for its vectors");
        u_mv.stop = mv_start[2];
        u_cur.stop = cur_start[2];
        u_prv.stop = prv_start[2];
        wait_output(out_start[2]);

        idle(800);
        expect_status(0, 0, 2, "STATUS between fields");
        foreach (sample_entries[i]) begin
            expect_coef(loaded_table, 3 * sample_entries[i] + 2 - i % 3, "between fields");
        end
        check_coef_order(3 * 200 + 1);
        idle(800);
        out_limit = out_start[3];
        stream(2, 3);
        wait_output(out_start[3]);
        finish_run(3);
    endtask

    // Field 1's geometry written during field 0 after its header was taken, and field 2's
    // geometry written between TABLE_LOAD and its clearing while field 2 waits
    task automatic run_geometry_change();
        logic [31:0] value;

        if (field_count != 3) begin
            fail($sformatf("the geometry_change run needs 3 fields, the case has %0d", field_count));
        end
        out_limit = out_start[2];
        u_mv.stop = mv_start[1] + 1;
        u_cur.stop = cur_start[1];
        u_prv.stop = prv_start[1];
        while (u_mv.position <= mv_start[1] && out_position < out_start[1]) begin
            @(posedge clk);
        end
        if (out_position >= out_start[1] - PIXELS_INSIDE) begin
            fail("the header of field 1 was not taken during field 0");
        end
        write_register(REG_FIELD_SIZE, field_size(1));
        write_register(REG_STRIPE_BLOCKS, 32'(blocks_of[1]));
        if (out_position >= out_start[1] - PIXELS_INSIDE) begin
            fail("the geometry of field 1 was written after field 0 had ended");
        end
        $display("frc_tb: geometry of field 1 written with %0d pixels of field 0 to come, cycle %0d",
                 out_start[1] - out_position, cycle);
        expect_register(REG_FIELD_SIZE, field_size(1), '1, "FIELD_SIZE written during field 0");
        expect_register(REG_STRIPE_BLOCKS, 32'(blocks_of[1]), '1, "STRIPE_BLOCKS written during field 0");
        u_mv.stop = mv_start[3];
        u_cur.stop = cur_start[3];
        u_prv.stop = prv_start[3];

        // Documented procedure for field 2
        wait_output(out_start[1] + (out_start[2] - out_start[1]) / 4);
        write_register(REG_CTRL, 32'h1);
        do begin
            read_register(REG_STATUS, value);
        end while (value[0] !== 1'b1);
        if (value[1] !== 1'b0 || value[31:16] !== 16'd2) begin
            fail($sformatf("STATUS %08h when the table is writable, expected no field active and a FIELD_COUNT of 2", value));
        end
        if (u_mv.position <= mv_start[2]) begin
            fail("the header of field 2 was not taken before field 1 ended");
        end
        program_geometry(2);
        write_register(REG_CTRL, 32'h0);
        out_limit = out_start[3];
        wait_output(out_start[3]);
        finish_run(3);
    endtask

    // Main

    initial begin
        int seed;

        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no run given, use +test=CASE");
            $fatal(1, "no +test");
        end
        void'($value$plusargs("cases=%s", case_dir));
        print_stream = $test$plusargs("print_stream");
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        case (test_name)
            "workload": ctl_lag_ns = 0.3;
            "core_reset": ctl_lag_ns = 0.6;
            "ctl_reset": ctl_lag_ns = 0.05;
            "out_backpressure": begin
                ready_low_percent = 40;
                long_stall_permille = 3;
            end
            "random_stalls": begin
                ctl_lag_ns = 0.5;
                input_gaps(30);
                ready_low_percent = 30;
                axi_slow = 1'b1;
            end
            "odd_width": slope_field = 3;
            "clamps", "table_reload", "early_header_idle", "stripe_edges", "stripe_caches", "geometry_change": ;
            "hd1080i": cycle_limit = 1400000;
            default: begin
                $display("BENCH FAIL %s: unknown run", test_name);
                $fatal(1, "unknown run");
            end
        endcase

        read_case();
        setup(test_name == "odd_width");

        case (test_name)
            "workload": run_workload();
            "hd1080i": run_whole_field();
            "core_reset": run_core_reset();
            "ctl_reset": run_ctl_reset();
            "early_header_idle": run_early_header_idle();
            "geometry_change": run_geometry_change();
            default: run_fields();
        endcase
    end

endmodule
