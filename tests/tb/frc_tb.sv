// Pileus-FRC top-level testbench, one run per case (+test=NAME)
`timescale 1ns / 1ps

module frc_tb #(
    // Taps of the expected output. The three-tap check sets it, and the dut's, from a second top.
    parameter int TAPS = 4
);

    localparam int MAX_FIELDS = 136;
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
    localparam int WORKLOAD_BUDGET = 1000;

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
    localparam logic [11:0] REG_FIELD_CYCLES = 12'h014;
    localparam logic [11:0] REG_FIELD_BUDGET = 12'h018;
    localparam logic [11:0] REG_OVERRUN = 12'h01C;
    localparam logic [23:0] BUDGET_DEFAULT = 24'd1250000;
    localparam logic [23:0] BUDGET_NEVER = 24'hFF_FFFF;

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

    logic [31:0] config_words [11 + 9 * MAX_FIELDS];
    logic [31:0] spare_table [TABLE_WORDS];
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

    // Fields of a second case, streamed after those of the first without a reset
    int appended_from = -1;

    task automatic append_case(input string name);
        string folder;
        string path;
        int first;
        int count;
        int tables;
        int starts [4];

        folder = {case_dir, "/", name};
        path = {folder, "/config.hex"};
        if (!exists(path)) begin
            fail($sformatf("no case data at %s", path));
        end
        $readmemh(path, config_words);
        count = config_words[3];
        tables = config_words[4];
        if (config_words[5] != TAPS) begin
            fail($sformatf("%s holds output for TAPS_PER_FIELD %0d, the block is built with %0d",
                           path, config_words[5], TAPS));
        end
        if (count < 1 || field_count + count > MAX_FIELDS || tables < 1 || tables > table_count) begin
            fail($sformatf("%s: %0d fields and %0d tables do not fit after %0d fields and %0d tables", path, count,
                           tables, field_count, table_count));
        end

        first = field_count;
        starts = '{mv_start[first], cur_start[first], prv_start[first], out_start[first]};
        for (int k = 0; k <= count; k++) begin
            table_of[first + k] = config_words[6 + 5 * k];
            mv_start[first + k] = starts[0] + config_words[7 + 5 * k];
            cur_start[first + k] = starts[1] + config_words[8 + 5 * k];
            prv_start[first + k] = starts[2] + config_words[9 + 5 * k];
            out_start[first + k] = starts[3] + config_words[10 + 5 * k];
        end
        for (int k = 0; k < count; k++) begin
            width_of[first + k] = config_words[11 + 5 * count + 4 * k];
            height_of[first + k] = config_words[12 + 5 * count + 4 * k];
            blocks_of[first + k] = config_words[13 + 5 * count + 4 * k];
            number_of[first + k] = config_words[14 + 5 * count + 4 * k];
        end
        field_count = first + count;
        if (mv_start[field_count] > MV_DEPTH || cur_start[field_count] > CUR_DEPTH ||
            prv_start[field_count] > PRV_DEPTH || out_start[field_count] > OUT_DEPTH) begin
            fail($sformatf("case %s with %s is larger than the bench's buffers", test_name, name));
        end

        // A skip at the seam would drop fields, so the numbers must go on by one.
        if (number_of[first] != (number_of[first - 1] + 1) % 16) begin
            fail($sformatf("%s starts at field number %0d, after field number %0d", name, number_of[first],
                           number_of[first - 1]));
        end

        // The run loads no table for these fields, so each table must match the first case's.
        for (int t = 0; t < tables; t++) begin
            path = $sformatf("%s/coef%0d.hex", folder, t);
            if (!exists(path)) begin
                fail($sformatf("no coefficient table at %s", path));
            end
            $readmemh(path, spare_table);
            for (int word = 0; word < TABLE_WORDS; word++) begin
                if (spare_table[word] !== coef_value(t, word)) begin
                    fail($sformatf("table %0d of %s differs from that of %s at word %0d", t, name, test_name, word));
                end
            end
        end

        foreach (path_of_stream[i]) begin
            if (!exists({folder, path_of_stream[i]})) begin
                fail($sformatf("no stream file at %s%s", folder, path_of_stream[i]));
            end
        end
        u_mv.load({folder, "/mv.hex"}, starts[0]);
        u_cur.load({folder, "/cur.hex"}, starts[1]);
        u_prv.load({folder, "/prv.hex"}, starts[2]);
        $readmemh({folder, "/out.hex"}, out_beats, starts[3]);
        appended_from = first;

        $display("frc_tb: %s appended as fields %0d to %0d, %0d output beats in all", name, first, field_count - 1,
                 out_start[field_count]);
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

    // Field timing at the ports

    // Core edges count from 1, and cycle n begins at edge n, so a port sampled at edge n shows
    // cycle n - 1. Every other core edge is also a ctl_clk edge.
    int core_edge = 0;
    int ctl_parity = -1;

    // The interface description has a ctl_clk edge see the core registers as they were before the
    // core edge that it shares. In this simulation ctl_clk lags clk, and the block's reads of
    // FIELD_CYCLES and its OVERRUN flag act one core edge earlier there. 1 expects the simulated
    // edges, 0 the description's.
    localparam bit SHARED_EDGE_SEES_NEW = 1'b1;

    function automatic bit is_ctl_edge(input int edge_number);
        return (edge_number % 2) == ctl_parity;
    endfunction

    // The ctl_clk edge that ends cycle c, or the next one
    function automatic int ctl_edge_after(input int c);
        return is_ctl_edge(c + 1) ? c + 1 : c + 2;
    endfunction

    // The edge at which a pass in cycle c sets OVERRUN, and the first edge at which a read sees a
    // FIELD_CYCLES written at the end of cycle c
    function automatic int set_edge(input int c);
        return ctl_edge_after(c - int'(SHARED_EDGE_SEES_NEW));
    endfunction

    function automatic int first_new_read(input int c);
        return c + 2 - int'(SHARED_EDGE_SEES_NEW);
    endfunction

    // Every field start seen at the ports, with its end cycle or the edge of the core reset that
    // dropped it, and the bounds on its length. An end without a seen start has start -1.
    int seen_field [$];
    int seen_start [$];
    int seen_end [$];
    int seen_drop [$];
    int seen_floor [$];
    int seen_ceiling [$];

    int armed_field = -1;
    bit ready_before = 1'b0;
    bit out_holding = 1'b0;
    bit tail_clean = 1'b0;
    bit start_confirmed = 1'b1;
    int take_edge [32];
    int offer_edge [32];
    int last_offered = 0;

    // Register events at the control port and the reset pins, by core edge
    int budget_write_edge [$];
    logic [23:0] budget_write_value [$];
    int clear_edge [$];
    int ctl_fall [$];
    int ctl_rise [$];
    int core_fall [$];
    int timer_reads = 0;

    // Start: the first rise of mv_ready after the field's header was taken, one cycle after the
    // start cycle. End: the first offer of the field's last pixel, one cycle after the end cycle.
    // The length is exact when m_out_tready was high from the offer of the field's first pixel on.
    // Otherwise the last pixel may have waited in the FIFO, and the 17 places of the FIFO and the
    // stream register give a floor.
    task automatic watch_field_timing();
        int field;
        int last;
        int i;
        bit first_offer;

        core_edge++;
        if (mv_ready === 1'b1 && !ready_before && armed_field >= 0) begin
            seen_field.push_back(armed_field);
            seen_start.push_back(core_edge - 2);
            seen_end.push_back(-1);
            seen_drop.push_back(-1);
            seen_floor.push_back(0);
            seen_ceiling.push_back(0);
            armed_field = -1;
            start_confirmed = 1'b0;
        end
        ready_before = mv_ready === 1'b1;

        // A dropped header also lets mv_ready rise. Only a started field takes window beats beyond the
        // first two, so a start is taken back when the next header comes before such a beat.
        i = seen_field.size() - 1;
        if (i >= 0 && ((s_cur_tvalid && s_cur_tready === 1'b1 && field_of(u_cur.offered, cur_start) == seen_field[i] &&
                        u_cur.offered >= cur_start[seen_field[i]] + 2) ||
                       (s_prv_tvalid && s_prv_tready === 1'b1 && field_of(u_prv.offered, prv_start) == seen_field[i] &&
                        u_prv.offered >= prv_start[seen_field[i]] + 2))) begin
            start_confirmed = 1'b1;
        end
        if (mv_valid && mv_ready === 1'b1 && mv_header) begin
            if (i >= 0 && !start_confirmed && seen_end[i] < 0 && seen_drop[i] < 0) begin
                $display("frc_tb: the header of field %0d was dropped, mv_ready rose in cycle %0d for the next header",
                         seen_field[i], seen_start[i] + 1);
                void'(seen_field.pop_back());
                void'(seen_start.pop_back());
                void'(seen_end.pop_back());
                void'(seen_drop.pop_back());
                void'(seen_floor.pop_back());
                void'(seen_ceiling.pop_back());
            end
            armed_field = field_of(u_mv.offered, mv_start);
        end

        first_offer = rst_n && m_out_tvalid === 1'b1 && !out_holding;
        if (first_offer && out_position < out_start[field_count]) begin
            field = field_of(out_position, out_start);
            last = out_start[field + 1] - 1;
            offer_edge[out_position % 32] = core_edge;
            last_offered = out_position;
            if (out_position == out_start[field]) begin
                tail_clean = 1'b1;
            end
            if (out_position == last) begin
                // Under backpressure the next field may start before this one's last pixel is offered.
                i = seen_field.size() - 1;
                if (i >= 0 && seen_field[i] != field) begin
                    i--;
                end
                if (i < 0 || seen_field[i] != field || seen_end[i] >= 0 || seen_drop[i] >= 0) begin
                    $display("frc_tb: note: field %0d ends in cycle %0d without a start seen at the ports",
                             field, core_edge - 2);
                    seen_field.push_back(field);
                    seen_start.push_back(-1);
                    seen_end.push_back(-1);
                    seen_drop.push_back(-1);
                    seen_floor.push_back(0);
                    seen_ceiling.push_back(-1);
                    i = seen_field.size() - 1;
                end
                seen_end[i] = core_edge - 2;
                if (seen_start[i] >= 0) begin
                    seen_ceiling[i] = seen_end[i] - seen_start[i] + 1;
                    seen_floor[i] = 1;
                    if (tail_clean) begin
                        seen_floor[i] = seen_ceiling[i];
                    end else if (last - 17 >= out_start[field]) begin
                        seen_floor[i] = take_edge[(last - 17) % 32] - seen_start[i] + 1;
                    end
                end
            end
        end
        if (rst_n && m_out_tvalid === 1'b1 && !m_out_tready) begin
            tail_clean = 1'b0;
        end
        if (rst_n && m_out_tvalid === 1'b1 && m_out_tready) begin
            take_edge[out_position % 32] = core_edge;
        end
        out_holding = rst_n && m_out_tvalid === 1'b1 && !m_out_tready;
    endtask

    // A core reset drops the field in progress and the header held for the next.
    always @(negedge rst_n) begin : core_reset_seen
        int i;
        core_fall.push_back(core_edge);
        i = seen_field.size() - 1;
        if (i >= 0 && seen_end[i] < 0 && seen_drop[i] < 0) begin
            seen_drop[i] = core_edge;
        end
        armed_field = -1;
        out_holding = 1'b0;
        tail_clean = 1'b0;
    end

    always @(negedge ctl_rst_n) begin : ctl_reset_fall
        ctl_fall.push_back(core_edge);
    end

    always @(posedge ctl_rst_n) begin : ctl_reset_rise
        if (ctl_rise.size() < ctl_fall.size()) begin
            ctl_rise.push_back(core_edge);
        end
    end

    // FIELD_BUDGET before the changes at edge a: the last write since the last control reset
    function automatic logic [23:0] budget_before(input int a);
        int reset_edge;
        logic [23:0] value;

        reset_edge = -1;
        value = BUDGET_DEFAULT;
        foreach (ctl_fall[j]) begin
            if (ctl_fall[j] < a) begin
                reset_edge = ctl_fall[j];
            end
        end
        foreach (budget_write_edge[j]) begin
            if (budget_write_edge[j] < a && budget_write_edge[j] > reset_edge) begin
                value = budget_write_value[j];
            end
        end
        return value;
    endfunction

    // A control reset that asserts in the start cycle leaves the field's budget open.
    function automatic bit budget_open(input int i);
        if (seen_start[i] < 0) begin
            return 1'b1;
        end
        foreach (ctl_fall[j]) begin
            if (ctl_fall[j] == seen_start[i]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic int field_budget(input int i);
        return int'(budget_before(seen_start[i] + 1));
    endfunction

    // The ctl_clk edge at which field i sets OVERRUN: -1 for none (yet), -2 when it is open. The
    // pass is cycle start + budget, and it is lost while the control domain is in reset.
    function automatic int overrun_edge(input int i);
        int budget;
        int pass;
        int set;
        int rise;

        if (budget_open(i)) begin
            return -2;
        end
        budget = field_budget(i);
        if (budget == int'(BUDGET_NEVER)) begin
            return -1;
        end
        pass = seen_start[i] + budget;
        if (seen_end[i] >= 0) begin
            if (pass > seen_end[i]) begin
                return -1;
            end
        end else if (seen_drop[i] >= 0) begin
            if (pass > seen_drop[i]) begin
                return -1;
            end else if (pass >= seen_drop[i] - 1) begin
                return -2;
            end
        end else if (core_edge < pass + 1) begin
            return -1;
        end
        set = set_edge(pass);
        foreach (ctl_fall[j]) begin
            rise = j < ctl_rise.size() ? ctl_rise[j] : 32'h7FFF_FFFF;
            if (set > ctl_fall[j] && set <= rise) begin
                return -1;
            end
            if (set > rise && set <= ctl_edge_after(rise) + 2) begin
                return -2;
            end
        end
        return set;
    endfunction

    // OVERRUN before the changes at edge a: 0, 1, or 2 when open. A set and a clear at one edge
    // leave it set. A field whose set edge is open makes it open from its start to its end.
    function automatic int overrun_before(input int a);
        int events [$];
        int open_from [$];
        int open_to [$];
        int value;
        int set;
        int at;
        bit in_open;

        foreach (clear_edge[j]) begin
            if (clear_edge[j] < a) begin
                events.push_back(8 * clear_edge[j] + 1);
            end
        end
        foreach (seen_field[i]) begin
            set = overrun_edge(i);
            if (set >= 0 && set < a) begin
                events.push_back(8 * set + 2);
            end else if (set == -2) begin
                open_from.push_back(seen_start[i] < 0 ? 0 : seen_start[i] + 1);
                open_to.push_back(seen_end[i] >= 0 ? seen_end[i] + 2 : seen_drop[i] >= 0 ? seen_drop[i] + 2 : core_edge + 2);
                if (open_from[open_from.size() - 1] < a) begin
                    events.push_back(8 * open_from[open_from.size() - 1] + 3);
                end
            end
        end
        foreach (ctl_fall[j]) begin
            if (ctl_fall[j] < a) begin
                events.push_back(8 * ctl_fall[j] + 5);
            end
        end
        events.sort();

        value = 0;
        foreach (events[j]) begin
            at = events[j] / 8;
            in_open = 1'b0;
            foreach (open_from[k]) begin
                if (open_from[k] <= at && at <= open_to[k]) begin
                    in_open = 1'b1;
                end
            end
            case (events[j] % 8)
                1: value = in_open ? 2 : 0;
                2: value = 1;
                3: value = value == 1 ? 1 : 2;
                default: begin
                    value = 0;
                    foreach (open_to[k]) begin
                        if (open_from[k] <= at && open_to[k] > at) begin
                            value = 2;
                        end
                    end
                end
            endcase
        end
        return value;
    endfunction

    // Bounds on FIELD_CYCLES for a read taken at edge a. A core reset clears it. Under backpressure
    // the end cycle is known only within the bounds of the length, and a read in that window may
    // return the length before or the new one.
    task automatic field_cycles_before(input int a, output int floor, output int ceiling, output int field);
        int reset_edge;
        int ended;
        int earlier;

        reset_edge = -1;
        foreach (core_fall[j]) begin
            if (core_fall[j] < a) begin
                reset_edge = core_fall[j];
            end
        end
        ended = -1;
        earlier = -1;
        foreach (seen_field[i]) begin
            if (seen_end[i] >= 0 && a >= first_new_read(seen_end[i] - (seen_ceiling[i] - seen_floor[i]))) begin
                earlier = ended;
                ended = i;
            end
        end
        floor = 0;
        ceiling = 0;
        field = -1;
        if (ended >= 0 && seen_end[ended] + 1 > reset_edge) begin
            floor = seen_floor[ended];
            ceiling = seen_ceiling[ended] < 0 ? int'(BUDGET_NEVER) : seen_ceiling[ended];
            field = seen_field[ended];
            if (a < first_new_read(seen_end[ended])) begin
                if (earlier >= 0 && seen_end[earlier] + 1 > reset_edge) begin
                    floor = seen_floor[earlier] < floor ? seen_floor[earlier] : floor;
                    ceiling = seen_ceiling[earlier] > ceiling ? seen_ceiling[earlier] : ceiling;
                end else begin
                    floor = 0;
                end
            end
        end
    endtask

    function automatic string timer_history(input int a);
        int i;
        i = seen_field.size() - 1;
        while (i >= 0 && seen_start[i] + 1 >= a) begin
            i--;
        end
        if (i < 0) begin
            return "no field started before";
        end
        return $sformatf("last field started before: field %0d, start cycle %0d, budget %0d, %s", seen_field[i],
                         seen_start[i], field_budget(i),
                         seen_end[i] >= 0 ? $sformatf("end cycle %0d", seen_end[i]) :
                         seen_drop[i] >= 0 ? $sformatf("dropped at edge %0d", seen_drop[i]) : "still running");
    endfunction

    // Every read of the three registers is compared with what the ports have shown.
    task automatic check_timer_read(input logic [11:0] address, input logic [31:0] value, input int a);
        int floor;
        int ceiling;
        int field;
        int overrun;
        logic [23:0] budget;

        if (address[11:10] != 2'd0 || address[9:2] < 8'h05 || address[9:2] > 8'h07) begin
            return;
        end
        timer_reads++;
        case (address[9:2])
            8'h05: begin
                field_cycles_before(a, floor, ceiling, field);
                if (value[31:24] !== 8'd0 || int'(value) < floor || int'(value) > ceiling) begin
                    fail($sformatf("FIELD_CYCLES read at edge %0d returns %08h (%0d), expected %0d to %0d (%s)", a, value,
                                   value, floor, ceiling, field < 0 ? "no field ended since reset" :
                                   $sformatf("field %0d ended last", field)));
                end
            end
            8'h06: begin
                budget = budget_before(a);
                if (value !== {8'd0, budget}) begin
                    fail($sformatf("FIELD_BUDGET read at edge %0d returns %08h, expected %08h", a, value, {8'd0, budget}));
                end
            end
            default: begin
                overrun = overrun_before(a);
                if (value[31:1] !== '0 || (overrun != 2 && value[0] !== overrun[0])) begin
                    fail($sformatf("OVERRUN read at edge %0d returns %08h, expected %s (%s)", a, value,
                                   overrun == 2 ? "0 or 1" : $sformatf("%0d", overrun), timer_history(a)));
                end
            end
        endcase
    endtask

    // Reads of the three registers wait here for their check, which one process makes, at the
    // ctl_clk edge after they return.
    int timer_read_edge [$];
    logic [11:0] timer_read_address [$];
    logic [31:0] timer_read_value [$];

    task automatic check_timer_reads();
        while (timer_read_edge.size() > 0) begin
            check_timer_read(timer_read_address.pop_front(), timer_read_value.pop_front(), timer_read_edge.pop_front());
        end
    endtask

    always @(posedge ctl_clk) begin : timer_read_checker
        check_timer_reads();
    end

    task automatic note_timer_write(input logic [11:0] address, input logic [31:0] value, input int a);
        if (address[11:10] == 2'd0 && address[9:2] == 8'h06) begin
            budget_write_edge.push_back(a);
            budget_write_value.push_back(value[23:0]);
        end
        if (address[11:10] == 2'd0 && address[9:2] == 8'h07 && value[0]) begin
            clear_edge.push_back(a);
        end
    endtask

    // A field is in progress from the clock edge at which its first input beat
    // moves (header, or the first beat of either window stream) to the edge at
    // which its last output pixel moves, both included. busy_cycles counts the
    // edges at which some field is in progress.
    always @(posedge clk) begin : check_output
        logic [33:0] beat;
        logic [33:0] expected;

        watch_field_timing();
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
        if (ctl_parity < 0) begin
            ctl_parity = core_edge % 2;
        end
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
    int write_accept_cycle = 0;
    int read_accept_cycle = 0;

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
                write_accept_cycle = core_edge;
                note_timer_write(address, value, core_edge);
            end
            #(INPUT_DELAY_NS);
            if (in_reset && !axi_keep_in_reset) begin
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
        int accepted_at;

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
                read_accept_cycle = core_edge;
                accepted_at = core_edge;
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
                if (address[11:10] == 2'd0 && address[9:2] >= 8'h05 && address[9:2] <= 8'h07) begin
                    timer_read_edge.push_back(accepted_at);
                    timer_read_address.push_back(address);
                    timer_read_value.push_back(data);
                end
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

    // Field timer accesses

    // The field timer checks reach the register port through one reader and one writer process,
    // which keeps the simulator's code for the AXI4-Lite tasks small.
    event port_read_go;
    event port_write_go;
    bit port_read_busy = 1'b0;
    bit port_write_busy = 1'b0;
    logic [11:0] port_read_address = '0;
    logic [31:0] port_read_value = '0;
    logic [11:0] port_write_address = '0;
    logic [31:0] port_write_value = '0;

    initial begin : port_reader
        forever begin
            @(port_read_go);
            read_register(port_read_address, port_read_value);
            port_read_busy = 1'b0;
        end
    end

    initial begin : port_writer
        forever begin
            @(port_write_go);
            write_register(port_write_address, port_write_value);
            port_write_busy = 1'b0;
        end
    end

    task automatic port_read(input logic [11:0] address, output logic [31:0] value);
        port_read_address = address;
        port_read_busy = 1'b1;
        -> port_read_go;
        wait (!port_read_busy);
        value = port_read_value;
    endtask

    task automatic port_write(input logic [11:0] address, input logic [31:0] value);
        port_write_address = address;
        port_write_value = value;
        port_write_busy = 1'b1;
        -> port_write_go;
        wait (!port_write_busy);
    endtask

    task automatic expect_port(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
        logic [31:0] value;
        port_read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
        end
    endtask

    // Aimed accesses

    // Returns at the ctl_clk edge that is core edge target.
    task automatic wait_for_edge(input int target, input string what);
        if (!is_ctl_edge(target)) begin
            fail($sformatf("%s: edge %0d is not a ctl_clk edge", what, target));
        end
        while (core_edge < target) begin
            @(posedge ctl_clk);
        end
        if (core_edge != target) begin
            fail($sformatf("%s: the bench reached edge %0d too late to aim at edge %0d", what, core_edge, target));
        end
    endtask

    // An access offered after ctl_clk edge target - 4 sees its ready at target - 2 and is taken at
    // target. A read that directly follows another is offered at once.
    task automatic aimed_read_value(input logic [11:0] address, input int target, input string what,
                                    output logic [31:0] value);
        if (!($realtime == read_free_time && core_edge == target - 4)) begin
            wait_for_edge(target - 6, what);
        end
        port_read(address, value);
        if (read_accept_cycle != target) begin
            fail($sformatf("%s: read of %03h aimed at edge %0d was taken at edge %0d", what, address, target,
                           read_accept_cycle));
        end
    endtask

    task automatic aimed_read(input logic [11:0] address, input int target, input logic [31:0] expected,
                              input string what);
        logic [31:0] value;
        aimed_read_value(address, target, what, value);
        if (value !== expected) begin
            fail($sformatf("%s: %03h read at edge %0d returns %08h, expected %08h", what, address, target, value,
                           expected));
        end
    endtask

    task automatic aimed_write(input logic [11:0] address, input logic [31:0] value, input int target,
                               input string what);
        wait_for_edge(target - 6, what);
        port_write(address, value);
        if (write_accept_cycle != target) begin
            fail($sformatf("%s: write of %03h aimed at edge %0d was taken at edge %0d", what, address, target,
                           write_accept_cycle));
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

    task automatic check_config_defaults();
        expect_register(REG_ID, ID_VALUE, '1, "ID after reset");
        expect_register(REG_CTRL, 32'h0, '1, "CTRL after reset");
        expect_register(REG_FIELD_SIZE, FIELD_SIZE_DEFAULT, '1, "FIELD_SIZE after reset");
        expect_register(REG_STRIPE_BLOCKS, STRIPE_BLOCKS_DEFAULT, '1, "STRIPE_BLOCKS after reset");
    endtask

    task automatic check_defaults();
        check_config_defaults();
        expect_port(REG_FIELD_CYCLES, 32'h0, '1, "FIELD_CYCLES after reset");
        expect_port(REG_FIELD_BUDGET, {8'd0, BUDGET_DEFAULT}, '1, "FIELD_BUDGET after reset");
        expect_port(REG_OVERRUN, 32'h0, '1, "OVERRUN after reset");
    endtask

    // FIELD_CYCLES after field k has ended, against its length at the ports. With exact set, the
    // length must be exact (m_out_tready high through the field's output). One process makes this
    // check for all callers, as the port reader does for reads.
    event length_check_go;
    int length_check_field = 0;
    bit length_check_exact = 1'b0;
    bit length_check_busy = 1'b0;

    initial begin : length_checker
        forever begin
            @(length_check_go);
            check_field_length(length_check_field, length_check_exact);
            length_check_busy = 1'b0;
        end
    end

    task automatic expect_field_cycles(input int k, input bit exact);
        length_check_field = k;
        length_check_exact = exact;
        length_check_busy = 1'b1;
        -> length_check_go;
        wait (!length_check_busy);
    endtask

    task automatic check_field_length(input int k, input bit exact);
        logic [31:0] value;
        int i;

        i = seen_field.size() - 1;
        while (i >= 0 && !(seen_field[i] == k && seen_end[i] >= 0)) begin
            i--;
        end
        if (i < 0 || seen_start[i] < 0) begin
            fail($sformatf("field %0d has no start and end seen at the ports, so its FIELD_CYCLES is not checked", k));
        end
        if (exact && seen_floor[i] != seen_ceiling[i]) begin
            fail($sformatf("field %0d: m_out_tready was low during its output, so its length is not exact", k));
        end
        port_read(REG_FIELD_CYCLES, value);
        if (seen_floor[i] == seen_ceiling[i]) begin
            $display("frc_tb: field %0d: start cycle %0d, end cycle %0d, %0d cycles, FIELD_CYCLES %0d", k,
                     seen_start[i], seen_end[i], seen_ceiling[i], value);
            if (value !== 32'(seen_ceiling[i])) begin
                fail($sformatf("FIELD_CYCLES reads %0d after field %0d, which took %0d cycles at the ports", value, k,
                               seen_ceiling[i]));
            end
        end else begin
            $display("frc_tb: field %0d: start cycle %0d, end cycle %0d at most, %0d to %0d cycles, FIELD_CYCLES %0d", k,
                     seen_start[i], seen_end[i], seen_floor[i], seen_ceiling[i], value);
        end
    endtask

    // The three registers of the field timer, each compared with the ports' account
    task automatic read_timer_registers();
        logic [31:0] value;
        port_read(REG_FIELD_CYCLES, value);
        port_read(REG_FIELD_BUDGET, value);
        port_read(REG_OVERRUN, value);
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
        port_write(12'h020, 32'hFFFF_FFFF);
        expect_port(12'h020, 32'h0, '1, "unmapped address");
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

    logic [11:0] unmapped_above [6] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h3E0, 12'h3FC};

    // The field timer's registers after some fields: FIELD_CYCLES is read-only, unused bits read 0,
    // the addresses above them stay unmapped, and a read beside a write returns the old value.
    task automatic check_timer_rules();
        logic [31:0] length;
        logic [31:0] value;

        port_read(REG_FIELD_CYCLES, length);
        if (length == 32'h0) begin
            fail("FIELD_CYCLES reads 0 after the run's fields");
        end
        port_write(REG_FIELD_CYCLES, 32'hFFFF_FFFF);
        expect_port(REG_FIELD_CYCLES, length, '1, "FIELD_CYCLES after a write of FFFFFFFF");
        port_write(REG_FIELD_CYCLES, 32'h0);
        expect_port(REG_FIELD_CYCLES, length, '1, "FIELD_CYCLES after a write of 0");
        expect_port(REG_FIELD_CYCLES + 12'h3, length, '1, "FIELD_CYCLES at byte address 017");
        port_write(REG_FIELD_BUDGET, 32'hA5C3_5A3C);
        expect_port(REG_FIELD_BUDGET, 32'h00C3_5A3C, '1, "FIELD_BUDGET unused bits");
        expect_port(REG_FIELD_BUDGET + 12'h2, 32'h00C3_5A3C, '1, "FIELD_BUDGET at byte address 01A");
        port_write(REG_OVERRUN, 32'hFFFF_FFFF);
        expect_port(REG_OVERRUN, 32'h0, '1, "OVERRUN unused bits");
        foreach (unmapped_above[j]) begin
            port_write(unmapped_above[j], 32'hFFFF_FFFF);
            expect_port(unmapped_above[j], 32'h0, '1, "unmapped address above OVERRUN");
        end
        expect_port(REG_FIELD_BUDGET, 32'h00C3_5A3C, '1, "FIELD_BUDGET after writes to unmapped addresses");
        expect_port(REG_OVERRUN, 32'h0, '1, "OVERRUN after writes to unmapped addresses");

        write_free_time = -1.0;
        read_free_time = -1.0;
        fork
            port_read(REG_FIELD_BUDGET, value);
            port_write(REG_FIELD_BUDGET, {8'd0, BUDGET_DEFAULT});
        join
        if (read_accept_edge != write_accept_edge) begin
            fail("the FIELD_BUDGET read and write were taken in different cycles");
        end else if (value !== 32'h00C3_5A3C) begin
            fail($sformatf("FIELD_BUDGET read beside a write returns %08h, expected the old 00c35a3c", value));
        end
        expect_port(REG_FIELD_BUDGET, {8'd0, BUDGET_DEFAULT}, '1, "FIELD_BUDGET after the write beside a read");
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

    task automatic report_timer_checks();
        int exact;

        while (timer_read_edge.size() > 0) begin
            @(posedge ctl_clk);
        end
        exact = 0;
        foreach (seen_field[i]) begin
            exact += seen_end[i] >= 0 && seen_floor[i] == seen_ceiling[i];
        end
        $display("frc_tb: %0d field lengths exact at the ports, %0d reads of the field timer checked, %0d reads before and %0d after a field's length was due",
                 exact, timer_reads, end_reads_old, end_reads_new);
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
        report_timer_checks();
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

    // The latest field seen to end, or -1
    function automatic int last_ended();
        for (int i = seen_field.size() - 1; i >= 0; i--) begin
            if (seen_end[i] >= 0) begin
                return i;
            end
        end
        return -1;
    endfunction

    // A read of FIELD_CYCLES aimed at the first edge that returns field k's length, or at the edge
    // before it when that one is no ctl_clk edge (it returns the length before). The end is foreseen
    // from the latest pixel offered, with one pixel per cycle after it, and the read is committed six
    // cycles ahead. Output must flow freely, and a field that ends otherwise fails the run.
    int end_reads_old = 0;
    int end_reads_new = 0;
    bit end_read_busy = 1'b0;

    task automatic read_end_edge(input int k);
        int last;
        int foreseen_end;
        int target;
        int length_before;
        int i;
        logic [31:0] value;

        last = out_start[k + 1] - 1;
        i = last_ended();
        length_before = i < 0 ? 0 : seen_ceiling[i];
        if (i >= 0 && core_fall.size() > 0 && core_fall[core_fall.size() - 1] >= seen_end[i] + 1) begin
            length_before = 0;
        end
        wait_output(last - 16);
        do begin
            @(posedge ctl_clk);
            foreseen_end = offer_edge[last_offered % 32] + last - last_offered - 2;
            target = first_new_read(foreseen_end);
            target = is_ctl_edge(target) ? target : target - 1;
        end while (core_edge < target - 6);
        aimed_read_value(REG_FIELD_CYCLES, target, $sformatf("end of field %0d", k), value);
        wait_output(last + 1);
        i = last_ended();
        if (seen_field[i] != k || seen_end[i] != foreseen_end) begin
            fail($sformatf("field %0d ends in cycle %0d, foreseen %0d, so the read at its end edge missed",
                           k, seen_end[i], foreseen_end));
        end
        if (seen_ceiling[i] == length_before) begin
            $display("frc_tb: note: field %0d is as long as the field before, so the read at its end edge shows nothing", k);
        end else if (target < first_new_read(foreseen_end)) begin
            if (value !== 32'(length_before)) begin
                fail($sformatf("FIELD_CYCLES read at edge %0d, the last before field %0d's length is due (end cycle %0d), returns %0d, expected the length before, %0d",
                               target, k, foreseen_end, value, length_before));
            end
            $display("frc_tb: FIELD_CYCLES read at edge %0d, after end cycle %0d of field %0d, returns the length before, %0d",
                     target, foreseen_end, k, value);
            end_reads_old++;
        end else begin
            if (value !== 32'(seen_ceiling[i])) begin
                fail($sformatf("FIELD_CYCLES read at edge %0d, the first after field %0d's end cycle %0d, returns %0d, expected its length %0d",
                               target, k, foreseen_end, value, seen_ceiling[i]));
            end
            $display("frc_tb: FIELD_CYCLES read at edge %0d, after end cycle %0d of field %0d, returns its length, %0d",
                     target, foreseen_end, k, value);
            end_reads_new++;
        end
    endtask

    // Fields back to back, headers as early as the link allows. Where the
    // table changes, TABLE_LOAD is set a quarter into the field before.
    // FIELD_CYCLES is read halfway through every field and after its end.
    task automatic run_fields();
        logic [31:0] value;

        out_limit = limit_after(0);
        stream(0, field_count);
        wait_output(out_start[0] + (out_start[1] - out_start[0]) / 4);
        expect_status(0, 1, 0, "STATUS during field 0");
        for (int k = 0; k < field_count; k++) begin
            if (k + 1 < field_count && table_of[k + 1] != loaded_table) begin
                wait_output(out_start[k] + (out_start[k + 1] - out_start[k]) / 4);
                load_table(table_of[k + 1], 1'b0);
                out_limit = limit_after(k + 1);
            end else begin
                wait_output(out_start[k] + (out_start[k + 1] - out_start[k]) / 2);
                port_read(REG_FIELD_CYCLES, value);
                if (ready_low_percent == 0 && long_stall_permille == 0) begin
                    read_end_edge(k);
                end
            end
            wait_output(out_start[k + 1]);
            expect_field_cycles(k, ready_low_percent == 0 && long_stall_permille == 0);
        end
        for (int k = 1; k < field_count; k++) begin
            $display("frc_tb: field %0d, %0d cycles after field %0d", k, field_cycles(k), k - 1);
        end

        // Horizontal shifts of 4 pixels leave the queue ports with room to spare, so the field must
        // keep the pace of vertical shifts alone. We allow 1% for the field start.
        if (slope_field > 0 && 100 * field_cycles(slope_field) > 101 * field_cycles(slope_field - 1)) begin
            fail($sformatf("field %0d with horizontal shifts takes %0d cycles, field %0d with vertical shifts alone %0d",
                           slope_field, field_cycles(slope_field), slope_field - 1, field_cycles(slope_field - 1)));
        end
        if (test_name == "stripe_caches") begin
            run_budget_fields();
        end
        if (test_name == "odd_width") begin
            check_timer_rules();
        end
        read_timer_registers();
        finish_run(field_count + replays);
    endtask

    // Budget runs

    // The case's last field once more, from an idle block. Its header and first window beats are
    // offered at one edge, and the field starts a fixed delay later, measured once for each parity of
    // that edge. The edge is picked so that the start cycle begins at a ctl_clk edge (on_ctl 1) or
    // one core cycle after it (on_ctl 0). With on_ctl -1 or -2 the delay of one parity is measured.
    int start_delay [2] = '{-1, -1};
    int replay_offer = 0;
    int replay_seen = 0;
    int replay_length = -1;
    int replays = 0;

    task automatic replay_field(input int on_ctl, output int foreseen);
        int k;
        int offset;

        k = field_count - 1;
        idle(60);
        out_position = out_start[k];
        fields_begun = k;
        fields_done = k;
        out_limit = out_start[k + 1];
        replay_seen = seen_field.size();
        @(posedge ctl_clk);
        foreseen = -1;
        offset = on_ctl == -2 ? 9 : 8;
        if (on_ctl >= 0) begin
            offset = 0;
            for (int o = 8; o <= 9; o++) begin
                if (offset == 0 && start_delay[(core_edge + o) % 2] >= 0 &&
                    is_ctl_edge(core_edge + o + start_delay[(core_edge + o) % 2]) == on_ctl[0]) begin
                    offset = o;
                end
            end
            if (offset == 0) begin
                fail($sformatf("no offer edge gives a start cycle %s a ctl_clk edge", on_ctl ? "at" : "after"));
            end
            foreseen = core_edge + offset + start_delay[(core_edge + offset) % 2];
        end
        replay_offer = core_edge + offset;
        fork
            begin
                while (core_edge < replay_offer - 1) begin
                    @(posedge clk);
                    #1;
                end
                u_mv.position = mv_start[field_count - 1];
                u_cur.position = cur_start[field_count - 1];
                u_prv.position = prv_start[field_count - 1];
                u_mv.stop = mv_start[field_count];
                u_cur.stop = cur_start[field_count];
                u_prv.stop = prv_start[field_count];
            end
        join_none
    endtask

    task automatic wait_start(input int foreseen, input string what);
        int start;

        while (seen_field.size() == replay_seen) begin
            @(posedge clk);
        end
        start = seen_start[replay_seen];
        if (start_delay[replay_offer % 2] < 0) begin
            start_delay[replay_offer % 2] = start - replay_offer;
            $display("frc_tb: offered at edge %0d, the field starts %0d cycles later", replay_offer,
                     start_delay[replay_offer % 2]);
        end else if (start != replay_offer + start_delay[replay_offer % 2] || (foreseen >= 0 && start != foreseen)) begin
            fail($sformatf("%s: the field starts in cycle %0d, foreseen %0d, so the accesses aimed at it missed", what,
                           start, foreseen));
        end
    endtask

    event replay_check_go;
    string replay_check_what = "";
    bit replay_check_busy = 1'b0;

    initial begin : replay_checker
        forever begin
            @(replay_check_go);
            check_replay(replay_check_what);
            replay_check_busy = 1'b0;
        end
    end

    task automatic finish_replay(input string what);
        replay_check_what = what;
        replay_check_busy = 1'b1;
        -> replay_check_go;
        wait (!replay_check_busy);
    endtask

    task automatic check_replay(input string what);
        int i;

        wait_output(out_start[field_count]);
        expect_field_cycles(field_count - 1, 1'b1);
        i = last_ended();
        if (replay_length < 0) begin
            replay_length = seen_ceiling[i];
        end else if (seen_ceiling[i] != replay_length) begin
            fail($sformatf("%s: the field takes %0d cycles, its first run %0d, so budgets aimed at its length missed",
                           what, seen_ceiling[i], replay_length));
        end
        $display("frc_tb: %s: start cycle %0d, budget %0d, OVERRUN set at edge %0d", what, seen_start[i],
                 field_budget(i), overrun_edge(i));
        replays++;
    endtask

    // OVERRUN read at the set edge (still clear) and six cycles later (set)
    task automatic expect_set_at(input int set, input string what);
        aimed_read(REG_OVERRUN, set, 32'h0, {what, ", at the set edge"});
        aimed_read(REG_OVERRUN, set + 6, 32'h1, {what, ", after the set edge"});
    endtask

    task automatic run_budget_fields();
        int start;
        int set;
        string what;

        // Budgets 0xFFFFFF and the field's length are never passed. These runs measure the start delay.
        port_write(REG_FIELD_BUDGET, 32'hFFFF_FFFF);
        expect_port(REG_FIELD_BUDGET, 32'h00FF_FFFF, '1, "FIELD_BUDGET unused bits");
        replay_field(-1, start);
        wait_start(start, "budget 0xFFFFFF");
        finish_replay("budget 0xFFFFFF");
        expect_port(REG_OVERRUN, 32'h0, '1, "OVERRUN after a field with a budget of 0xFFFFFF");
        port_write(REG_FIELD_BUDGET, 32'(replay_length));
        replay_field(-2, start);
        wait_start(start, "budget of the length");
        finish_replay("budget of the length");
        expect_port(REG_OVERRUN, 32'h0, '1, "OVERRUN after a field with a budget of its length");

        // One below the length: passed in the end cycle
        port_write(REG_FIELD_BUDGET, 32'(replay_length - 1));
        replay_field(1, start);
        set = set_edge(start + replay_length - 1);
        fork
            expect_set_at(set, "budget passed in the end cycle");
            wait_start(start, "budget passed in the end cycle");
        join
        finish_replay("budget passed in the end cycle");
        expect_port(REG_FIELD_CYCLES, 32'(replay_length), '1, "FIELD_CYCLES of a field that passes its budget in its end cycle");
        expect_port(REG_OVERRUN, 32'h1, '1, "OVERRUN after a field that passes its budget in its end cycle");

        // Writes of 0 leave OVERRUN, and a write of 1 clears it.
        port_write(REG_OVERRUN, 32'h0);
        expect_port(REG_OVERRUN, 32'h1, '1, "OVERRUN after a write of 0");
        port_write(REG_OVERRUN, 32'hFFFF_FFFE);
        expect_port(REG_OVERRUN, 32'h1, '1, "OVERRUN after a write of FFFFFFFE");
        port_write(REG_OVERRUN, 32'h1);
        expect_port(REG_OVERRUN, 32'h0, '1, "OVERRUN after a write of 1");

        // Budget 0, passed in the start cycle of every field: the set edge ends that cycle when it is a
        // ctl_clk edge, else it is the core edge after.
        port_write(REG_FIELD_BUDGET, 32'h0);
        for (int on_ctl = 0; on_ctl <= 1; on_ctl++) begin
            what = $sformatf("budget 0, start cycle %s a ctl_clk edge", on_ctl ? "at" : "after");
            replay_field(on_ctl, start);
            set = set_edge(start);
            fork
                expect_set_at(set, what);
                wait_start(start, what);
            join
            finish_replay(what);
            expect_port(REG_OVERRUN, 32'h1, '1, {"OVERRUN after ", what});
            port_write(REG_OVERRUN, 32'h1);
        end

        // A write of 1 one ctl_clk edge before the set, at the set edge and one edge after it, for both
        // places of the set edge. Set wins at the same edge.
        port_write(REG_FIELD_BUDGET, 32'd300);
        for (int on_ctl = 0; on_ctl <= 1; on_ctl++) begin
            for (int offset = -2; offset <= 2; offset += 2) begin
                what = $sformatf("budget 300, start cycle %s a ctl_clk edge, write of 1 %s the set edge", on_ctl ? "at" : "after",
                                 offset < 0 ? "one edge before" : offset > 0 ? "one edge after" : "at");
                replay_field(on_ctl, start);
                set = set_edge(start + 300);
                fork
                    aimed_write(REG_OVERRUN, 32'h1, set + offset, what);
                    if (offset < 0) begin
                        aimed_read(REG_OVERRUN, set, 32'h0, {what, ", read at the set edge"});
                    end else begin
                        aimed_read(REG_OVERRUN, set + 2, 32'h1, {what, ", read one edge after the set edge"});
                    end
                    wait_start(start, what);
                join
                finish_replay(what);
                expect_port(REG_OVERRUN, offset > 0 ? 32'h0 : 32'h1, '1, {"OVERRUN after ", what});
            end
        end

        // A budget write at the edge that begins the start cycle is used by the field, and one at the
        // edge that ends it only by the next field.
        port_write(REG_FIELD_BUDGET, 32'hFF_FFFF);
        port_write(REG_OVERRUN, 32'h1);
        what = "budget 100 written at the edge that begins the start cycle";
        replay_field(1, start);
        fork
            aimed_write(REG_FIELD_BUDGET, 32'd100, start, what);
            expect_set_at(set_edge(start + 100), what);
            wait_start(start, what);
        join
        finish_replay(what);
        port_write(REG_FIELD_BUDGET, 32'hFF_FFFF);
        port_write(REG_OVERRUN, 32'h1);
        what = "budget 100 written at the edge that ends the start cycle";
        replay_field(0, start);
        fork
            aimed_write(REG_FIELD_BUDGET, 32'd100, start + 1, what);
            wait_start(start, what);
        join
        finish_replay(what);
        expect_port(REG_OVERRUN, 32'h0, '1, {"OVERRUN after a ", what});
        what = "the field after a budget write at the edge that ends the start cycle";
        replay_field(0, start);
        fork
            expect_set_at(set_edge(start + 100), what);
            wait_start(start, what);
        join
        finish_replay(what);
    endtask

    // Field 0, an idle spell with no traffic (a dropped field), then the start of field 1
    task automatic run_workload();
        int field_cycles;
        int allowed;
        realtime idle_start;
        logic [31:0] value;

        out_limit = out_start[1];
        stream(0, 1);

        // FIELD_CYCLES before and at the end of field 0, and the budget of field 1
        wait_output(out_start[1] / 4);
        port_read(REG_FIELD_CYCLES, value);
        port_write(REG_FIELD_BUDGET, 32'(WORKLOAD_BUDGET));
        end_read_busy = 1'b1;
        fork
            begin
                read_end_edge(0);
                end_read_busy = 1'b0;
            end
        join_none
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

        // The idle window leaves the gates time to close after the last pixel. The end read and the
        // read of FIELD_CYCLES fit before it.
        fork
            idle(IDLE_SETTLE);
            begin
                wait (!end_read_busy);
                expect_field_cycles(0, 1'b1);
            end
        join
        idle_start = $realtime;
        idle(WORKLOAD_IDLE - IDLE_SETTLE);
        $display("FIGURE idle_start_ns %0.0f", idle_start);
        $display("FIGURE idle_end_ns %0.0f", $realtime);

        // Field 1 passes its budget.
        out_limit = out_start[2];
        stream(1, 2);
        while (seen_field.size() < 2) begin
            @(posedge clk);
        end
        expect_set_at(set_edge(seen_start[1] + WORKLOAD_BUDGET), "field 1 with a budget below its length");
        wait_output(out_start[1] + WORKLOAD_TAIL);
        expect_status(0, 1, 1, "STATUS during field 1");
        expect_port(REG_FIELD_CYCLES, 32'(seen_ceiling[0]), '1, "FIELD_CYCLES during field 1");
        expect_port(REG_FIELD_BUDGET, 32'(WORKLOAD_BUDGET), '1, "FIELD_BUDGET during field 1");
        expect_port(REG_OVERRUN, 32'h1, '1, "OVERRUN during field 1, after its budget");
        report_timer_checks();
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

    // The field timer through the run's core resets: before the first, third, fifth and seventh
    // OVERRUN is set and FIELD_BUDGET holds KEPT_BUDGET[0], before the others OVERRUN is clear with
    // KEPT_BUDGET[1]. Both budgets are longer than any field. In the first cycle after a reset all
    // three registers are read (the budget beside a write of the next one). After the second, fourth
    // and sixth reset that write is 0, so that the field where the streams meet sets OVERRUN.
    localparam logic [23:0] KEPT_BUDGET [2] = '{24'hA5_A5A5, 24'h5A_5A5A};
    int core_resets = 0;
    int after_reset_first = 0;
    bit after_reset_busy = 1'b0;

    task automatic prepare_core_reset();
        if (core_resets % 2 == 1) begin
            port_write(REG_OVERRUN, 32'h1);
        end
        expect_port(REG_FIELD_BUDGET, {8'd0, KEPT_BUDGET[core_resets % 2]}, '1, "FIELD_BUDGET before a core reset");
        expect_port(REG_OVERRUN, 32'(core_resets % 2 == 0), '1, "OVERRUN before a core reset");
    endtask

    task automatic access_after_core_reset();
        int first;
        int index;

        first = after_reset_first;
        index = core_resets;
        fork
            aimed_write(REG_FIELD_BUDGET, index % 2 == 0 ? {8'd0, KEPT_BUDGET[1]} : 32'h0, first,
                        "FIELD_BUDGET written in the first cycle after a core reset");
            begin
                aimed_read(REG_FIELD_CYCLES, first, 32'h0, "FIELD_CYCLES in the first cycle after a core reset");
                aimed_read(REG_FIELD_BUDGET, first + 6, index % 2 == 0 ? {8'd0, KEPT_BUDGET[1]} : 32'h0,
                           "FIELD_BUDGET after a core reset and the write beside it");
                aimed_read(REG_OVERRUN, first + 12, 32'(index % 2 == 0), "OVERRUN after a core reset");
            end
        join
        after_reset_busy = 1'b0;
    endtask

    task automatic release_core_reset();
        logic [31:0] value;
        int release_edge;

        repeat (4) @(posedge ctl_clk);
        read_register(REG_STATUS, value);
        if (value[2] !== 1'b1) begin
            fail($sformatf("STATUS %08h does not show CORE_IN_RESET during a core reset", value));
        end
        port_read(REG_FIELD_CYCLES, value);
        if (value !== 32'h0) begin
            fail($sformatf("FIELD_CYCLES reads %08h during a core reset", value));
        end

        // rst_n rises after edge release_edge, and the core leaves reset two edges later.
        release_edge = core_edge + 24;
        after_reset_first = ctl_edge_after(release_edge + 1);
        after_reset_busy = 1'b1;
        fork
            access_after_core_reset();
        join_none
        idle(24);
        #1;
        if (core_edge != release_edge) begin
            fail($sformatf("the core reset ends after edge %0d, not %0d", core_edge, release_edge));
        end
        #2.1;
        rst_n = 1'b1;
        core_resets++;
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

    // The edge cases of the skip rule depend on the numbers that the case gives its fields.
    task automatic expect_number_step(input int k, input int step);
        if (4'(number_of[k] - number_of[k - 1]) != 4'(step)) begin
            fail($sformatf("field %0d has number %0d and field %0d number %0d, not %0d apart", k - 1,
                           number_of[k - 1], k, number_of[k], step));
        end
    endtask

    // The streams meet at field meet: its output is checked whole, and FIELD_COUNT then shows this one field.
    // Its length must show in FIELD_CYCLES. After the second, fourth and sixth core reset it passes
    // its budget of 0 at its start, and the budget for the next reset is written once it runs.
    task automatic expect_meeting(input int meet);
        int count;

        count = seen_field.size();
        wait (!after_reset_busy);
        while (seen_field.size() <= count || seen_field[seen_field.size() - 1] != meet) begin
            @(posedge clk);
        end
        if (core_resets % 2 == 0) begin
            port_write(REG_FIELD_BUDGET, {8'd0, KEPT_BUDGET[0]});
        end
        wait_output(out_start[meet + 1]);
        expect_field_cycles(meet, 1'b1);
        prepare_core_reset();
        expect_status(0, -1, 1, $sformatf("STATUS after field %0d, where the streams met", meet));
        $display("frc_tb: streams met at field %0d (number %0d), cycle %0d", meet, number_of[meet], cycle);
    endtask

    // Field 1 is sent again by all three sources after a reset in its middle. Then the sources carry
    // on through resets with the fields they were sending, and the field numbers decide where the
    // streams meet: after field 2 (windows still in it) and field 5 (windows at the first beat of
    // field 6), both with the next header taken, in field 8, where the current window stream
    // then skips field 9 and the previous window stream repeats field 8, and in field 11, where
    // only the previous window stream skips a field. Fields 14 and 17 take the skip rule to its
    // edges, with the windows 8 below the next header and then one window 7 above it.
    task automatic run_core_reset();
        if (field_count != 21) begin
            fail($sformatf("the core_reset run needs 21 fields, the case has %0d", field_count));
        end
        expect_number_step(16, 8);
        expect_number_step(19, 7);
        out_limit = out_start[field_count];
        port_write(REG_FIELD_BUDGET, 32'h0);
        stream(0, field_count);
        while (seen_field.size() == 0) begin
            @(posedge clk);
        end
        port_write(REG_FIELD_BUDGET, {8'd0, KEPT_BUDGET[0]});
        prepare_core_reset();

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

        // Halfway through field 14: the vector link skips field 15, so header 16 comes 8 above the
        // windows' field 15. Both windows are behind and drop field 15, and the header is kept.
        wait_output(out_start[14] + (out_start[15] - out_start[14]) / 2);
        if (u_mv.position > mv_start[15] || u_cur.position >= cur_start[15] || u_prv.position >= prv_start[15]) begin
            show_sources("halfway through field 14");
            fail("a source has left field 14 halfway through its output");
        end
        show_sources("core reset in field 14");
        assert_core_reset(16);
        u_mv.jump_from = mv_start[15];
        u_mv.jump_to = mv_start[16];
        release_core_reset();
        early_beat_checks = 1'b1;
        expect_meeting(16);

        // Halfway through field 17: s_cur skips field 18, so its field 19 comes 7 above header 18.
        // The header is behind and is dropped with its vectors, and s_prv then drops its field 18.
        wait_output(out_start[17] + (out_start[18] - out_start[17]) / 2);
        if (u_mv.position > mv_start[18] || u_cur.position >= cur_start[18] || u_prv.position >= prv_start[18]) begin
            show_sources("halfway through field 17");
            fail("a source has left field 17 halfway through its output");
        end
        show_sources("core reset in field 17");
        assert_core_reset(19);
        u_cur.jump_from = cur_start[18];
        u_cur.jump_to = cur_start[19];
        release_core_reset();
        early_beat_checks = 1'b1;
        expect_meeting(19);

        // Coefficient reads wait for the end of a field, so the kept registers and table are read last.
        wait_output(out_start[field_count]);
        expect_field_cycles(field_count - 1, 1'b1);
        expect_register(REG_FIELD_SIZE, field_size(0), '1, "FIELD_SIZE after core resets");
        expect_register(REG_STRIPE_BLOCKS, 32'(blocks), '1, "STRIPE_BLOCKS after core resets");
        foreach (sample_entries[i]) begin
            expect_coef(loaded_table, 3 * sample_entries[i] + i % 3, "after core resets");
        end
        finish_run(2);
    endtask

    // FIELD_COUNT due at the end of a field in the ctl_reset sweep
    int expected_count = 0;

    // Field 0 of the ctl_reset run takes this budget at its start and passes it after the control
    // reset in its middle, so the pass shows that the field kept its budget.
    localparam int CTL_RESET_BUDGET = 2300;

    task automatic check_budget_kept();
        int pass;
        int i;

        i = last_ended();
        pass = seen_start[i] + CTL_RESET_BUDGET;
        $display("frc_tb: field 0: start cycle %0d, control reset after edge %0d to after edge %0d, pass in cycle %0d, end cycle %0d",
                 seen_start[i], ctl_fall[ctl_fall.size() - 1], ctl_rise[ctl_rise.size() - 1], pass, seen_end[i]);
        if (seen_field[i] != 0 || pass <= ctl_rise[ctl_rise.size() - 1] + 8 || pass > seen_end[i]) begin
            fail($sformatf("the pass of field 0 in cycle %0d does not fall between the end of the control reset and the field's end, so the budget kept through the reset is not checked",
                           pass));
        end
        expect_field_cycles(0, 1'b1);
        expect_port(REG_FIELD_BUDGET, {8'd0, BUDGET_DEFAULT}, '1, "FIELD_BUDGET after a control reset");
        expect_port(REG_OVERRUN, 32'h1, '1, "OVERRUN after field 0 passed the budget it kept through a control reset");
        port_write(REG_OVERRUN, 32'h1);
    endtask

    // Control reset during a coefficient write burst, while field 0 streams.
    // The burst writes field 0's own table again, so the words written before
    // the field starts leave its output unchanged.
    task automatic run_ctl_reset();
        out_limit = out_start[1];
        port_write(REG_FIELD_BUDGET, 32'(CTL_RESET_BUDGET));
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

        read_timer_registers();
        wait_output(out_start[1]);
        check_config_defaults();
        expect_status(0, 0, 1, "STATUS after field 0");
        check_budget_kept();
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

    // Budget of the sweep's fields, passed while the control domain is still in reset. A write of it
    // and a read of one of the field timer's registers are offered through every reset of the sweep,
    // so both are taken in the first cycle after it.
    localparam int SWEEP_BUDGET = 20;
    logic [11:0] through_reset_register;
    bit through_reset_write_busy = 1'b0;

    task automatic offer_through_reset(input int k);
        through_reset_register = k % 3 == 0 ? REG_FIELD_CYCLES : k % 3 == 1 ? REG_FIELD_BUDGET : REG_OVERRUN;
        axi_keep_in_reset = 1'b1;
        start_side_read(through_reset_register);
        through_reset_write_busy = 1'b1;
        fork
            begin
                port_write(REG_FIELD_BUDGET, 32'(SWEEP_BUDGET));
                through_reset_write_busy = 1'b0;
            end
        join_none
    endtask

    task automatic check_first_access(input int k);
        int floor;
        int ceiling;
        int field;
        logic [31:0] expected;

        wait_side_read();
        wait (!through_reset_write_busy);
        axi_keep_in_reset = 1'b0;
        case (through_reset_register)
            REG_FIELD_CYCLES: begin
                field_cycles_before(read_accept_cycle, floor, ceiling, field);
                expected = 32'(ceiling);
            end
            REG_FIELD_BUDGET: expected = {8'd0, BUDGET_DEFAULT};
            default: expected = 32'h0;
        endcase
        $display("frc_tb: field %0d: %03h read at edge %0d, FIELD_BUDGET written at edge %0d, after the control reset: %08h",
                 k, through_reset_register, read_accept_cycle, write_accept_cycle, side_read_value);
        if (write_accept_cycle != read_accept_cycle || side_read_value !== expected) begin
            fail($sformatf("field %0d: %03h offered through a control reset is taken at edge %0d and returns %08h, expected %08h with the budget write at the same edge (taken at %0d)",
                           k, through_reset_register, read_accept_cycle, side_read_value, expected, write_accept_cycle));
        end
    endtask

    // A field of the sweep that started before the control reset took a budget of SWEEP_BUDGET, and
    // its pass then fell into the reset and is lost. One sent again after the reset passes it.
    task automatic check_sweep_pass(input int k);
        logic [31:0] value;
        int i;
        int set;
        int budget;

        i = last_ended();
        if (seen_field[i] != k) begin
            fail($sformatf("field %0d has no end seen at the ports", k));
        end
        set = overrun_edge(i);
        budget = budget_open(i) ? -1 : field_budget(i);
        if (budget < 0) begin
            $display("frc_tb: field %0d: the control reset asserts in its start cycle, so its budget is open", k);
            port_read(REG_OVERRUN, value);
        end else if (budget == SWEEP_BUDGET && set < 0) begin
            $display("frc_tb: field %0d: pass in cycle %0d, during the control reset, lost", k, seen_start[i] + budget);
            expect_port(REG_OVERRUN, 32'h0, '1, "OVERRUN after a pass during a control reset");
        end else if (budget == SWEEP_BUDGET) begin
            $display("frc_tb: field %0d: pass in cycle %0d, OVERRUN set at edge %0d", k, seen_start[i] + budget, set);
            expect_port(REG_OVERRUN, 32'h1, '1, "OVERRUN after a pass outside a control reset");
        end else begin
            $display("frc_tb: field %0d: budget %0d taken in start cycle %0d", k, budget, seen_start[i]);
            port_read(REG_OVERRUN, value);
        end
        expect_field_cycles(k, 1'b1);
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
        if (k == 2) begin
            port_write(REG_FIELD_BUDGET, 32'(SWEEP_BUDGET));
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
            offer_through_reset(k);
            @(posedge ctl_clk);
            #5;
            ctl_rst_n = 1'b1;
            check_first_access(k);
            wait_output(out_start[k + 1]);
            expected_count++;
            check_config_defaults();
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
            offer_through_reset(k);
            @(posedge ctl_clk);
            #5;
            ctl_rst_n = 1'b1;
            check_first_access(k);
            check_config_defaults();
            program_geometry(k);
            #3.1;
            rst_n = 1'b1;
            wait_output(out_start[k + 1]);
            expected_count++;
        end
        check_sweep_pass(k);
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
        expect_field_cycles(0, 1'b1);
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
        expect_field_cycles(1, 1'b1);

        idle(800);
        expect_status(0, 0, 2, "STATUS between fields");
        read_timer_registers();
        foreach (sample_entries[i]) begin
            expect_coef(loaded_table, 3 * sample_entries[i] + 2 - i % 3, "between fields");
        end
        check_coef_order(3 * 200 + 1);
        idle(800);
        out_limit = out_start[3];
        stream(2, 3);
        wait_output(out_start[3]);
        expect_field_cycles(2, 1'b1);
        finish_run(3);
    endtask

    // Held first beats

    // Quiet cycles checked after the gate's 8, and the cycles that a held beat may take to move
    localparam int HELD_CHECK_CYCLES = 48;
    localparam int HELD_TAKE_CYCLES = 200;

    string gate_faults [$];

    function automatic string mix_name(input bit header, input bit cur, input bit prv);
        string name;
        name = "";
        if (header) name = "header";
        if (cur) name = {name, name == "" ? "" : " and ", "s_cur beat"};
        if (prv) name = {name, name == "" ? "" : " and ", "s_prv beat"};
        return name;
    endfunction

    // The first beats of field k that the mix holds, offered to the idle block, and the rest kept back.
    // The windows may come from field window_field, which skips the fields between.
    task automatic offer_first_beats(input int k, input int window_field, input bit header, input bit cur, input bit prv);
        int waited;

        if (window_field != k) begin
            u_cur.jump_from = cur_start[k];
            u_cur.jump_to = cur_start[window_field];
            u_prv.jump_from = prv_start[k];
            u_prv.jump_to = prv_start[window_field];
        end
        u_mv.stop = mv_start[k] + int'(header);
        u_cur.stop = cur_start[window_field] + int'(cur);
        u_prv.stop = prv_start[window_field] + int'(prv);
        waited = 0;
        while (u_mv.position != u_mv.stop || u_cur.position < u_cur.stop || u_prv.position < u_prv.stop ||
               mv_valid || s_cur_tvalid || s_prv_tvalid) begin
            if (waited++ >= HELD_TAKE_CYCLES) begin
                fail($sformatf("field %0d, %s held: first beats not taken within %0d cycles; %s, %s, %s", k,
                               mix_name(header, cur, prv), HELD_TAKE_CYCLES,
                               source_state("mv", u_mv.position, mv_start), source_state("cur", u_cur.position, cur_start),
                               source_state("prv", u_prv.position, prv_start)));
            end
            @(posedge clk);
        end
    endtask

    // With the inputs quiet, all three readys must be low from the ninth quiet cycle on. Sampled in the
    // middle of the cycle, as the intake gate check is. A fault is noted and the run goes on, so that the
    // log lists every mix that leaves the gate open.
    task automatic expect_gate_closed(input string mix);
        int quiet_count;
        int first_high [3];
        int high_cycles [3];
        logic ready [3];
        string names [3] = '{"mv_ready", "s_cur_tready", "s_prv_tready"};
        string fault;

        first_high = '{-1, -1, -1};
        high_cycles = '{0, 0, 0};
        quiet_count = 0;
        while (quiet_count < GATE_CLOSE_CYCLES + HELD_CHECK_CYCLES) begin
            @(negedge clk);
            if (mv_valid || s_cur_tvalid || s_prv_tvalid) begin
                fail($sformatf("%s held: an input valid rose while the inputs should be quiet", mix));
            end
            quiet_count++;
            if (quiet_count > GATE_CLOSE_CYCLES) begin
                ready = '{mv_ready, s_cur_tready, s_prv_tready};
                foreach (ready[i]) begin
                    if (ready[i] !== 1'b0) begin
                        high_cycles[i]++;
                        if (first_high[i] < 0) begin
                            first_high[i] = cycle;
                        end
                    end
                end
            end
        end
        foreach (names[i]) begin
            if (high_cycles[i] > 0) begin
                fault = $sformatf("%s held, inputs quiet: %s not low in %0d of the %0d cycles from quiet cycle %0d on, first in cycle %0d",
                                  mix, names[i], high_cycles[i], HELD_CHECK_CYCLES, GATE_CLOSE_CYCLES + 1, first_high[i]);
                $display("frc_tb: intake gate open: %s", fault);
                gate_faults.push_back(fault);
            end
        end
        if (high_cycles[0] + high_cycles[1] + high_cycles[2] == 0) begin
            $display("frc_tb: %s held, inputs quiet: all three readys low from quiet cycle %0d for %0d cycles, cycle %0d",
                     mix, GATE_CLOSE_CYCLES + 1, HELD_CHECK_CYCLES, cycle);
        end
    endtask

    task automatic finish_field(input int k);
        u_mv.stop = mv_start[k + 1];
        u_cur.stop = cur_start[k + 1];
        u_prv.stop = prv_start[k + 1];
        wait_output(out_start[k + 1]);
        expect_field_cycles(k, 1'b1);
        idle(30);
    endtask

    // Fields 1 to 6 are each offered to the idle block with some but not all of their first beats, and the
    // intake gate must close once the inputs are quiet. Field 7 has all three and starts. Header 8 then
    // comes with the windows' field 9, so the header is behind and field 8 is dropped.
    task automatic run_held_first_beats();
        bit mixes [6][3] = '{'{0, 1, 0}, '{0, 0, 1}, '{0, 1, 1}, '{1, 1, 0}, '{1, 0, 1}, '{1, 0, 0}};
        string mix;

        if (field_count != 10) begin
            fail($sformatf("the held_first_beats run needs 10 fields, the case has %0d", field_count));
        end
        out_limit = out_start[field_count];
        stream(0, 1);
        wait_output(out_start[1]);
        expect_field_cycles(0, 1'b1);
        idle(30);

        // Some first beats held
        foreach (mixes[i]) begin
            mix = $sformatf("field %0d, %s", i + 1, mix_name(mixes[i][0], mixes[i][1], mixes[i][2]));
            offer_first_beats(i + 1, i + 1, mixes[i][0], mixes[i][1], mixes[i][2]);
            expect_gate_closed(mix);
            expect_status(0, 0, i + 1, $sformatf("STATUS with the %s held", mix));
            finish_field(i + 1);
        end

        // All three with one number: the field starts and waits for its vectors.
        offer_first_beats(7, 7, 1'b1, 1'b1, 1'b1);
        idle(50);
        expect_status(0, 1, 7, "STATUS with all three first beats of field 7 held");
        finish_field(7);

        // Header 8 with the windows of field 9: the header and its vectors are dropped, and field 9 starts.
        out_position = out_start[9];
        fields_begun = 9;
        fields_done = 9;
        offer_first_beats(8, 9, 1'b1, 1'b1, 1'b1);
        idle(50);
        expect_status(0, 0, 8, "STATUS with header 8 and the first window beats of field 9 held");
        u_mv.stop = mv_start[10];
        u_cur.stop = cur_start[10];
        u_prv.stop = prv_start[10];
        wait_output(out_start[10]);
        expect_field_cycles(9, 1'b1);

        if (gate_faults.size() > 0) begin
            fail($sformatf("intake gate open with the inputs quiet in %0d cases, first: %s", gate_faults.size(), gate_faults[0]));
        end
        finish_run(9);
    endtask

    // Field 1's geometry written during field 0 after its header was taken, and field 2's
    // geometry written between TABLE_LOAD and its clearing while field 2 waits. The fields of
    // geometry_change_count then take FIELD_COUNT past 128.
    task automatic run_geometry_change();
        logic [31:0] value;

        if (appended_from != 3 || field_count < 129) begin
            fail($sformatf("the geometry_change run needs 3 fields and at least 126 more, the cases have %0d and %0d",
                           appended_from, field_count - appended_from));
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
        expect_field_cycles(0, 1'b1);
        write_register(REG_CTRL, 32'h1);
        do begin
            read_register(REG_STATUS, value);
        end while (value[0] !== 1'b1);
        expect_field_cycles(1, 1'b1);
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
        expect_field_cycles(2, 1'b1);
        idle(100);
        expect_status(0, 0, 3, "STATUS after field 2");

        // Small fields back to back, FIELD_COUNT read halfway through each
        program_geometry(3);
        out_limit = out_start[field_count];
        stream(3, field_count);
        for (int k = 3; k < field_count; k++) begin
            wait_output(out_start[k] + (out_start[k + 1] - out_start[k]) / 2);
            expect_status(0, 1, fields_done, $sformatf("STATUS halfway through field %0d", k));
            wait_output(out_start[k + 1]);
            expect_field_cycles(k, 1'b1);
        end
        $display("frc_tb: FIELD_COUNT read halfway through fields 3 to %0d", field_count - 1);
        finish_run(field_count);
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
            "clamps", "table_reload", "early_header_idle", "stripe_edges", "stripe_caches", "geometry_change",
            "held_first_beats": ;
            "hd1080i": cycle_limit = 1400000;
            default: begin
                $display("BENCH FAIL %s: unknown run", test_name);
                $fatal(1, "unknown run");
            end
        endcase

        read_case();
        if (test_name == "geometry_change") begin
            append_case("geometry_change_count");
        end
        setup(test_name == "odd_width");

        case (test_name)
            "workload": run_workload();
            "hd1080i": run_whole_field();
            "core_reset": run_core_reset();
            "ctl_reset": run_ctl_reset();
            "early_header_idle": run_early_header_idle();
            "geometry_change": run_geometry_change();
            "held_first_beats": run_held_first_beats();
            default: run_fields();
        endcase
    end

endmodule
