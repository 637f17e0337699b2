// Output FIFO and AXI4-Stream master.
// Filtered pixels enter a 16-entry FIFO without backpressure, because the issue stage only sends
// a pixel when out_free leaves it a place. The FIFO storage and its write pointer sit on the
// output group's gated clock, while the read side and the stream register run on the ungated
// clock so that a waiting beat still moves when the gate is closed.
module frc_out (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,

    input  logic        p9_valid,
    input  logic [9:0]  p9_y,
    input  logic [9:0]  p9_c,
    input  logic        p9_eol,
    input  logic        p9_sof,
    input  logic        p9_eof,

    output logic [31:0] m_out_tdata,
    output logic        m_out_tvalid,
    input  logic        m_out_tready,
    output logic        m_out_tlast,
    output logic        m_out_tuser,

    output logic [4:0]  out_free,
    output logic        out_field_done,
    output logic        out_busy
);

    localparam int DEPTH = 16;

    logic [21:0] entry [DEPTH];
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic [4:0]  count_next;
    logic [21:0] head;
    logic        empty;
    logic        pop;
    logic [19:0] pixel;

    // Storage and write side
    always_ff @(posedge gclk) begin
        if (p9_valid) begin
            entry[write_pointer[3:0]] <= {p9_eol, p9_sof, p9_c, p9_y};
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (p9_valid) begin
            write_pointer <= write_pointer + 5'd1;
        end
    end

    // Read side
    assign empty = (write_pointer == read_pointer);
    assign pop = !empty && (!m_out_tvalid || m_out_tready);
    assign head = entry[read_pointer[3:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (pop) begin
            read_pointer <= read_pointer + 5'd1;
        end
    end

    // Stream register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_out_tvalid <= 1'b0;
        end else if (pop) begin
            m_out_tvalid <= 1'b1;
        end else if (m_out_tready) begin
            m_out_tvalid <= 1'b0;
        end
    end

    // The sideband bits are control outputs, so they take a reset value even though the pixel does not.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_out_tuser <= 1'b0;
            m_out_tlast <= 1'b0;
        end else if (pop) begin
            m_out_tuser <= head[20];
            m_out_tlast <= head[21];
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            pixel <= head[19:0];
        end
    end

    assign m_out_tdata = {12'd0, pixel};

    // Credit and status for the sequencer and the issue stage
    // The free count is taken after this cycle's push and pop, in step with the issue stage's
    // in-flight count, which drops on the same p9_valid.
    assign count_next = write_pointer + {4'd0, p9_valid} - read_pointer - {4'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_free <= 5'd16;
            out_field_done <= 1'b0;
            out_busy <= 1'b0;
        end else begin
            out_free <= 5'd16 - count_next;
            out_field_done <= p9_valid & p9_eof;
            out_busy <= (count_next != 5'd0);
        end
    end

endmodule
