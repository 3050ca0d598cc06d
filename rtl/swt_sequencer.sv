// ----------------------------------------------------------------------------
// swt_sequencer.sv  Tracking-region sequencer channel of one lane
// ----------------------------------------------------------------------------

module swt_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [23:0] pin_data,
    input  logic        pin_valid,
    input  logic        pin_sof,
    input  logic        pin_sol,

    input  logic        lead_valid,
    input  logic        lead_sof,
    input  logic        lead_sol,

    input  logic        apply_ready,
    input  logic        apply_enable,
    input  logic        apply_track,
    input  logic        cfg_enable,
    input  logic [8:0]  cfg_depth_last,
    input  logic [8:0]  cfg_tail_first,
    input  logic [8:0]  cfg_pixel_last,

    output logic        seq_valid,
    output logic [23:0] seq_data,
    output logic [8:0]  seq_addr,
    output logic        seq_sof,
    output logic        seq_sol,
    output logic        seq_tail,
    output logic        seq_last,
    output logic [1:0]  seq_hist,
    output logic        seq_cut,

    output logic        short_frame,
    output logic        long_frame,
    output logic        line_gap,
    output logic        marker_error,
    output logic        lockstep_error
);

    logic       frame_open;
    logic       frame_full;
    logic       in_line;
    logic       restart_due;
    logic [1:0] history;
    logic [8:0] pixel;
    logic [8:0] depth;

    logic       apply;
    logic       enable;
    logic       track_start;
    logic       cut;
    logic       sample;
    logic       start;
    logic       follow;
    logic       accept;
    logic [8:0] address;
    logic [8:0] position;
    logic       line_first;
    logic       line_end;
    logic       frame_end;
    logic       tracking_start;
    logic [1:0] frame_history;
    logic       clk_accept;

    // Commit applied by lane 0's frame start, formed here from registered
    // inputs so that the configuration block stays off the sample path
    assign apply       = apply_ready & lead_valid & lead_sof;
    assign enable      = apply ? apply_enable : cfg_enable;
    assign track_start = apply & apply_track;

    // A frame start that applies ENABLE at 0 ends the open frame here, with no
    // SHORT_FRAME, since software asked for it
    assign cut = apply & !apply_enable & frame_open & !frame_full;

    // Sample classification
    assign sample  = enable & pin_valid;
    assign start   = sample & pin_sof;
    assign follow  = sample & !pin_sof & frame_open;
    assign accept  = start | (follow & !frame_full);

    // Position in the region
    assign address    = start ? 9'd0 : pixel;
    assign position   = start ? 9'd0 : depth;
    assign line_first = position == 9'd0;
    assign line_end   = position == cfg_depth_last;
    assign frame_end  = address == cfg_pixel_last;

    // History of the frame
    assign tracking_start = restart_due | short_frame | track_start;

    always_comb begin
        if (!start)
            frame_history = history;
        else if (tracking_start)
            frame_history = 2'd0;
        else if (history == 2'd0)
            frame_history = 2'd1;
        else
            frame_history = 2'd2;
    end

    // Checks
    assign short_frame    = start & frame_open & !frame_full;
    assign long_frame     = follow & frame_full;
    assign line_gap       = enable & !pin_valid & in_line;
    assign marker_error   = accept & (pin_sol != line_first);
    assign lockstep_error = enable & ((pin_valid != lead_valid) | (pin_sof != lead_sof) | (pin_sol != lead_sol));

    // Frame state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open  <= 1'b0;
            frame_full  <= 1'b0;
            in_line     <= 1'b0;
            restart_due <= 1'b1;
            seq_valid   <= 1'b0;
            seq_cut     <= 1'b0;
        end else begin
            frame_open  <= enable & (start | frame_open);
            frame_full  <= (accept & frame_end) | (frame_full & !start);
            in_line     <= accept & !line_end & !frame_end;
            restart_due <= (restart_due & !start) | marker_error | line_gap | (track_start & !start);
            seq_valid   <= accept;
            seq_cut     <= cut;
        end
    end

    // Open during reset, so that a two-state simulation also resets the gated flops
    swt_clock_gate u_gate (
        .clk       (clk),
        .enable    (accept | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_accept)
    );

    always_ff @(posedge clk_accept or negedge rst_n) begin
        if (!rst_n) begin
            pixel    <= '0;
            depth    <= '0;
            history  <= '0;
            seq_data <= '0;
            seq_addr <= '0;
            seq_sof  <= 1'b0;
            seq_sol  <= 1'b0;
            seq_tail <= 1'b0;
            seq_last <= 1'b0;
            seq_hist <= '0;
        end else begin
            pixel    <= address + 9'd1;
            depth    <= line_end ? 9'd0 : position + 9'd1;
            history  <= frame_history;
            seq_data <= pin_data;
            seq_addr <= address;
            seq_sof  <= start;
            seq_sol  <= line_first;
            seq_tail <= position >= cfg_tail_first;
            seq_last <= frame_end;
            seq_hist <= frame_history;
        end
    end

endmodule
