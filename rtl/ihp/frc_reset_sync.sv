// Two-flop synchronizer with asynchronous clear, for a reset's release (d = 1) or another domain's reset state
module frc_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    input  logic test_mode,
    output logic rst_n_out
);

    logic [1:0] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], d};
        end
    end

    // Scan needs the reset under direct control from the pin. The bypass is a kit cell so that synthesis
    // keeps it as one glitch-free mux that timing can switch off by case analysis.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage[1]),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
