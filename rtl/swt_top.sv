// ----------------------------------------------------------------------------
// swt_top.sv  Lighter-SWT top level with four lanes
// ----------------------------------------------------------------------------

module swt_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic [23:0] iq0_data,
    input  logic        iq0_valid,
    input  logic        iq0_sof,
    input  logic        iq0_sol,
    input  logic [23:0] iq1_data,
    input  logic        iq1_valid,
    input  logic        iq1_sof,
    input  logic        iq1_sol,
    input  logic [23:0] iq2_data,
    input  logic        iq2_valid,
    input  logic        iq2_sof,
    input  logic        iq2_sol,
    input  logic [23:0] iq3_data,
    input  logic        iq3_valid,
    input  logic        iq3_sof,
    input  logic        iq3_sol,

    output logic [63:0] axis_tdata,
    output logic        axis_tvalid,
    output logic        axis_tuser,
    output logic        axis_tlast,
    input  logic        axis_tready,

    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_data,
    output logic        ring_out_frame,

    input  logic        scan_en,
    input  logic        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out
);

    localparam int SAMPLE = 39;
    localparam int RESULT = 19;

    // swt_lane's latency from in_ to out_, 17 + CORDIC_ITER / 2 with its
    // CORDIC_ITER of 8. A cut frame's close waits for the two transport
    // stages each way and the merge register.
    localparam int LANE_LATENCY = 21;
    localparam int CUT_DELAY    = LANE_LATENCY + 5;

    logic                   core_reset_n;
    logic                   ring_reset_n;

    logic [3:0][23:0]       iq_data;
    logic [3:0]             iq_valid;
    logic [3:0]             iq_sof;
    logic [3:0]             iq_sol;

    logic [3:0][23:0]       pin_data;
    logic [3:0]             pin_valid;
    logic [3:0]             pin_sof;
    logic [3:0]             pin_sol;

    logic [3:0]             seq_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]             seq_cut;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][SAMPLE-1:0] seq_sample;
    logic [3:0]             near_valid;
    logic [3:0][SAMPLE-1:0] near_sample;
    logic [3:0]             lane_in_valid;
    logic [3:0][SAMPLE-1:0] lane_in_sample;
    logic [3:0][23:0]       lane_in_data;
    logic [3:0][8:0]        lane_in_addr;
    logic [3:0]             lane_in_sof;
    logic [3:0]             lane_in_sol;
    logic [3:0]             lane_in_tail;
    logic [3:0]             lane_in_last;
    logic [3:0][1:0]        lane_in_hist;

    logic [3:0]             lane_out_valid;
    logic [3:0][15:0]       lane_out_disp;
    logic [3:0]             lane_out_sof;
    logic [3:0]             lane_out_last;
    logic [3:0]             lane_out_sat;
    logic [3:0]             far_valid;
    logic [3:0][RESULT-1:0] far_result;
    logic [3:0]             merge_valid;
    logic [3:0][RESULT-1:0] merge_result;
    logic [63:0]            merge_disp;
    logic [3:0]             merge_sof;
    logic [3:0]             merge_last;
    logic [3:0]             merge_sat;

    logic [3:0]             short_frame;
    logic [3:0]             long_frame;
    logic [3:0]             line_gap;
    logic [3:0]             marker_error;
    logic [3:0]             input_lockstep;
    logic                   output_lockstep;
    logic                   fifo_overflow;
    logic                   disp_sat;
    logic [5:0]             fifo_level;
    logic [5:0]             fifo_peak;
    logic                   peak_clear;

    logic                   apply_ready;
    logic                   apply_enable;
    logic                   apply_track;
    logic                   cfg_enable;
    logic [8:0]             cfg_depth_last;
    logic [8:0]             cfg_tail_first;
    logic [8:0]             cfg_pixel_last;
    logic [15:0]            cfg_recip;
    logic [3:0]             cfg_gain;

    logic                   commit_req;
    logic                   commit_ack;
    logic                   shadow_enable;
    logic                   shadow_restart;
    logic                   shadow_clear;
    logic [9:0]             shadow_depth;
    logic [9:0]             shadow_lines;
    logic [15:0]            shadow_recip;
    logic [3:0]             shadow_gain;

    logic                   status_req;
    logic                   status_ack;
    logic [8:0]             hold_status;
    logic [15:0]            hold_dropped;
    logic [15:0]            hold_gaps;
    logic [15:0]            hold_frames;
    logic [5:0]             hold_level;
    logic [5:0]             hold_peak;
    logic [9:0]             hold_depth;
    logic [9:0]             hold_lines;
    logic [15:0]            hold_recip;
    logic [3:0]             hold_gain;
    logic                   hold_enable;

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    swt_reset_sync u_reset_core (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_n)
    );

    swt_reset_sync u_reset_ring (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_reset_n)
    );

    // ------------------------------------------------------------------------
    // Input distribution and sequencer
    // ------------------------------------------------------------------------

    assign iq_data  = {iq3_data, iq2_data, iq1_data, iq0_data};
    assign iq_valid = {iq3_valid, iq2_valid, iq1_valid, iq0_valid};
    assign iq_sof   = {iq3_sof, iq2_sof, iq1_sof, iq0_sof};
    assign iq_sol   = {iq3_sol, iq2_sol, iq1_sol, iq0_sol};

    for (genvar lane = 0; lane < 4; lane++) begin : g_input
        swt_input_stage u_input (
            .clk       (clk),
            .rst_n     (core_reset_n),
            .iq_data   (iq_data[lane]),
            .iq_valid  (iq_valid[lane]),
            .iq_sof    (iq_sof[lane]),
            .iq_sol    (iq_sol[lane]),
            .pin_data  (pin_data[lane]),
            .pin_valid (pin_valid[lane]),
            .pin_sof   (pin_sof[lane]),
            .pin_sol   (pin_sol[lane])
        );

        swt_sequencer u_channel (
            .clk             (clk),
            .rst_n           (core_reset_n),
            .scan_en         (scan_en),
            .pin_data        (pin_data[lane]),
            .pin_valid       (pin_valid[lane]),
            .pin_sof         (pin_sof[lane]),
            .pin_sol         (pin_sol[lane]),
            .lead_valid      (pin_valid[0]),
            .lead_sof        (pin_sof[0]),
            .lead_sol        (pin_sol[0]),
            .apply_ready     (apply_ready),
            .apply_enable    (apply_enable),
            .apply_track     (apply_track),
            .cfg_enable      (cfg_enable),
            .cfg_depth_last  (cfg_depth_last),
            .cfg_tail_first  (cfg_tail_first),
            .cfg_pixel_last  (cfg_pixel_last),
            .seq_valid       (seq_valid[lane]),
            .seq_data        (seq_sample[lane][38:15]),
            .seq_addr        (seq_sample[lane][14:6]),
            .seq_sof         (seq_sample[lane][5]),
            .seq_sol         (seq_sample[lane][4]),
            .seq_tail        (seq_sample[lane][3]),
            .seq_last        (seq_sample[lane][2]),
            .seq_hist        (seq_sample[lane][1:0]),
            .seq_cut         (seq_cut[lane]),
            .short_frame     (short_frame[lane]),
            .long_frame      (long_frame[lane]),
            .line_gap        (line_gap[lane]),
            .marker_error    (marker_error[lane]),
            .lockstep_error  (input_lockstep[lane])
        );

        // Two stages on every lane, spread along the route to u_lane3
        swt_transport #(.WIDTH(SAMPLE)) u_sample_near (
            .clk       (clk),
            .rst_n     (core_reset_n),
            .scan_en   (scan_en),
            .valid_in  (seq_valid[lane]),
            .data_in   (seq_sample[lane]),
            .valid_out (near_valid[lane]),
            .data_out  (near_sample[lane])
        );

        swt_transport #(.WIDTH(SAMPLE)) u_sample_far (
            .clk       (clk),
            .rst_n     (core_reset_n),
            .scan_en   (scan_en),
            .valid_in  (near_valid[lane]),
            .data_in   (near_sample[lane]),
            .valid_out (lane_in_valid[lane]),
            .data_out  (lane_in_sample[lane])
        );

        assign lane_in_data[lane] = lane_in_sample[lane][38:15];
        assign lane_in_addr[lane] = lane_in_sample[lane][14:6];
        assign lane_in_sof[lane]  = lane_in_sample[lane][5];
        assign lane_in_sol[lane]  = lane_in_sample[lane][4];
        assign lane_in_tail[lane] = lane_in_sample[lane][3];
        assign lane_in_last[lane] = lane_in_sample[lane][2];
        assign lane_in_hist[lane] = lane_in_sample[lane][1:0];
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    swt_lane u_lane0 (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .in_valid  (lane_in_valid[0]),
        .in_data   (lane_in_data[0]),
        .seq_addr  (lane_in_addr[0]),
        .seq_sof   (lane_in_sof[0]),
        .seq_sol   (lane_in_sol[0]),
        .seq_tail  (lane_in_tail[0]),
        .seq_last  (lane_in_last[0]),
        .seq_hist  (lane_in_hist[0]),
        .cfg_recip (cfg_recip),
        .cfg_gain  (cfg_gain),
        .out_valid (lane_out_valid[0]),
        .out_disp  (lane_out_disp[0]),
        .out_sof   (lane_out_sof[0]),
        .out_last  (lane_out_last[0]),
        .sts_sat   (lane_out_sat[0]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0])
    );

    swt_lane u_lane1 (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .in_valid  (lane_in_valid[1]),
        .in_data   (lane_in_data[1]),
        .seq_addr  (lane_in_addr[1]),
        .seq_sof   (lane_in_sof[1]),
        .seq_sol   (lane_in_sol[1]),
        .seq_tail  (lane_in_tail[1]),
        .seq_last  (lane_in_last[1]),
        .seq_hist  (lane_in_hist[1]),
        .cfg_recip (cfg_recip),
        .cfg_gain  (cfg_gain),
        .out_valid (lane_out_valid[1]),
        .out_disp  (lane_out_disp[1]),
        .out_sof   (lane_out_sof[1]),
        .out_last  (lane_out_last[1]),
        .sts_sat   (lane_out_sat[1]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4])
    );

    swt_lane u_lane2 (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .in_valid  (lane_in_valid[2]),
        .in_data   (lane_in_data[2]),
        .seq_addr  (lane_in_addr[2]),
        .seq_sof   (lane_in_sof[2]),
        .seq_sol   (lane_in_sol[2]),
        .seq_tail  (lane_in_tail[2]),
        .seq_last  (lane_in_last[2]),
        .seq_hist  (lane_in_hist[2]),
        .cfg_recip (cfg_recip),
        .cfg_gain  (cfg_gain),
        .out_valid (lane_out_valid[2]),
        .out_disp  (lane_out_disp[2]),
        .out_sof   (lane_out_sof[2]),
        .out_last  (lane_out_last[2]),
        .sts_sat   (lane_out_sat[2]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8])
    );

    swt_lane u_lane3 (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .in_valid  (lane_in_valid[3]),
        .in_data   (lane_in_data[3]),
        .seq_addr  (lane_in_addr[3]),
        .seq_sof   (lane_in_sof[3]),
        .seq_sol   (lane_in_sol[3]),
        .seq_tail  (lane_in_tail[3]),
        .seq_last  (lane_in_last[3]),
        .seq_hist  (lane_in_hist[3]),
        .cfg_recip (cfg_recip),
        .cfg_gain  (cfg_gain),
        .out_valid (lane_out_valid[3]),
        .out_disp  (lane_out_disp[3]),
        .out_sof   (lane_out_sof[3]),
        .out_last  (lane_out_last[3]),
        .sts_sat   (lane_out_sat[3]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12])
    );

    // ------------------------------------------------------------------------
    // Result transport
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 4; lane++) begin : g_result
        swt_transport #(.WIDTH(RESULT)) u_result_far (
            .clk       (clk),
            .rst_n     (core_reset_n),
            .scan_en   (scan_en),
            .valid_in  (lane_out_valid[lane]),
            .data_in   ({lane_out_disp[lane], lane_out_sof[lane], lane_out_last[lane], lane_out_sat[lane]}),
            .valid_out (far_valid[lane]),
            .data_out  (far_result[lane])
        );

        swt_transport #(.WIDTH(RESULT)) u_result_near (
            .clk       (clk),
            .rst_n     (core_reset_n),
            .scan_en   (scan_en),
            .valid_in  (far_valid[lane]),
            .data_in   (far_result[lane]),
            .valid_out (merge_valid[lane]),
            .data_out  (merge_result[lane])
        );

        assign merge_disp[16*lane+:16] = merge_result[lane][18:3];
        assign merge_sof[lane]         = merge_result[lane][2];
        assign merge_last[lane]        = merge_result[lane][1];
        assign merge_sat[lane]         = merge_result[lane][0];
    end

    // ------------------------------------------------------------------------
    // Output merge
    // ------------------------------------------------------------------------

    swt_merge #(
        .CUT_DELAY (CUT_DELAY)
    ) u_merge (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .lane_valid     (merge_valid),
        .lane_disp      (merge_disp),
        .lane_sof       (merge_sof),
        .lane_last      (merge_last),
        .lane_sat       (merge_sat),
        .axis_tdata     (axis_tdata),
        .axis_tvalid    (axis_tvalid),
        .axis_tuser     (axis_tuser),
        .axis_tlast     (axis_tlast),
        .axis_tready    (axis_tready),
        .frame_cut      (seq_cut[0]),
        .peak_clear     (peak_clear),
        .fifo_level     (fifo_level),
        .fifo_peak      (fifo_peak),
        .lockstep_error (output_lockstep),
        .fifo_overflow  (fifo_overflow),
        .disp_sat       (disp_sat)
    );

    // ------------------------------------------------------------------------
    // Core configuration and status
    // ------------------------------------------------------------------------

    swt_config u_config (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .ring_rst_n      (ring_reset_n),
        .commit_req      (commit_req),
        .commit_ack      (commit_ack),
        .shadow_enable   (shadow_enable),
        .shadow_restart  (shadow_restart),
        .shadow_clear    (shadow_clear),
        .shadow_depth    (shadow_depth),
        .shadow_lines    (shadow_lines),
        .shadow_recip    (shadow_recip),
        .shadow_gain     (shadow_gain),
        .status_req      (status_req),
        .status_ack      (status_ack),
        .hold_status     (hold_status),
        .hold_dropped    (hold_dropped),
        .hold_gaps       (hold_gaps),
        .hold_frames     (hold_frames),
        .hold_level      (hold_level),
        .hold_peak       (hold_peak),
        .hold_depth      (hold_depth),
        .hold_lines      (hold_lines),
        .hold_recip      (hold_recip),
        .hold_gain       (hold_gain),
        .hold_enable     (hold_enable),
        .frame_start     (pin_valid[0] & pin_sof[0]),
        .apply_ready     (apply_ready),
        .apply_enable    (apply_enable),
        .apply_track     (apply_track),
        .cfg_enable      (cfg_enable),
        .cfg_depth_last  (cfg_depth_last),
        .cfg_tail_first  (cfg_tail_first),
        .cfg_pixel_last  (cfg_pixel_last),
        .cfg_recip       (cfg_recip),
        .cfg_gain        (cfg_gain),
        .short_frame     (|short_frame),
        .long_frame      (|long_frame),
        .line_gap        (|line_gap),
        .marker_error    (|marker_error),
        .lockstep_error  ((|input_lockstep) | output_lockstep),
        .fifo_overflow   (fifo_overflow),
        .disp_sat        (disp_sat),
        .sample_dropped  (long_frame[0]),
        .gap_counted     (line_gap[0]),
        .frame_sent      (axis_tvalid & axis_tready & axis_tlast),
        .fifo_level      (fifo_level),
        .fifo_peak       (fifo_peak),
        .peak_clear      (peak_clear)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    swt_ring_node u_ring (
        .ring_clk       (ring_clk),
        .rst_n          (ring_reset_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .core_rst_n     (core_reset_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .commit_req     (commit_req),
        .commit_ack     (commit_ack),
        .shadow_enable  (shadow_enable),
        .shadow_restart (shadow_restart),
        .shadow_clear   (shadow_clear),
        .shadow_depth   (shadow_depth),
        .shadow_lines   (shadow_lines),
        .shadow_recip   (shadow_recip),
        .shadow_gain    (shadow_gain),
        .status_req     (status_req),
        .status_ack     (status_ack),
        .hold_status    (hold_status),
        .hold_dropped   (hold_dropped),
        .hold_gaps      (hold_gaps),
        .hold_frames    (hold_frames),
        .hold_level     (hold_level),
        .hold_peak      (hold_peak),
        .hold_depth     (hold_depth),
        .hold_lines     (hold_lines),
        .hold_recip     (hold_recip),
        .hold_gain      (hold_gain),
        .hold_enable    (hold_enable)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The flow stitches the top's own chains on bits 19:16
    assign scan_out[19:16] = 4'd0;

endmodule
