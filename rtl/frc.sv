// Pileus-FRC top level
module frc #(
    parameter int TAPS_PER_FIELD = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ctl_clk,
    input  logic        ctl_rst_n,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    // Every write is a full word.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  s_axil_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    input  logic        mv_valid,
    output logic        mv_ready,
    input  logic [31:0] mv_data,
    input  logic        mv_header,

    input  logic [63:0] s_cur_tdata,
    input  logic        s_cur_tvalid,
    output logic        s_cur_tready,
    // Window beats are counted from the geometry, so tlast is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        s_cur_tlast,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_cur_tuser,

    input  logic [63:0] s_prv_tdata,
    input  logic        s_prv_tvalid,
    output logic        s_prv_tready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        s_prv_tlast,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_prv_tuser,

    output logic [31:0] m_out_tdata,
    output logic        m_out_tvalid,
    input  logic        m_out_tready,
    output logic        m_out_tlast,
    output logic        m_out_tuser,

    input  logic        scan_en,
    input  logic        test_mode,
    // The chains are inserted by the flow.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // Resets

    logic core_rst_n;
    logic ctl_rst_n_sync;
    logic ctl_alive;
    logic core_alive;

    frc_reset_sync u_rst_core (
        .clk       (clk),
        .rst_n     (rst_n),
        .d         (1'b1),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    frc_reset_sync u_rst_ctl (
        .clk       (ctl_clk),
        .rst_n     (ctl_rst_n),
        .d         (1'b1),
        .test_mode (test_mode),
        .rst_n_out (ctl_rst_n_sync)
    );

    frc_reset_sync u_sync_ctl_alive (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .d         (ctl_rst_n_sync),
        .test_mode (test_mode),
        .rst_n_out (ctl_alive)
    );

    frc_reset_sync u_sync_core_alive (
        .clk       (ctl_clk),
        .rst_n     (ctl_rst_n_sync),
        .d         (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_alive)
    );

    // Root clock gates

    logic en_intake;
    logic en_front;
    logic en_back;
    logic en_out;
    logic ctl_gate_en;
    logic gclk_intake;
    logic gclk_front;
    logic gclk_back;
    logic gclk_out;
    logic ctl_gclk;

    frc_clock_gate u_cg_intake (
        .clk         (clk),
        .enable      (en_intake),
        .test_enable (scan_en),
        .gclk        (gclk_intake)
    );

    frc_clock_gate u_cg_front (
        .clk         (clk),
        .enable      (en_front),
        .test_enable (scan_en),
        .gclk        (gclk_front)
    );

    frc_clock_gate u_cg_back (
        .clk         (clk),
        .enable      (en_back),
        .test_enable (scan_en),
        .gclk        (gclk_back)
    );

    frc_clock_gate u_cg_out (
        .clk         (clk),
        .enable      (en_out),
        .test_enable (scan_en),
        .gclk        (gclk_out)
    );

    frc_clock_gate u_cg_ctl (
        .clk         (ctl_clk),
        .enable      (ctl_gate_en),
        .test_enable (scan_en),
        .gclk        (ctl_gclk)
    );

    // Registers

    logic        coef_req;
    logic        coef_we;
    logic [1:0]  coef_word;
    logic [7:0]  coef_entry;
    logic [31:0] coef_wdata;
    logic        coef_ack;
    logic [31:0] coef_rdata;
    logic [11:0] cfg_width;
    logic [9:0]  cfg_height;
    logic [3:0]  cfg_blocks;
    logic        cfg_table_load;
    logic        st_field_active;
    logic [15:0] st_field_count;
    logic        reg_write;
    logic [23:0] field_read_data;

    frc_regs u_regs (
        .clk             (ctl_clk),
        .gclk            (ctl_gclk),
        .rst_n           (ctl_rst_n_sync),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .coef_req        (coef_req),
        .coef_we         (coef_we),
        .coef_word       (coef_word),
        .coef_entry      (coef_entry),
        .coef_wdata      (coef_wdata),
        .coef_ack        (coef_ack),
        .coef_rdata      (coef_rdata),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_blocks      (cfg_blocks),
        .cfg_table_load  (cfg_table_load),
        .st_field_active (st_field_active),
        .st_field_count  (st_field_count),
        .core_alive      (core_alive),
        .reg_write       (reg_write),
        .field_read_data (field_read_data),
        .ctl_gate_en     (ctl_gate_en)
    );

    // Sequencer

    logic        hdr_valid;
    logic [7:0]  hdr_phase;
    logic        hdr_parity;
    logic        hdr_take;
    logic [3:0]  hdr_number;
    logic        hdr_skip;
    logic        cur_mark;
    logic [3:0]  cur_number;
    logic        cur_skip;
    logic        prv_mark;
    logic [3:0]  prv_number;
    logic        prv_skip;
    logic [11:0] fld_width;
    logic [9:0]  fld_height;
    logic [3:0]  fld_blocks;
    logic [7:0]  fld_phase;
    logic        fld_parity;
    logic        fld_start;
    logic        fld_active;
    logic        table_free;
    logic        cur_busy;
    logic        prv_busy;
    logic        addr_busy;
    logic        rd_busy;
    logic        out_busy;
    logic [4:0]  out_free;
    logic        out_field_done;

    frc_seq u_seq (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .ctl_alive       (ctl_alive),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_blocks      (cfg_blocks),
        .cfg_table_load  (cfg_table_load),
        .coef_req        (coef_req),
        .hdr_valid       (hdr_valid),
        .hdr_phase       (hdr_phase),
        .hdr_parity      (hdr_parity),
        .hdr_number      (hdr_number),
        .hdr_take        (hdr_take),
        .hdr_skip        (hdr_skip),
        .cur_mark        (cur_mark),
        .cur_number      (cur_number),
        .cur_skip        (cur_skip),
        .prv_mark        (prv_mark),
        .prv_number      (prv_number),
        .prv_skip        (prv_skip),
        .mv_valid        (mv_valid),
        .cur_valid       (s_cur_tvalid),
        .prv_valid       (s_prv_tvalid),
        .cur_busy        (cur_busy),
        .prv_busy        (prv_busy),
        .front_busy      (addr_busy),
        .back_busy       (rd_busy),
        .out_busy        (out_busy),
        .out_field_done  (out_field_done),
        .fld_width       (fld_width),
        .fld_height      (fld_height),
        .fld_blocks      (fld_blocks),
        .fld_phase       (fld_phase),
        .fld_parity      (fld_parity),
        .fld_start       (fld_start),
        .fld_active      (fld_active),
        .table_free      (table_free),
        .st_field_active (st_field_active),
        .st_field_count  (st_field_count),
        .en_intake       (en_intake),
        .en_front        (en_front),
        .en_back         (en_back),
        .en_out          (en_out)
    );

    // Field timing status

    frc_field_timer u_field_timer (
        .clk            (clk),
        .gclk           (gclk_out),
        .rst_n          (core_rst_n),
        .ctl_clk        (ctl_clk),
        .ctl_rst_n      (ctl_rst_n_sync),
        .fld_start      (fld_start),
        .fld_active     (fld_active),
        .out_field_done (out_field_done),
        .reg_write      (reg_write),
        .write_word     (s_axil_awaddr[9:2]),
        .write_data     (s_axil_wdata[23:0]),
        .read_word      (s_axil_araddr[9:2]),
        .read_data      (field_read_data)
    );

    // Vector side

    logic        vec_wr_req;
    logic [8:0]  vec_wr_addr;
    logic [31:0] vec_wr_data;
    logic        vec_wr_grant;
    logic        vec_parity;
    logic [6:0]  vec_rows;
    logic        blend_parity;
    logic [6:0]  blend_row;
    logic        vec_en;
    logic        vec_we;
    logic [8:0]  vec_addr;
    logic [31:0] vec_wdata;
    logic [31:0] vec_rdata;

    frc_mv_in u_mv_in (
        .clk          (clk),
        .gclk         (gclk_intake),
        .rst_n        (core_rst_n),
        .gate_open    (en_intake),
        .mv_valid     (mv_valid),
        .mv_ready     (mv_ready),
        .mv_data      (mv_data),
        .mv_header    (mv_header),
        .hdr_valid    (hdr_valid),
        .hdr_phase    (hdr_phase),
        .hdr_parity   (hdr_parity),
        .hdr_number   (hdr_number),
        .hdr_take     (hdr_take),
        .hdr_skip     (hdr_skip),
        .fld_start    (fld_start),
        .fld_width    (fld_width),
        .fld_height   (fld_height),
        .fld_blocks   (fld_blocks),
        .vec_wr_req   (vec_wr_req),
        .vec_wr_addr  (vec_wr_addr),
        .vec_wr_data  (vec_wr_data),
        .vec_wr_grant (vec_wr_grant),
        .vec_parity   (vec_parity),
        .vec_rows     (vec_rows),
        .blend_parity (blend_parity),
        .blend_row    (blend_row)
    );

    frc_ram_vec u_ram_vec (
        .clk   (gclk_front),
        .en    (vec_en),
        .we    (vec_we),
        .addr  (vec_addr),
        .wdata (vec_wdata),
        .rdata (vec_rdata)
    );

    logic               fe_valid;
    logic               fe_ready;
    logic [10:0]        fe_x;
    logic [9:0]         fe_y;
    logic [10:0]        fe_xs;
    logic signed [16:0] fe_dx;
    logic signed [13:0] fe_dy;
    logic               fe_sof;
    logic               fe_sos;
    logic               fe_sol;
    logic               fe_eol;
    logic               fe_eos;
    logic               fe_eof;

    frc_blend u_blend (
        .clk          (gclk_front),
        .rst_n        (core_rst_n),
        .fld_start    (fld_start),
        .fld_width    (fld_width),
        .fld_height   (fld_height),
        .fld_blocks   (fld_blocks),
        .fld_phase    (fld_phase),
        .ram_en       (vec_en),
        .ram_we       (vec_we),
        .ram_addr     (vec_addr),
        .ram_wdata    (vec_wdata),
        .ram_rdata    (vec_rdata),
        .vec_wr_req   (vec_wr_req),
        .vec_wr_addr  (vec_wr_addr),
        .vec_wr_data  (vec_wr_data),
        .vec_wr_grant (vec_wr_grant),
        .vec_parity   (vec_parity),
        .vec_rows     (vec_rows),
        .blend_parity (blend_parity),
        .blend_row    (blend_row),
        .fe_valid     (fe_valid),
        .fe_ready     (fe_ready),
        .fe_x         (fe_x),
        .fe_y         (fe_y),
        .fe_xs        (fe_xs),
        .fe_dx        (fe_dx),
        .fe_dy        (fe_dy),
        .fe_sof       (fe_sof),
        .fe_sos       (fe_sos),
        .fe_sol       (fe_sol),
        .fe_eol       (fe_eol),
        .fe_eos       (fe_eos),
        .fe_eof       (fe_eof)
    );

    // Window intakes

    logic [11:0] cur_written;
    logic [11:0] prv_written;
    logic [11:0] cur_released;
    logic [11:0] prv_released;
    // The current-field intake writes a single pair, so only bit 0 of its enable is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]  cur_wr_en;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]  cur_wr_addr;
    logic [31:0] cur_wr_y;
    logic [31:0] cur_wr_c;
    logic        cur_wr_ack;
    logic [1:0]  prv_wr_en;
    logic [8:0]  prv_wr_addr;
    logic [31:0] prv_wr_y;
    logic [31:0] prv_wr_c;
    logic        prv_wr_ack;

    frc_win_in #(
        .PREVIOUS (1'b0)
    ) u_win_in_cur (
        .clk            (clk),
        .gclk           (gclk_intake),
        .rst_n          (core_rst_n),
        .gate_open      (en_intake),
        .fld_start      (fld_start),
        .between_fields (~fld_active),
        .fld_width      (fld_width),
        .fld_height     (fld_height),
        .fld_blocks     (fld_blocks),
        .s_tdata        (s_cur_tdata),
        .s_tvalid       (s_cur_tvalid),
        .s_tuser        (s_cur_tuser),
        .s_tready       (s_cur_tready),
        .mark_valid     (cur_mark),
        .mark_number    (cur_number),
        .mark_skip      (cur_skip),
        .lines_released (cur_released),
        .lines_written  (cur_written),
        .wr_en          (cur_wr_en),
        .wr_addr        (cur_wr_addr),
        .wr_y           (cur_wr_y),
        .wr_c           (cur_wr_c),
        .wr_ack         (cur_wr_ack),
        .busy           (cur_busy)
    );

    frc_win_in #(
        .PREVIOUS (1'b1)
    ) u_win_in_prv (
        .clk            (clk),
        .gclk           (gclk_intake),
        .rst_n          (core_rst_n),
        .gate_open      (en_intake),
        .fld_start      (fld_start),
        .between_fields (~fld_active),
        .fld_width      (fld_width),
        .fld_height     (fld_height),
        .fld_blocks     (fld_blocks),
        .s_tdata        (s_prv_tdata),
        .s_tvalid       (s_prv_tvalid),
        .s_tuser        (s_prv_tuser),
        .s_tready       (s_prv_tready),
        .mark_valid     (prv_mark),
        .mark_number    (prv_number),
        .mark_skip      (prv_skip),
        .lines_released (prv_released),
        .lines_written  (prv_written),
        .wr_en          (prv_wr_en),
        .wr_addr        (prv_wr_addr),
        .wr_y           (prv_wr_y),
        .wr_c           (prv_wr_c),
        .wr_ack         (prv_wr_ack),
        .busy           (prv_busy)
    );

    // Window queues

    logic        cur_a_en;
    logic        cur_a_we;
    logic [8:0]  cur_a_addr;
    logic [31:0] cur_a_wdata_y;
    logic [31:0] cur_a_wdata_c;
    logic [31:0] cur_a_rdata_y;
    logic [31:0] cur_a_rdata_c;
    logic        cur_b_en;
    logic [8:0]  cur_b_addr;
    logic [31:0] cur_b_rdata_y;
    logic [31:0] cur_b_rdata_c;
    logic        prv0_b_en;
    logic [8:0]  prv0_b_addr;
    logic [31:0] prv0_b_rdata_y;
    logic [31:0] prv0_b_rdata_c;
    logic        prv1_b_en;
    logic [8:0]  prv1_b_addr;
    logic [31:0] prv1_b_rdata_y;
    logic [31:0] prv1_b_rdata_c;
    logic        prv0_a_en;
    logic        prv0_a_we;
    logic [8:0]  prv0_a_addr;
    logic [31:0] prv0_a_wdata_y;
    logic [31:0] prv0_a_wdata_c;
    logic [31:0] prv0_a_rdata_y;
    logic [31:0] prv0_a_rdata_c;
    logic        prv1_a_en;
    logic        prv1_a_we;
    logic [8:0]  prv1_a_addr;
    logic [31:0] prv1_a_wdata_y;
    logic [31:0] prv1_a_wdata_c;
    logic [31:0] prv1_a_rdata_y;
    logic [31:0] prv1_a_rdata_c;

    frc_ram_queue u_ram_cur_y (
        .clk     (gclk_back),
        .a_en    (cur_a_en),
        .a_we    (cur_a_we),
        .a_addr  (cur_a_addr),
        .a_wdata (cur_a_wdata_y),
        .a_rdata (cur_a_rdata_y),
        .b_en    (cur_b_en),
        .b_addr  (cur_b_addr),
        .b_rdata (cur_b_rdata_y)
    );

    frc_ram_queue u_ram_cur_c (
        .clk     (gclk_back),
        .a_en    (cur_a_en),
        .a_we    (cur_a_we),
        .a_addr  (cur_a_addr),
        .a_wdata (cur_a_wdata_c),
        .a_rdata (cur_a_rdata_c),
        .b_en    (cur_b_en),
        .b_addr  (cur_b_addr),
        .b_rdata (cur_b_rdata_c)
    );

    frc_ram_queue u_ram_prv0_y (
        .clk     (gclk_back),
        .a_en    (prv0_a_en),
        .a_we    (prv0_a_we),
        .a_addr  (prv0_a_addr),
        .a_wdata (prv0_a_wdata_y),
        .a_rdata (prv0_a_rdata_y),
        .b_en    (prv0_b_en),
        .b_addr  (prv0_b_addr),
        .b_rdata (prv0_b_rdata_y)
    );

    frc_ram_queue u_ram_prv0_c (
        .clk     (gclk_back),
        .a_en    (prv0_a_en),
        .a_we    (prv0_a_we),
        .a_addr  (prv0_a_addr),
        .a_wdata (prv0_a_wdata_c),
        .a_rdata (prv0_a_rdata_c),
        .b_en    (prv0_b_en),
        .b_addr  (prv0_b_addr),
        .b_rdata (prv0_b_rdata_c)
    );

    frc_ram_queue u_ram_prv1_y (
        .clk     (gclk_back),
        .a_en    (prv1_a_en),
        .a_we    (prv1_a_we),
        .a_addr  (prv1_a_addr),
        .a_wdata (prv1_a_wdata_y),
        .a_rdata (prv1_a_rdata_y),
        .b_en    (prv1_b_en),
        .b_addr  (prv1_b_addr),
        .b_rdata (prv1_b_rdata_y)
    );

    frc_ram_queue u_ram_prv1_c (
        .clk     (gclk_back),
        .a_en    (prv1_a_en),
        .a_we    (prv1_a_we),
        .a_addr  (prv1_a_addr),
        .a_wdata (prv1_a_wdata_c),
        .a_rdata (prv1_a_rdata_c),
        .b_en    (prv1_b_en),
        .b_addr  (prv1_b_addr),
        .b_rdata (prv1_b_rdata_c)
    );

    // Read plan and queue reads

    logic                          p0_valid;
    logic                          p0_issue;
    logic                          p0_sof;
    logic                          p0_sol;
    logic                          p0_eol;
    logic                          p0_eos;
    logic                          p0_eof;
    logic [7:0]                    p0_coef_addr;
    logic [11:0]                   p0_need_cur;
    logic [11:0]                   p0_need_prv;
    logic                          p0_release;
    logic [11:0]                   p0_release_cur;
    logic [11:0]                   p0_release_prv;
    logic [TAPS_PER_FIELD-1:0]     p0_cur_used;
    logic [10*TAPS_PER_FIELD-1:0]  p0_cur_line;
    logic [9*TAPS_PER_FIELD-1:0]   p0_cur_base;
    logic [17:0]                   p0_cur_beat;
    logic [2:0]                    p0_cur_need;
    logic [2:0]                    p0_cur_prefetch1;
    logic [2:0]                    p0_cur_prefetch2;
    logic [2*TAPS_PER_FIELD-1:0]   p0_cur_cache;
    logic [1:0]                    p0_cur_entry;
    logic [1:0]                    p0_cur_pos;
    logic [TAPS_PER_FIELD-1:0]     p0_prv_used;
    logic [10*TAPS_PER_FIELD-1:0]  p0_prv_line;
    logic [9*TAPS_PER_FIELD-1:0]   p0_prv_base0;
    logic [9*TAPS_PER_FIELD-1:0]   p0_prv_base1;
    logic [3*TAPS_PER_FIELD-1:0]   p0_prv_pair;
    logic [17:0]                   p0_prv_beat;
    logic [2:0]                    p0_prv_need;
    logic [2:0]                    p0_prv_prefetch1;
    logic [2:0]                    p0_prv_prefetch2;
    logic [2:0]                    p0_prv_step;
    logic [2*TAPS_PER_FIELD-1:0]   p0_prv_cache;
    logic [1:0]                    p0_prv_entry_a;
    logic [1:0]                    p0_prv_entry_b;
    logic [1:0]                    p0_prv_pos;
    logic [1:0]                    p0_fl;
    logic [2:0]                    p0_fc;

    frc_addr #(
        .TAPS_PER_FIELD (TAPS_PER_FIELD)
    ) u_addr (
        .clk              (gclk_front),
        .rst_n            (core_rst_n),
        .fld_height       (fld_height),
        .fld_parity       (fld_parity),
        .fe_valid         (fe_valid),
        .fe_ready         (fe_ready),
        .fe_x             (fe_x),
        .fe_y             (fe_y),
        .fe_xs            (fe_xs),
        .fe_dx            (fe_dx),
        .fe_dy            (fe_dy),
        .fe_sof           (fe_sof),
        .fe_sos           (fe_sos),
        .fe_sol           (fe_sol),
        .fe_eol           (fe_eol),
        .fe_eos           (fe_eos),
        .fe_eof           (fe_eof),
        .p0_valid         (p0_valid),
        .p0_issue         (p0_issue),
        .p0_sof           (p0_sof),
        .p0_sol           (p0_sol),
        .p0_eol           (p0_eol),
        .p0_eos           (p0_eos),
        .p0_eof           (p0_eof),
        .p0_coef_addr     (p0_coef_addr),
        .p0_need_cur      (p0_need_cur),
        .p0_need_prv      (p0_need_prv),
        .p0_release       (p0_release),
        .p0_release_cur   (p0_release_cur),
        .p0_release_prv   (p0_release_prv),
        .p0_cur_used      (p0_cur_used),
        .p0_cur_line      (p0_cur_line),
        .p0_cur_base      (p0_cur_base),
        .p0_cur_beat      (p0_cur_beat),
        .p0_cur_need      (p0_cur_need),
        .p0_cur_prefetch1 (p0_cur_prefetch1),
        .p0_cur_prefetch2 (p0_cur_prefetch2),
        .p0_cur_cache     (p0_cur_cache),
        .p0_cur_entry     (p0_cur_entry),
        .p0_cur_pos       (p0_cur_pos),
        .p0_prv_used      (p0_prv_used),
        .p0_prv_line      (p0_prv_line),
        .p0_prv_base0     (p0_prv_base0),
        .p0_prv_base1     (p0_prv_base1),
        .p0_prv_pair      (p0_prv_pair),
        .p0_prv_beat      (p0_prv_beat),
        .p0_prv_need      (p0_prv_need),
        .p0_prv_prefetch1 (p0_prv_prefetch1),
        .p0_prv_prefetch2 (p0_prv_prefetch2),
        .p0_prv_step      (p0_prv_step),
        .p0_prv_cache     (p0_prv_cache),
        .p0_prv_entry_a   (p0_prv_entry_a),
        .p0_prv_entry_b   (p0_prv_entry_b),
        .p0_prv_pos       (p0_prv_pos),
        .p0_fl            (p0_fl),
        .p0_fc            (p0_fc),
        .busy             (addr_busy)
    );

    logic        p1_coef_valid;
    logic [7:0]  p1_coef_addr;
    logic        p4_valid;
    logic [39:0] p4_cur_y;
    logic [39:0] p4_cur_c;
    logic [39:0] p4_prv_ya;
    logic [39:0] p4_prv_yb;
    logic [39:0] p4_prv_ca;
    logic [39:0] p4_prv_cd;
    logic [1:0]  p4_fl;
    logic [2:0]  p4_fc;
    logic        p4_eol;
    logic        p4_sof;
    logic        p4_eof;
    logic        p9_valid;

    frc_win_rd #(
        .TAPS_PER_FIELD (TAPS_PER_FIELD)
    ) u_win_rd (
        .clk              (gclk_back),
        .rst_n            (core_rst_n),
        .front_open       (en_front),
        .p0_valid         (p0_valid),
        .p0_issue         (p0_issue),
        .p0_sof           (p0_sof),
        .p0_sol           (p0_sol),
        .p0_eol           (p0_eol),
        .p0_eos           (p0_eos),
        .p0_eof           (p0_eof),
        .p0_coef_addr     (p0_coef_addr),
        .p0_need_cur      (p0_need_cur),
        .p0_need_prv      (p0_need_prv),
        .p0_release       (p0_release),
        .p0_release_cur   (p0_release_cur),
        .p0_release_prv   (p0_release_prv),
        .p0_cur_used      (p0_cur_used),
        .p0_cur_line      (p0_cur_line),
        .p0_cur_base      (p0_cur_base),
        .p0_cur_beat      (p0_cur_beat),
        .p0_cur_need      (p0_cur_need),
        .p0_cur_prefetch1 (p0_cur_prefetch1),
        .p0_cur_prefetch2 (p0_cur_prefetch2),
        .p0_cur_cache     (p0_cur_cache),
        .p0_cur_entry     (p0_cur_entry),
        .p0_cur_pos       (p0_cur_pos),
        .p0_prv_used      (p0_prv_used),
        .p0_prv_line      (p0_prv_line),
        .p0_prv_base0     (p0_prv_base0),
        .p0_prv_base1     (p0_prv_base1),
        .p0_prv_pair      (p0_prv_pair),
        .p0_prv_beat      (p0_prv_beat),
        .p0_prv_need      (p0_prv_need),
        .p0_prv_prefetch1 (p0_prv_prefetch1),
        .p0_prv_prefetch2 (p0_prv_prefetch2),
        .p0_prv_step      (p0_prv_step),
        .p0_prv_cache     (p0_prv_cache),
        .p0_prv_entry_a   (p0_prv_entry_a),
        .p0_prv_entry_b   (p0_prv_entry_b),
        .p0_prv_pos       (p0_prv_pos),
        .p0_fl            (p0_fl),
        .p0_fc            (p0_fc),
        .written_cur      (cur_written),
        .written_prv      (prv_written),
        .released_cur     (cur_released),
        .released_prv     (prv_released),
        .wr_valid         (cur_wr_en[0]),
        .wr_addr          (cur_wr_addr),
        .wr_y             (cur_wr_y),
        .wr_c             (cur_wr_c),
        .wr_ack           (cur_wr_ack),
        .cur_a_en         (cur_a_en),
        .cur_a_we         (cur_a_we),
        .cur_a_addr       (cur_a_addr),
        .cur_a_wdata_y    (cur_a_wdata_y),
        .cur_a_wdata_c    (cur_a_wdata_c),
        .cur_a_rdata_y    (cur_a_rdata_y),
        .cur_a_rdata_c    (cur_a_rdata_c),
        .cur_b_en         (cur_b_en),
        .cur_b_addr       (cur_b_addr),
        .cur_b_rdata_y    (cur_b_rdata_y),
        .cur_b_rdata_c    (cur_b_rdata_c),
        .prv_wr_en        (prv_wr_en),
        .prv_wr_addr      (prv_wr_addr),
        .prv_wr_y         (prv_wr_y),
        .prv_wr_c         (prv_wr_c),
        .prv_wr_ack       (prv_wr_ack),
        .prv0_a_en        (prv0_a_en),
        .prv0_a_we        (prv0_a_we),
        .prv0_a_addr      (prv0_a_addr),
        .prv0_a_wdata_y   (prv0_a_wdata_y),
        .prv0_a_wdata_c   (prv0_a_wdata_c),
        .prv0_a_rdata_y   (prv0_a_rdata_y),
        .prv0_a_rdata_c   (prv0_a_rdata_c),
        .prv1_a_en        (prv1_a_en),
        .prv1_a_we        (prv1_a_we),
        .prv1_a_addr      (prv1_a_addr),
        .prv1_a_wdata_y   (prv1_a_wdata_y),
        .prv1_a_wdata_c   (prv1_a_wdata_c),
        .prv1_a_rdata_y   (prv1_a_rdata_y),
        .prv1_a_rdata_c   (prv1_a_rdata_c),
        .prv0_b_en        (prv0_b_en),
        .prv0_b_addr      (prv0_b_addr),
        .prv0_b_rdata_y   (prv0_b_rdata_y),
        .prv0_b_rdata_c   (prv0_b_rdata_c),
        .prv1_b_en        (prv1_b_en),
        .prv1_b_addr      (prv1_b_addr),
        .prv1_b_rdata_y   (prv1_b_rdata_y),
        .prv1_b_rdata_c   (prv1_b_rdata_c),
        .out_free         (out_free),
        .p9_valid         (p9_valid),
        .p1_coef_valid    (p1_coef_valid),
        .p1_coef_addr     (p1_coef_addr),
        .p4_valid         (p4_valid),
        .p4_cur_y         (p4_cur_y),
        .p4_cur_c         (p4_cur_c),
        .p4_prv_ya        (p4_prv_ya),
        .p4_prv_yb        (p4_prv_yb),
        .p4_prv_ca        (p4_prv_ca),
        .p4_prv_cd        (p4_prv_cd),
        .p4_fl            (p4_fl),
        .p4_fc            (p4_fc),
        .p4_eol           (p4_eol),
        .p4_sof           (p4_sof),
        .p4_eof           (p4_eof),
        .busy             (rd_busy)
    );

    // Coefficients

    logic [95:0] p5_taps;
    logic        coef_en;
    logic [2:0]  coef_ram_we;
    logic [7:0]  coef_addr;
    logic [95:0] coef_ram_wdata;
    logic [95:0] coef_ram_rdata;

    frc_coef u_coef (
        .clk           (clk),
        .gclk          (gclk_back),
        .rst_n         (core_rst_n),
        .gate_open     (en_back),
        .ctl_alive     (ctl_alive),
        .table_free    (table_free),
        .p1_coef_valid (p1_coef_valid),
        .p1_coef_addr  (p1_coef_addr),
        .p5_taps       (p5_taps),
        .coef_req      (coef_req),
        .coef_we       (coef_we),
        .coef_word     (coef_word),
        .coef_entry    (coef_entry),
        .coef_wdata    (coef_wdata),
        .coef_ack      (coef_ack),
        .coef_rdata    (coef_rdata),
        .ram_en        (coef_en),
        .ram_we        (coef_ram_we),
        .ram_addr      (coef_addr),
        .ram_wdata     (coef_ram_wdata),
        .ram_rdata     (coef_ram_rdata)
    );

    frc_ram_coef u_ram_coef (
        .clk   (gclk_back),
        .en    (coef_en),
        .we    (coef_ram_we),
        .addr  (coef_addr),
        .wdata (coef_ram_wdata),
        .rdata (coef_ram_rdata)
    );

    // Interpolation and filter

    logic        p5_valid;
    logic [39:0] p5_cur_y;
    logic [39:0] p5_cur_c;
    logic [39:0] p5_prv_y;
    logic [39:0] p5_prv_c;
    logic        p5_eol;
    logic        p5_sof;
    logic        p5_eof;
    logic [9:0]  p9_y;
    logic [9:0]  p9_c;
    logic        p9_eol;
    logic        p9_sof;
    logic        p9_eof;

    frc_hinterp #(
        .TAPS_PER_FIELD (TAPS_PER_FIELD)
    ) u_hinterp (
        .clk       (gclk_back),
        .rst_n     (core_rst_n),
        .p4_valid  (p4_valid),
        .p4_cur_y  (p4_cur_y),
        .p4_cur_c  (p4_cur_c),
        .p4_prv_ya (p4_prv_ya),
        .p4_prv_yb (p4_prv_yb),
        .p4_prv_ca (p4_prv_ca),
        .p4_prv_cd (p4_prv_cd),
        .p4_fl     (p4_fl),
        .p4_fc     (p4_fc),
        .p4_eol    (p4_eol),
        .p4_sof    (p4_sof),
        .p4_eof    (p4_eof),
        .p5_valid  (p5_valid),
        .p5_cur_y  (p5_cur_y),
        .p5_cur_c  (p5_cur_c),
        .p5_prv_y  (p5_prv_y),
        .p5_prv_c  (p5_prv_c),
        .p5_eol    (p5_eol),
        .p5_sof    (p5_sof),
        .p5_eof    (p5_eof)
    );

    frc_filter #(
        .TAPS_PER_FIELD (TAPS_PER_FIELD)
    ) u_filter (
        .clk      (gclk_back),
        .rst_n    (core_rst_n),
        .p5_valid (p5_valid),
        .p5_cur_y (p5_cur_y),
        .p5_cur_c (p5_cur_c),
        .p5_prv_y (p5_prv_y),
        .p5_prv_c (p5_prv_c),
        .p5_eol   (p5_eol),
        .p5_sof   (p5_sof),
        .p5_eof   (p5_eof),
        .p5_taps  (p5_taps),
        .p9_valid (p9_valid),
        .p9_y     (p9_y),
        .p9_c     (p9_c),
        .p9_eol   (p9_eol),
        .p9_sof   (p9_sof),
        .p9_eof   (p9_eof)
    );

    // Output

    frc_out u_out (
        .clk            (clk),
        .gclk           (gclk_out),
        .rst_n          (core_rst_n),
        .p9_valid       (p9_valid),
        .p9_y           (p9_y),
        .p9_c           (p9_c),
        .p9_eol         (p9_eol),
        .p9_sof         (p9_sof),
        .p9_eof         (p9_eof),
        .m_out_tdata    (m_out_tdata),
        .m_out_tvalid   (m_out_tvalid),
        .m_out_tready   (m_out_tready),
        .m_out_tlast    (m_out_tlast),
        .m_out_tuser    (m_out_tuser),
        .out_free       (out_free),
        .out_field_done (out_field_done),
        .out_busy       (out_busy)
    );

    assign scan_out = 8'h00;

endmodule
