// ----------------------------------------------------------------------------
// swt_merge.sv  Output merge, beat FIFO and AXI4-Stream master
// ----------------------------------------------------------------------------

module swt_merge (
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

    input  logic        peak_clear,
    output logic [5:0]  fifo_level,
    output logic [5:0]  fifo_peak,
    output logic        lockstep_error,
    output logic        fifo_overflow,
    output logic        disp_sat
);

    localparam int DEPTH = 32;

    logic             beat_valid;
    logic [65:0]      beat;
    logic [65:0]      entry [DEPTH];
    logic [4:0]       write_index;
    logic [4:0]       read_index;
    logic             fifo_empty;
    logic             fifo_full;
    logic             waiting;
    logic             push_hold;
    logic             push_pass;
    logic             pop_hold;
    logic             pop_pass;
    logic             empty_hold;
    logic             empty_pass;
    logic             full_hold;
    logic             full_pass;
    logic             valid_hold;
    logic             push;
    logic             pop;
    logic [65:0]      head;
    logic [DEPTH-1:0] entry_hold;
    logic [DEPTH-1:0] entry_pass;
    logic [DEPTH-1:0] entry_write;
    logic [DEPTH-1:0] clk_entry;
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
    // FIFO control
    // ------------------------------------------------------------------------

    // Every beat is pushed, and a beat that goes straight to the output
    // register is popped at the same edge. axis_tready comes late in the
    // cycle, so each decision is formed for it low (hold) and high (pass) and
    // it only selects. The pointers step through clock gates and the
    // occupancy is derived from them, which keeps carry chains off its path.
    assign fifo_level = {fifo_full, write_index - read_index};
    assign waiting    = !fifo_empty | beat_valid;

    assign push_hold  = beat_valid & !fifo_full;
    assign push_pass  = beat_valid;
    assign pop_hold   = !axis_tvalid & waiting;
    assign pop_pass   = waiting;
    assign empty_hold = (fifo_empty & !(beat_valid & axis_tvalid)) | (!axis_tvalid & !beat_valid & (fifo_level == 6'd1));
    assign empty_pass = fifo_empty | (!beat_valid & (fifo_level == 6'd1));
    assign full_hold  = axis_tvalid & (fifo_full | (beat_valid & (fifo_level == 6'd31)));
    assign full_pass  = fifo_full & beat_valid;
    assign valid_hold = axis_tvalid | waiting;

    // Ready selects
    assign push          = axis_tready ? push_pass : push_hold;
    assign pop           = axis_tready ? pop_pass : pop_hold;
    assign fifo_overflow = axis_tready ? 1'b0 : beat_valid & fifo_full;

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
        else
            write_index <= write_index + 5'd1;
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
        else
            read_index <= read_index + 5'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fifo_peak <= '0;
        else if (peak_clear | (fifo_level > fifo_peak))
            fifo_peak <= fifo_level;
    end

    // ------------------------------------------------------------------------
    // FIFO entries
    // ------------------------------------------------------------------------

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        assign entry_hold[slot]  = push_hold & (write_index == slot);
        assign entry_pass[slot]  = push_pass & (write_index == slot);
        assign entry_write[slot] = axis_tready ? entry_pass[slot] : entry_hold[slot];

        swt_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_write[slot] | !rst_n),
            .scan_en   (scan_en),
            .clk_gated (clk_entry[slot])
        );

        logic [65:0] stored;

        always_ff @(posedge clk_entry[slot] or negedge rst_n) begin
            if (!rst_n)
                stored <= '0;
            else
                stored <= beat;
        end

        assign entry[slot] = stored;
    end

    assign head = fifo_empty ? beat : entry[read_index];

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            axis_tvalid <= 1'b0;
        else
            axis_tvalid <= axis_tready ? pop_pass : valid_hold;
    end

    swt_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (pop | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_output)
    );

    always_ff @(posedge clk_output or negedge rst_n) begin
        if (!rst_n) begin
            axis_tuser <= 1'b0;
            axis_tlast <= 1'b0;
            axis_tdata <= '0;
        end else begin
            axis_tuser <= head[65];
            axis_tlast <= head[64];
            axis_tdata <= head[63:0];
        end
    end

endmodule
