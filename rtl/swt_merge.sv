// ----------------------------------------------------------------------------
// swt_merge.sv  Output merge, beat FIFO and AXI4-Stream master
// ----------------------------------------------------------------------------

module swt_merge #(
    parameter int CUT_DELAY = 26
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  lane_valid,
    input  logic [63:0] lane_disp,
    input  logic [3:0]  lane_sof,
    input  logic [3:0]  lane_last,
    input  logic [3:0]  lane_sat,

    output logic [63:0] axis_tdata,
    output logic        axis_tvalid,
    output logic        axis_tuser,
    output logic        axis_tlast,
    input  logic        axis_tready,

    input  logic        frame_cut,
    input  logic        peak_clear,
    output logic [5:0]  fifo_level,
    output logic [5:0]  fifo_peak,
    output logic        lockstep_error,
    output logic        fifo_overflow,
    output logic        disp_sat
);

    localparam int DEPTH = 32;
    localparam int SLOTS = DEPTH + 1;

    logic             beat_valid;
    logic [65:0]      beat;
    logic             packet_open;
    logic             frame_admitted;
    logic             beat_first;
    logic             beat_other;
    logic             beat_last;
    logic             beat_close;
    logic             beat_cut;
    logic             beat_end;
    logic             ending;
    logic [4:0]       cut_wait;
    logic             cut_due;
    logic             close_due;
    logic             due_hold;
    logic             due_pass;
    logic             arrival_valid;
    logic [66:0]      arrival;
    logic [66:0]      entry [SLOTS];
    logic [5:0]       write_index;
    logic [5:0]       read_index;
    logic [5:0]       index_span;
    logic             fifo_empty;
    logic             fifo_full;
    logic             waiting;
    logic             room_hold;
    logic             room_pass;
    logic             push_hold;
    logic             push_pass;
    logic             pop_hold;
    logic             pop_pass;
    logic             load_hold;
    logic             load_pass;
    logic             grow_hold;
    logic             grow_pass;
    logic             shrink_hold;
    logic             shrink_pass;
    logic             empty_hold;
    logic             empty_pass;
    logic             full_hold;
    logic             full_pass;
    logic             valid_hold;
    logic             open_hold;
    logic             open_pass;
    logic             admitted_hold;
    logic             admitted_pass;
    logic             overflow_hold;
    logic             overflow_pass;
    logic [5:0]       level_up;
    logic [5:0]       level_down;
    logic [5:0]       peak_up;
    logic             at_peak;
    logic [5:0]       level_hold;
    logic [5:0]       level_pass;
    logic [5:0]       peak_hold;
    logic [5:0]       peak_pass;
    logic             push;
    logic             pop;
    logic             load;
    logic [66:0]      head;
    logic             head_mark;
    logic             closing;
    logic             closing_sent;
    logic [SLOTS-1:0] entry_write;
    logic [SLOTS-1:0] clk_entry;
    logic             clk_beat;
    logic             clk_write;
    logic             clk_read;
    logic             clk_output;

    // ------------------------------------------------------------------------
    // Lane checks
    // ------------------------------------------------------------------------

    assign lockstep_error = (lane_valid[3:1] != {3{lane_valid[0]}})
                          | (lane_valid[0] & (lane_sof[3:1] != {3{lane_sof[0]}}))
                          | (lane_valid[0] & (lane_last[3:1] != {3{lane_last[0]}}));
    assign disp_sat       = |(lane_valid & lane_sat);

    // ------------------------------------------------------------------------
    // Merge register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= lane_valid[0];
    end

    // Open during reset, so that a two-state simulation also resets the gated flops
    swt_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (lane_valid[0] | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_beat)
    );

    always_ff @(posedge clk_beat or negedge rst_n) begin
        if (!rst_n)
            beat <= '0;
        else
            beat <= {lane_sof[0], lane_last[0], lane_disp};
    end

    // ------------------------------------------------------------------------
    // Packet rules
    // ------------------------------------------------------------------------

    // Arriving beat
    assign beat_first    = beat_valid & beat[65];
    assign beat_other    = beat_valid & !beat[65] & frame_admitted;
    assign beat_last     = beat_valid & !beat[65] & beat[64];
    assign beat_close    = beat_last & !frame_admitted & packet_open;
    assign beat_cut      = close_due & packet_open & !(beat_first | beat_other | beat_close);
    assign beat_end      = beat_last | beat_cut;
    assign ending        = beat_close | beat_cut;
    assign arrival_valid = beat_first | beat_other | ending;

    // Entry word. A pixel-0 beat that finds a packet open carries the mark in
    // bit 66. Pixel N-1 of a discarded frame and a due close become closing
    // beats.
    assign arrival = {beat_first & packet_open, beat[65] | ending, beat[64] | ending, beat[63:0]};

    // Packet and frame state
    assign open_hold     = beat_first ? packet_open | room_hold : packet_open & !(beat_end & room_hold);
    assign open_pass     = beat_first ? packet_open | room_pass : packet_open & !(beat_end & room_pass);
    assign admitted_hold = beat_first ? room_hold : frame_admitted & !(beat_valid & (beat[64] | !room_hold)) & !beat_cut;
    assign admitted_pass = beat_first ? room_pass : frame_admitted & !(beat_valid & (beat[64] | !room_pass)) & !beat_cut;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open    <= 1'b0;
            frame_admitted <= 1'b0;
        end else begin
            packet_open    <= axis_tready ? open_pass : open_hold;
            frame_admitted <= axis_tready ? admitted_pass : admitted_hold;
        end
    end

    // ------------------------------------------------------------------------
    // Closing beats due
    // ------------------------------------------------------------------------

    // A frame start that applies ENABLE at 0 sends nothing down the lanes, so
    // the close of the frame that it cuts is timed here. It falls due at the
    // edge at which that frame start's pixel-0 beat would have arrived.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cut_wait <= '0;
        else if (frame_cut)
            cut_wait <= 5'(CUT_DELAY);
        else if (cut_wait != 5'd0)
            cut_wait <= cut_wait - 5'd1;
    end

    assign cut_due = cut_wait == 5'd1;

    // A close that finds no room waits for it, unless an admitted pixel-0 beat
    // takes the mark first, so that no packet is left open.
    assign due_hold = open_hold & !(beat_first & room_hold) & (cut_due | close_due | beat_close);
    assign due_pass = open_pass & !(beat_first & room_pass) & (cut_due | close_due | beat_close);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            close_due <= 1'b0;
        else
            close_due <= axis_tready ? due_pass : due_hold;
    end

    // ------------------------------------------------------------------------
    // FIFO control
    // ------------------------------------------------------------------------

    // Every admitted beat is pushed, and a beat that goes straight to the
    // output register is popped at the same edge. axis_tready comes late in
    // the cycle, so each decision is formed for it low (hold) and high (pass)
    // and it only selects. The pointers step through clock gates and the
    // occupancy is derived from them, which keeps carry chains off its path.
    // A marked head stays in place while its closing beat goes out, so a
    // full FIFO has no room at that edge.
    assign index_span = write_index - read_index;
    assign fifo_level = (write_index < read_index) ? index_span + 6'(SLOTS) : index_span;
    assign waiting    = !fifo_empty | arrival_valid;

    assign room_hold   = !fifo_full;
    assign room_pass   = !fifo_full | !head_mark;
    assign push_hold   = arrival_valid & room_hold;
    assign push_pass   = arrival_valid & room_pass;
    assign pop_hold    = !axis_tvalid & waiting & !head_mark;
    assign pop_pass    = waiting & !head_mark;
    assign load_hold   = !axis_tvalid & waiting;
    assign load_pass   = waiting;
    assign grow_hold   = push_hold & !pop_hold;
    assign grow_pass   = push_pass & !pop_pass;
    assign shrink_hold = pop_hold & !push_hold;
    assign shrink_pass = pop_pass & !push_pass;

    assign empty_hold    = (fifo_empty & !grow_hold) | (shrink_hold & (fifo_level == 6'd1));
    assign empty_pass    = (fifo_empty & !grow_pass) | (shrink_pass & (fifo_level == 6'd1));
    assign full_hold     = (fifo_full & !shrink_hold) | (grow_hold & (fifo_level == 6'd31));
    assign full_pass     = (fifo_full & !shrink_pass) | (grow_pass & (fifo_level == 6'd31));
    assign valid_hold    = axis_tvalid | waiting;
    assign overflow_hold = (beat_first | beat_other) & !room_hold;
    assign overflow_pass = (beat_first | beat_other) & !room_pass;

    // Ready selects
    assign push          = axis_tready ? push_pass : push_hold;
    assign pop           = axis_tready ? pop_pass : pop_hold;
    assign load          = axis_tready ? load_pass : load_hold;
    assign fifo_overflow = axis_tready ? overflow_pass : overflow_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_empty <= 1'b1;
            fifo_full  <= 1'b0;
        end else begin
            fifo_empty <= axis_tready ? empty_pass : empty_hold;
            fifo_full  <= axis_tready ? full_pass : full_hold;
        end
    end

    swt_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (push | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_write)
    );

    always_ff @(posedge clk_write or negedge rst_n) begin
        if (!rst_n)
            write_index <= '0;
        else if (write_index == 6'(SLOTS - 1))
            write_index <= '0;
        else
            write_index <= write_index + 6'd1;
    end

    swt_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (pop | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_read)
    );

    always_ff @(posedge clk_read or negedge rst_n) begin
        if (!rst_n)
            read_index <= '0;
        else if (read_index == 6'(SLOTS - 1))
            read_index <= '0;
        else
            read_index <= read_index + 6'd1;
    end

    // High-water mark of the occupancy after the edge, so that it is never
    // below the occupancy that the status copy takes with it. The mark is
    // never below the occupancy, so it can only rise with it, by one. Both
    // sums are formed early and the late push and pop decisions only select.
    assign level_up   = fifo_level + 6'd1;
    assign level_down = fifo_level - 6'd1;
    assign peak_up    = fifo_peak + 6'd1;
    assign at_peak    = fifo_level == fifo_peak;
    assign level_hold = grow_hold ? level_up : shrink_hold ? level_down : fifo_level;
    assign level_pass = grow_pass ? level_up : shrink_pass ? level_down : fifo_level;
    assign peak_hold  = peak_clear ? level_hold : (grow_hold & at_peak) ? peak_up : fifo_peak;
    assign peak_pass  = peak_clear ? level_pass : (grow_pass & at_peak) ? peak_up : fifo_peak;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fifo_peak <= '0;
        else
            fifo_peak <= axis_tready ? peak_pass : peak_hold;
    end

    // ------------------------------------------------------------------------
    // FIFO entries
    // ------------------------------------------------------------------------

    // One slot more than the capacity, so the slot under the write pointer is
    // always free. Every arriving beat is written there whatever axis_tready
    // does, which keeps the late ready off the entry clock gates. Only the
    // pointer step waits for the push decision.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
        assign entry_write[slot] = arrival_valid & (write_index == slot);

        swt_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_write[slot] | !rst_n),
            .scan_en   (scan_en),
            .clk_gated (clk_entry[slot])
        );

        logic [66:0] stored;

        always_ff @(posedge clk_entry[slot] or negedge rst_n) begin
            if (!rst_n)
                stored <= '0;
            else
                stored <= arrival;
        end

        assign entry[slot] = stored;
    end

    // The mark is never cleared in its entry. closing_sent masks it at the
    // head once its closing beat has gone out, which avoids a second write
    // path into the entries.
    assign head      = fifo_empty ? arrival : entry[read_index];
    assign head_mark = head[66] & !closing_sent;
    assign closing   = head_mark | (head[65] & head[64]);

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            axis_tvalid <= 1'b0;
        else
            axis_tvalid <= axis_tready ? load_pass : valid_hold;
    end

    swt_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (load | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_output)
    );

    always_ff @(posedge clk_output or negedge rst_n) begin
        if (!rst_n) begin
            closing_sent <= 1'b0;
            axis_tuser   <= 1'b0;
            axis_tlast   <= 1'b0;
            axis_tdata   <= '0;
        end else begin
            closing_sent <= head_mark;
            axis_tuser   <= head[65] | head_mark;
            axis_tlast   <= head[64] | head_mark;
            axis_tdata   <= closing ? '0 : head[63:0];
        end
    end

endmodule
