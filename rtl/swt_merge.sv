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
    logic             output_free;
    logic             push;
    logic             pop;
    logic [65:0]      head;
    logic [DEPTH-1:0] entry_write;
    logic [DEPTH-1:0] clk_entry;
    logic             clk_beat;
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
    // register is popped at the same edge. axis_tready then reaches the
    // write side only when the FIFO is full.
    assign fifo_empty    = fifo_level == 6'd0;
    assign fifo_full     = fifo_level[5];
    assign output_free   = !axis_tvalid | axis_tready;
    assign push          = beat_valid & (!fifo_full | axis_tready);
    assign pop           = output_free & (!fifo_empty | beat_valid);
    assign fifo_overflow = beat_valid & fifo_full & !axis_tready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            fifo_level  <= '0;
            fifo_peak   <= '0;
        end else begin
            write_index <= write_index + {4'd0, push};
            read_index  <= read_index + {4'd0, pop};
            fifo_level  <= fifo_level + {5'd0, push} - {5'd0, pop};
            if (peak_clear | (fifo_level > fifo_peak))
                fifo_peak <= fifo_level;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO entries
    // ------------------------------------------------------------------------

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        assign entry_write[slot] = push & (write_index == slot);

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
            axis_tvalid <= pop | (axis_tvalid & !axis_tready);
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
