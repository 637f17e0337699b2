// Horizontal interpolation of the previous-field lines, P4 to P5
module frc_hinterp #(
    parameter int TAPS_PER_FIELD = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        p4_valid,
    input  logic [39:0] p4_cur_y,
    input  logic [39:0] p4_cur_c,
    input  logic [39:0] p4_prv_ya,
    input  logic [39:0] p4_prv_yb,
    input  logic [39:0] p4_prv_ca,
    input  logic [39:0] p4_prv_cd,
    input  logic [1:0]  p4_fl,
    input  logic [2:0]  p4_fc,
    input  logic        p4_eol,
    input  logic        p4_sof,
    input  logic        p4_eof,

    output logic        p5_valid,
    output logic [39:0] p5_cur_y,
    output logic [39:0] p5_cur_c,
    output logic [39:0] p5_prv_y,
    output logic [39:0] p5_prv_c,
    output logic        p5_eol,
    output logic        p5_sof,
    output logic        p5_eof
);

    localparam int T = TAPS_PER_FIELD;

    logic [2:0]  weight_ya;
    logic [3:0]  weight_ca;
    logic [9:0]  luma [T];
    logic [9:0]  chroma [T];
    logic [11:0] luma_sum [T];
    logic [12:0] chroma_sum [T];
    logic [9:0]  cur_y [T];
    logic [9:0]  cur_c [T];
    logic [9:0]  prv_y [T];
    logic [9:0]  prv_c [T];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p5_valid <= 1'b0;
        end else begin
            p5_valid <= p4_valid;
        end
    end

    always_ff @(posedge clk) begin
        p5_eol <= p4_eol;
        p5_sof <= p4_sof;
        p5_eof <= p4_eof;
    end

    // Weights
    assign weight_ya = 3'd4 - {1'b0, p4_fl};
    assign weight_ca = 4'd8 - {1'b0, p4_fc};

    // Blend of each previous line
    always_comb begin
        for (int i = 0; i < T; i++) begin
            luma_sum[i] = weight_ya * p4_prv_ya[10*i +: 10] + p4_fl * p4_prv_yb[10*i +: 10] + 12'd2;
            chroma_sum[i] = weight_ca * p4_prv_ca[10*i +: 10] + p4_fc * p4_prv_cd[10*i +: 10] + 13'd4;
            luma[i] = luma_sum[i][11:2];
            chroma[i] = chroma_sum[i][12:3];
        end
    end

    // Stage registers
    always_ff @(posedge clk) begin
        for (int i = 0; i < T; i++) begin
            cur_y[i] <= p4_cur_y[10*i +: 10];
            cur_c[i] <= p4_cur_c[10*i +: 10];
            prv_y[i] <= luma[i];
            prv_c[i] <= chroma[i];
        end
    end

    // Lines past T are not built and read as zero.
    for (genvar i = 0; i < 4; i++) begin : g_line
        if (i < T) begin : g_built
            assign p5_cur_y[10*i +: 10] = cur_y[i];
            assign p5_cur_c[10*i +: 10] = cur_c[i];
            assign p5_prv_y[10*i +: 10] = prv_y[i];
            assign p5_prv_c[10*i +: 10] = prv_c[i];
        end else begin : g_absent
            assign p5_cur_y[10*i +: 10] = '0;
            assign p5_cur_c[10*i +: 10] = '0;
            assign p5_prv_y[10*i +: 10] = '0;
            assign p5_prv_c[10*i +: 10] = '0;
        end
    end

endmodule
