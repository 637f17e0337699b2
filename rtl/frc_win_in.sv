// Window stream intake, one instance for each field (PREVIOUS selects the previous field).
// Beats land in a two-entry port buffer whose ready comes from a register, so the port feeds
// only flops. Between fields we drop beats until one with tuser and hold it at the buffer head,
// with its field number, for the sequencer. The walk over the field's stripes and window lines
// then splits each beat into a luma and a chroma word and writes the words into a ring of queue
// line slots that runs on across stripes and fields. A line is taken only while its slot is
// free, and complete lines are counted for the read side.
module frc_win_in #(
    parameter bit PREVIOUS = 1'b0
) (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,
    input  logic        gate_open,

    input  logic        fld_start,
    input  logic        between_fields,
    input  logic [11:0] fld_width,
    input  logic [9:0]  fld_height,
    input  logic [3:0]  fld_blocks,

    input  logic [63:0] s_tdata,
    input  logic        s_tvalid,
    input  logic        s_tuser,
    output logic        s_tready,

    output logic        mark_valid,
    output logic [3:0]  mark_number,
    input  logic        mark_skip,

    input  logic [11:0] lines_released,
    output logic [11:0] lines_written,

    output logic [1:0]  wr_en,
    output logic [8:0]  wr_addr,
    output logic [31:0] wr_y,
    output logic [31:0] wr_c,
    input  logic        wr_ack,

    output logic        busy
);

    localparam int SLOTS = PREVIOUS ? 18 : 15;
    localparam logic [8:0] SLOT_WORDS = PREVIOUS ? 9'd28 : 9'd34;
    localparam logic [7:0] MARGIN = PREVIOUS ? 8'd68 : 8'd0;

    typedef enum logic [1:0] {
        IDLE,
        PREP,
        LOAD,
        RUN
    } state_t;

    state_t      state;
    logic        discarding;
    logic        fld_pending;

    logic        ready_q;
    logic        ready_d;
    logic        push;
    logic [1:0]  held;
    logic        write_index;
    logic        read_index;
    logic [59:0] held_data [2];
    logic        held_user [2];
    logic [3:0]  held_number [2];
    logic        hunting;
    logic        hunting_next;
    logic        hunt_drop;
    logic        head_valid;
    logic [59:0] head_data;
    logic        head_user;
    logic        walking;
    logic        take;
    logic        drop;
    logic        pull;
    logic        room_q;
    logic        buffer_room;
    logic [6:0]  beats_left;
    logic        field_room;

    logic        capture_valid;
    logic [29:0] capture_y;
    logic [29:0] capture_c;
    logic [8:0]  capture_addr;
    logic        capture_pair;
    logic        capture_last;
    logic        pop;

    logic        wr_valid;
    logic        wr_last;
    logic        skid_valid;
    logic        skid_pair;
    logic        skid_last;
    logic [8:0]  skid_addr;
    logic [29:0] skid_y;
    logic [29:0] skid_c;
    logic        wr_load;
    logic        skid_load;
    logic        retire;

    logic [11:0] stripe_end;
    logic [5:0]  line_beats;
    logic        stripe_last;
    logic [11:0] next_remain;
    logic [11:0] next_width;
    logic [7:0]  next_window;
    logic [11:0] next_end;
    logic [5:0]  next_beats;
    logic        next_last;

    logic [5:0]  beat;
    logic [9:0]  line;
    logic [4:0]  slot;
    logic [8:0]  slot_base;
    logic [11:0] accept_line;

    logic        beat_last;
    logic        stripe_done;
    logic        start;

    state_t      state_d;
    logic [11:0] accept_line_d;
    logic        capture_valid_d;
    logic        skid_valid_d;
    logic [11:0] ring_held;
    logic        ring_room;

    // Port buffer. The ready for the next cycle assumes that a beat arrives whenever the port is
    // ready, so it never looks at the port itself.
    assign s_tready = ready_q & gate_open;
    assign push = s_tvalid & s_tready;

    assign head_valid = held != 2'd0;
    assign head_data = held_data[read_index];
    assign head_user = held_user[read_index];

    always_ff @(posedge clk) begin
        if (push) begin
            held_data[write_index] <= s_tdata[59:0];
            held_user[write_index] <= s_tuser;
            held_number[write_index] <= s_tdata[63:60];
        end
    end

    // Walk handshake. Beats before tuser are dropped without waiting for a slot.
    assign walking = head_valid & gate_open & (state == RUN);
    assign take = walking & room_q & (~discarding | head_user);
    assign drop = walking & discarding & ~head_user;
    // Field marker. Between fields the head is dropped unless it is the first beat of a field,
    // or when the sequencer finds that field behind the other streams.
    assign hunting = between_fields & ~fld_pending & (state == IDLE);
    assign hunt_drop = head_valid & gate_open & hunting & (~head_user | mark_skip);
    assign mark_valid = head_valid & head_user & hunting;
    assign mark_number = held_number[read_index];

    assign pull = take | drop | hunt_drop;

    assign start = fld_pending & gate_open & (state == IDLE);

    assign beat_last = (beat == line_beats - 6'd1);
    assign stripe_done = beat_last & (line == fld_height - 10'd1);

    assign wr_valid = |wr_en;
    assign retire = wr_valid & gate_open & wr_ack;
    // The write register has a skid entry behind it, so that the capture register can move on
    // at full rate while the read side holds a write for a cycle.
    assign pop = capture_valid & gate_open & (~skid_valid | ~wr_valid | retire);
    assign wr_load = gate_open & (~wr_valid | retire) & (skid_valid | pop);
    assign skid_load = pop & (skid_valid | (wr_valid & ~retire));

    // Next state of the walk. It moves only while the gate is open, because the walk registers
    // see no clock edge otherwise.
    always_comb begin
        state_d = state;
        if (start) begin
            state_d = PREP;
        end else if (gate_open & (state == PREP)) begin
            state_d = LOAD;
        end else if (gate_open & (state == LOAD)) begin
            state_d = RUN;
        end else if (take & stripe_done & stripe_last) begin
            state_d = IDLE;
        end
    end

    assign accept_line_d = accept_line + {11'd0, take & beat_last};
    assign capture_valid_d = take | (capture_valid & ~pop);
    assign skid_valid_d = skid_load | (skid_valid & ~wr_load);
    // The line taken in this cycle is counted by the compare, not by the subtraction, so that the
    // take decision stays off the carry chain.
    assign ring_held = accept_line - lines_released;
    assign ring_room = (take & beat_last) ? (ring_held < 12'(SLOTS - 1)) : (ring_held < 12'(SLOTS));

    // Beats of the field that the walk has still to take, counted only over the last two lines
    // of the last stripe. The port stops once the buffer holds all of them, so that no beat of
    // the next field is taken before that field starts.
    always_comb begin
        beats_left = 7'd127;
        if (stripe_last & (line == fld_height - 10'd1)) begin
            beats_left = 7'(line_beats - beat);
        end else if (stripe_last & (line == fld_height - 10'd2)) begin
            beats_left = 7'(line_beats - beat) + 7'(line_beats);
        end
    end

    assign buffer_room = {1'b0, held} + {2'd0, s_tready} < 3'd2 + {2'd0, pull};
    assign field_room = (state != RUN) | (beats_left > {5'd0, held} + {6'd0, s_tready});
    assign hunting_next = between_fields & ~fld_start & ~fld_pending & (state_d == IDLE);
    assign ready_d = buffer_room & (((state_d == RUN) & field_room) | hunting_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            held <= 2'd0;
            write_index <= 1'b0;
            read_index <= 1'b0;
            room_q <= 1'b0;
            fld_pending <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            ready_q <= ready_d;
            held <= held + {1'b0, push} - {1'b0, pull};
            if (push) begin
                write_index <= ~write_index;
            end
            if (pull) begin
                read_index <= ~read_index;
            end
            room_q <= ring_room & ~(capture_valid_d & skid_valid_d);
            if (fld_start) begin
                fld_pending <= 1'b1;
            end else if (start) begin
                fld_pending <= 1'b0;
            end
            capture_valid <= capture_valid_d;
        end
    end

    // Capture register
    always_ff @(posedge clk) begin
        if (take) begin
            capture_y <= {head_data[49:40], head_data[29:20], head_data[9:0]};
            capture_c <= {head_data[59:50], head_data[39:30], head_data[19:10]};
            capture_addr <= PREVIOUS ? slot_base + {4'd0, beat[5:1]} : slot_base + {3'd0, beat};
            capture_pair <= PREVIOUS & (beat[0] ^ line[0]);
            capture_last <= beat_last;
        end
    end

    // Stripe plan for the stripe after the current one
    always_comb begin
        next_remain = fld_width - stripe_end;
        if (stripe_end == 12'd0) begin
            next_width = {5'd0, fld_blocks, 3'd0} - 12'd4;
        end else if (next_remain > {5'd0, fld_blocks, 3'd0} + 12'd4) begin
            next_width = {5'd0, fld_blocks, 3'd0};
        end else begin
            next_width = next_remain;
        end
        next_window = next_width[7:0] + MARGIN + 8'd2;
    end

    always_ff @(posedge gclk) begin
        next_end <= stripe_end + next_width;
        next_beats <= 6'(next_window / 8'd3);
        next_last <= (stripe_end != 12'd0) & (next_remain <= {5'd0, fld_blocks, 3'd0} + 12'd4);
    end

    // Walk over stripes, lines and beats
    always_ff @(posedge gclk) begin
        if (start) begin
            stripe_end <= 12'd0;
        end else if ((state == LOAD) | (take & stripe_done)) begin
            stripe_end <= next_end;
            line_beats <= next_beats;
            stripe_last <= next_last;
        end
        if (state == LOAD) begin
            beat <= 6'd0;
            line <= 10'd0;
        end else if (take) begin
            beat <= beat_last ? 6'd0 : beat + 6'd1;
            if (stripe_done) begin
                line <= 10'd0;
            end else if (beat_last) begin
                line <= line + 10'd1;
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            discarding <= 1'b0;
            accept_line <= 12'd0;
            slot <= 5'd0;
            slot_base <= 9'd0;
        end else begin
            state <= state_d;
            if (state == LOAD) begin
                discarding <= 1'b1;
            end else if (take) begin
                discarding <= 1'b0;
            end
            accept_line <= accept_line_d;
            if (take & beat_last) begin
                if (slot == 5'(SLOTS - 1)) begin
                    slot <= 5'd0;
                    slot_base <= 9'd0;
                end else begin
                    slot <= slot + 5'd1;
                    slot_base <= slot_base + SLOT_WORDS;
                end
            end
        end
    end

    // Queue write, offered to the read side. While the intake gate is closed wr_en holds and
    // the macro may repeat the same write, which is harmless, so a line is counted only when its
    // last write leaves the register.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 2'b00;
            skid_valid <= 1'b0;
            lines_written <= 12'd0;
        end else begin
            if (wr_load) begin
                wr_en <= (skid_valid ? skid_pair : capture_pair) ? 2'b10 : 2'b01;
            end else if (retire) begin
                wr_en <= 2'b00;
            end
            skid_valid <= skid_valid_d;
            if (retire & wr_last) begin
                lines_written <= lines_written + 12'd1;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (wr_load) begin
            wr_addr <= skid_valid ? skid_addr : capture_addr;
            wr_y <= {2'b00, skid_valid ? skid_y : capture_y};
            wr_c <= {2'b00, skid_valid ? skid_c : capture_c};
            wr_last <= skid_valid ? skid_last : capture_last;
        end
        if (skid_load) begin
            skid_pair <= capture_pair;
            skid_addr <= capture_addr;
            skid_y <= capture_y;
            skid_c <= capture_c;
            skid_last <= capture_last;
        end
    end

    // A first beat held for the sequencer is no work, because the port buffer runs on the ungated clock.
    assign busy = fld_pending | (head_valid & ~mark_valid) | capture_valid | wr_valid | skid_valid | (state == PREP) | (state == LOAD);

endmodule
