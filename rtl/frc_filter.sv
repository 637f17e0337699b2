// Vertical filter of the luma and chroma lanes.
// Each lane weights T current and T interpolated previous samples with the signed taps of one
// coefficient entry, rounds the sum at unity 1024 and clips it to ten bits. A product is split on
// the sample's upper and lower five bits in P6 and recombined inside the pair sums of P7, which
// keeps both multiply stages short. From P7 on we keep every sum as a whole part above bit 10
// and a fraction below it, so P8 adds the pairs in two narrow trees and P9 adds the rounded
// fraction's carry before the clip.
module frc_filter #(
    parameter int TAPS_PER_FIELD = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        p5_valid,
    input  logic [39:0] p5_cur_y,
    input  logic [39:0] p5_cur_c,
    input  logic [39:0] p5_prv_y,
    input  logic [39:0] p5_prv_c,
    input  logic        p5_eol,
    input  logic        p5_sof,
    input  logic        p5_eof,
    input  logic [95:0] p5_taps,

    output logic        p9_valid,
    output logic [9:0]  p9_y,
    output logic [9:0]  p9_c,
    output logic        p9_eol,
    output logic        p9_sof,
    output logic        p9_eof
);

    localparam int T = TAPS_PER_FIELD;

    logic [2:0] valid;
    logic [2:0] eol;
    logic [2:0] sof;
    logic [2:0] eof;
    logic [9:0] result [2];
    logic [14:0] total [2];

    // Flags alongside the data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[1:0], p5_valid};
        end
    end

    always_ff @(posedge clk) begin
        eol <= {eol[1:0], p5_eol};
        sof <= {sof[1:0], p5_sof};
        eof <= {eof[1:0], p5_eof};
        p9_eol <= eol[2];
        p9_sof <= sof[2];
        p9_eof <= eof[2];
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic        [39:0] cur;
        logic        [39:0] prv;
        logic signed [16:0] p6_cur_low [T];
        logic signed [16:0] p6_cur_high [T];
        logic signed [16:0] p6_prv_low [T];
        logic signed [16:0] p6_prv_high [T];
        logic signed [13:0] p7_whole [T];
        logic        [11:0] p7_fraction [T];
        logic        [14:0] whole_sum;
        /* verilator lint_off UNUSEDSIGNAL */
        logic        [12:0] fraction_sum;
        /* verilator lint_on UNUSEDSIGNAL */
        logic        [14:0] p8_whole;
        logic        [2:0]  p8_carry;

        assign cur = (lane == 0) ? p5_cur_y : p5_cur_c;
        assign prv = (lane == 0) ? p5_prv_y : p5_prv_c;

        // P6 partial products
        always_ff @(posedge clk) begin
            for (int i = 0; i < T; i++) begin
                p6_cur_low[i] <= $signed(p5_taps[12*i +: 12]) * $signed({1'b0, cur[10*i +: 5]});
                p6_cur_high[i] <= $signed(p5_taps[12*i +: 12]) * $signed({1'b0, cur[10*i+5 +: 5]});
                p6_prv_low[i] <= $signed(p5_taps[12*(4+i) +: 12]) * $signed({1'b0, prv[10*i +: 5]});
                p6_prv_high[i] <= $signed(p5_taps[12*(4+i) +: 12]) * $signed({1'b0, prv[10*i+5 +: 5]});
            end
        end

        // P7 products of one line pair, whole part and fraction
        always_ff @(posedge clk) begin
            for (int i = 0; i < T; i++) begin
                p7_whole[i] <= 14'(p6_cur_low[i] >>> 10)
                             + 14'(p6_cur_high[i] >>> 5)
                             + 14'(p6_prv_low[i] >>> 10)
                             + 14'(p6_prv_high[i] >>> 5);
                p7_fraction[i] <= {2'd0, p6_cur_low[i][9:0]}
                                + {2'd0, p6_cur_high[i][4:0], 5'd0}
                                + {2'd0, p6_prv_low[i][9:0]}
                                + {2'd0, p6_prv_high[i][4:0], 5'd0};
            end
        end

        // P8 pair sums, the whole parts taking the fractions' carries
        always_comb begin
            whole_sum = 15'd0;
            fraction_sum = 13'd512;
            for (int i = 0; i < T; i++) begin
                whole_sum = whole_sum + 15'(p7_whole[i]) + {13'd0, p7_fraction[i][11:10]};
                fraction_sum = fraction_sum + {3'd0, p7_fraction[i][9:0]};
            end
        end

        always_ff @(posedge clk) begin
            p8_whole <= whole_sum;
            p8_carry <= fraction_sum[12:10];
        end

        // P9 rounding and clip
        assign total[lane] = p8_whole + {12'd0, p8_carry};

        always_comb begin
            if (total[lane][14]) begin
                result[lane] = 10'd0;
            end else if (total[lane][13:10] != 4'd0) begin
                result[lane] = 10'd1023;
            end else begin
                result[lane] = total[lane][9:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p9_valid <= 1'b0;
        end else begin
            p9_valid <= valid[2];
        end
    end

    always_ff @(posedge clk) begin
        p9_y <= result[0];
        p9_c <= result[1];
    end

endmodule
