// Stream source that replays the beats of a case file
`timescale 1ns / 1ps

module frc_tb_source #(
    parameter int WIDTH = 66,
    parameter int DEPTH = 65536
) (
    input  logic             clk,
    input  logic             ready,
    output logic             valid,
    output logic [WIDTH-1:0] data
);

    logic [WIDTH-1:0] beats [DEPTH];

    int position = 0;
    int stop = 0;
    int gap_percent = 0;
    int offered = 0;
    int restart_position = 0;
    bit restart_due = 1'b0;
    bit restart_at_once = 1'b0;
    int jump_from = -1;
    int jump_to = 0;

    initial begin
        valid = 1'b0;
        data = '0;
    end

    task automatic load(input string path, input int first = 0);
        $readmemh(path, beats, first);
    endtask

    // Offer beats below stop in order, with random gaps
    always @(posedge clk) begin : offer
        bit free;

        free = !valid || ready;
        if (valid && ready) begin
            position = position + 1;
        end

        // A pending restart waits for the beat on offer to move, unless the run
        // replaces that beat while the block is in reset.
        if (restart_due && (free || restart_at_once)) begin
            position = restart_position;
            restart_due = 1'b0;
            restart_at_once = 1'b0;
            free = 1'b1;
        end

        // A jump at a field start skips or repeats fields, as a source does after its own restart
        if (free && position == jump_from) begin
            position = jump_to;
            jump_from = -1;
        end

        if (free) begin
            if (position < stop && $urandom_range(99) >= gap_percent) begin
                valid <= 1'b1;
                data <= beats[position];
                offered <= position;
            end else begin
                valid <= 1'b0;
            end
        end
    end

endmodule
