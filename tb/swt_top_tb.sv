// ----------------------------------------------------------------------------
// swt_top_tb.sv  Self-checking bench of the top level
// ----------------------------------------------------------------------------

module swt_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import swt_model_pkg::*;
  import swt_top_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real RING_PERIOD   = 40.0;
  localparam real RING_PHASE    = 13.3;
  localparam int  FIFO_DEPTH    = 32;

  // PENDING clears within 6 ring_clk cycles of the apply edge or the
  // rejection. A ring write inside this window is reported as a fault of the
  // scenario.
  localparam int  PENDING_SPREAD = 6;

  localparam int  PENDING_NONE     = 0;
  localparam int  PENDING_SET      = 1;
  localparam int  PENDING_CLEARING = 2;

  localparam int  MERGE_IDLE      = 0;
  localparam int  MERGE_ADMITTED  = 1;
  localparam int  MERGE_DISCARDED = 2;

  localparam int  PACKET_LIMIT = 512;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [23:0] iq_data  [4];
  logic        iq_valid [4];
  logic        iq_sof   [4];
  logic        iq_sol   [4];
  logic [63:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tuser;
  logic        axis_tlast;
  logic        axis_tready;
  logic        ring_in_data;
  logic        ring_in_frame;
  logic        ring_out_data;
  logic        ring_out_frame;
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  swt_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .iq0_data       (iq_data[0]),
    .iq0_valid      (iq_valid[0]),
    .iq0_sof        (iq_sof[0]),
    .iq0_sol        (iq_sol[0]),
    .iq1_data       (iq_data[1]),
    .iq1_valid      (iq_valid[1]),
    .iq1_sof        (iq_sof[1]),
    .iq1_sol        (iq_sol[1]),
    .iq2_data       (iq_data[2]),
    .iq2_valid      (iq_valid[2]),
    .iq2_sof        (iq_sof[2]),
    .iq2_sol        (iq_sol[2]),
    .iq3_data       (iq_data[3]),
    .iq3_valid      (iq_valid[3]),
    .iq3_sof        (iq_sof[3]),
    .iq3_sol        (iq_sol[3]),
    .axis_tdata     (axis_tdata),
    .axis_tvalid    (axis_tvalid),
    .axis_tuser     (axis_tuser),
    .axis_tlast     (axis_tlast),
    .axis_tready    (axis_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run control
  bit             bench_ready = 1'b0;
  real            period_ns;
  string          test_name;
  string          tests [$];
  int             test_index;
  int             test_start;
  int unsigned    seed;
  int unsigned    random_state;
  int             errors;
  int             scenario_errors;
  int             first_error;
  int             last_error;
  int             cycle;
  int             ring_cycle;
  event           core_tick;
  event           ring_tick;

  // stimulus queue
  word_t          stim_q [$];
  int             stim_taken;
  int             marked_word;
  frame_options_t stream_options;
  int             stream_left;
  int             frame_serial;
  int             sof_count;
  real            lane_phase [4];
  real            lane_axial [4];
  real            lane_line [4];
  real            lane_slow [4];
  int             stream_serial;
  int             sweep_mode;
  real            sweep_slope [4][64];
  real            sweep_step [4][64];

  // AXI sink
  int             ready_mode;
  int             ready_period;
  int             ready_percent;
  int             ready_stalls_left;
  int             ready_low_from;
  int             ready_low_to;
  bit             ready_log [4096];

  // core domain reset
  bit             req_core_assert;
  bit             req_core_release;
  real            req_core_pulse;
  bit             core_down;
  int             accept_from;
  realtime        core_assert_time;
  realtime        core_release_time;

  // sequencer model
  config_t        core_cfg;
  config_t        frame_cfg;
  bit             frame_open;
  int             frame_pixels;
  int             pixel_next;
  int             frame_hist;
  int             frame_id;
  bit             next_start;
  bit             in_gap;
  bit             silent_session;
  realtime        next_pin_time;
  bit             lane_poison [4];
  int             poison_bound [4];
  bit             channel_open [4];
  int             channel_count [4];
  bit             channel_in_gap [4];
  logic [63:0]    beat_data [$];
  logic [3:0]     beat_care [$];
  logic [3:0]     beat_zero [$];
  bit             beat_sat [$];
  bit             beat_maybe [$];
  swt_lane_model  lane_model [4];

  // commit model
  bit             commit_active;
  realtime        commit_time;
  realtime        commit_written;
  config_t        commit_cfg;
  bit             commit_restart;
  bit             commit_clear;
  realtime        apply_time;
  realtime        ring_drop_time;
  realtime        clear_from;
  realtime        clear_until;

  // status without the commit in flight, for a ring reset ahead of its check
  bit             kept_live;
  bit             commit_undecided;
  bit             written_clear;
  logic [15:0]    kept_sticky;
  logic [15:0]    kept_care;
  bit             kept_known;
  int             kept_dropped;
  int             kept_gaps;
  int             kept_frames;
  int             kept_high;

  // merge model
  beat_t          arrivals [int];
  beat_t          fifo_q [$];
  beat_t          out_beat;
  bit             out_full;
  bit             packet_open;
  int             merge_frame;
  bit             mark_held;
  bit             close_owed;
  beat_t          owed_beat;
  int             cut_edge;
  bit             axis_checking;
  int             transfers;
  int             first_transfer;
  int             last_transfer;
  int             drops;
  int             drops_checked;
  int             dropped_pixel;

  // packet checker
  int             frame_sizes [$];
  bit             sink_open;
  int             sink_beats;
  int             packets_complete;
  int             packets_closed;
  int             closed_beats;
  int             sink_close_edge;
  int             frame_seen_edge;
  int             complete_checked;
  int             closed_checked;

  // status model
  logic [15:0]    sticky;
  logic [15:0]    held_sticky;
  bit             ring_dropped;
  bit             core_drop_recent;
  bit             core_dropped_known;
  bit             ring_dropped_known;
  int             dropped_count;
  int             gap_count;
  int             fifo_high;
  bit             high_clear_wanted;
  int             busy_clears;
  int             climb_reads;
  logic [15:0]    status_care;
  value_history   reg_history [17];

  // FRAMES reference
  int             frames_count;
  bit             clear_wanted;
  int             clear_edge;
  int             clear_edges;
  int             clear_counted;
  int             clear_before;
  int             clear_after;
  int             last_tlast_edge;
  int             last_clear_edge;
  bit             release_armed;
  int             release_offset;
  int             release_edge;

  // ring domain
  logic [2:0]     shadow_ctrl;
  logic [9:0]     shadow_depth;
  logic [9:0]     shadow_lines;
  logic [15:0]    shadow_recip;
  logic [3:0]     shadow_gain;
  int             pending_state;
  realtime        pending_clear_time;
  realtime        pending_clear_spread;
  bit             pending_seen_clear;
  bit             req_ring_assert;
  bit             req_ring_release;
  bit             ring_down;
  int             ring_accept_from;
  bit             ring_checking;
  bit             tx_frame_q [$];
  bit             tx_data_q [$];
  ring_transfer   tx_transfer_q [$];
  int             tx_index_q [$];
  bit             tx_last_frame;
  ring_transfer   expect_q [$];

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // The first 25 mismatches are printed, and those of the closing checks
  // always.
  function automatic void fail(input string message, input bit loud = 1'b0);
    errors++;
    if (errors == 1)
      first_error = cycle;
    last_error = cycle;
    if (errors <= 25 || loud)
      $display("MISMATCH clk %0d ring %0d (%0t): %s", cycle, ring_cycle, $realtime, message);
  endfunction

  function automatic void bench_fault(input string message);
    fail({"scenario: ", message});
  endfunction

  function automatic realtime clk_time(input real cycles);
    return cycles * period_ns;
  endfunction

  function automatic realtime ring_time(input real cycles);
    return cycles * RING_PERIOD;
  endfunction

  function automatic realtime copy_window();
    return ring_time(16) + clk_time(8);
  endfunction

  function automatic realtime pending_window();
    return ring_time(PENDING_SPREAD);
  endfunction

  function automatic bit ring_edge_between(input realtime t0, input realtime t1);
    realtime first;
    real     n;
    first = RING_PHASE + RING_PERIOD / 2.0;
    n     = $ceil((t0 - first) / RING_PERIOD);
    return first + n * RING_PERIOD <= t1;
  endfunction

  function automatic bit config_legal(input config_t c);
    int pixels;
    pixels = int'(c.depth) * int'(c.lines);
    return c.depth >= 8 && c.depth <= 512 && c.lines >= 1 && pixels >= 28 && pixels <= 512;
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================

  // The status copy keeps its last value through a core reset, while the ring
  // domain's COMMIT_DROPPED can still be set.
  function automatic logic [15:0] status_value();
    logic [15:0] value;
    value = core_down ? held_sticky : sticky;
    if (ring_dropped)
      value[ST_DROPPED] = 1'b1;
    return value;
  endfunction

  function automatic logic [15:0] fifo_value();
    return {2'b00, 6'(fifo_high), 2'b00, 6'(fifo_q.size())};
  endfunction

  function automatic void publish(input logic [4:0] addr, input logic [15:0] value, input realtime early,
                                  input realtime late);
    if (ring_down && addr >= REG_STATUS)
      return;
    if (core_down && addr > REG_STATUS)
      return;
    reg_history[addr].push(value, early, late);
  endfunction

  function automatic void publish_status(input realtime early, input realtime late);
    publish(REG_STATUS, status_value(), early, late);
    publish(REG_DROPPED, 16'(dropped_count), early, late);
    publish(REG_GAPS, 16'(gap_count), early, late);
    publish(REG_FIFO, fifo_value(), early, late);
    publish(REG_FRAMES, 16'(frames_count), early, late);
  endfunction

  function automatic void publish_active(input realtime early, input realtime late);
    publish(REG_ACT_DEPTH, {6'd0, core_cfg.depth}, early, late);
    publish(REG_ACT_LINES, {6'd0, core_cfg.lines}, early, late);
    publish(REG_ACT_RECIP, core_cfg.recip, early, late);
    publish(REG_ACT_GAIN, {11'd0, core_cfg.enable, core_cfg.gain}, early, late);
  endfunction

  function automatic void publish_shadow(input realtime early, input realtime late);
    publish(REG_CTRL, {13'd0, shadow_ctrl}, early, late);
    publish(REG_DEPTH, {6'd0, shadow_depth}, early, late);
    publish(REG_LINES, {6'd0, shadow_lines}, early, late);
    publish(REG_RECIP, shadow_recip, early, late);
    publish(REG_GAIN, {12'd0, shadow_gain}, early, late);
  endfunction

  function automatic logic [15:0] read_mask(input logic [4:0] addr);
    logic [15:0] mask;
    mask = 16'hFFFF;
    // Counters wait for the STATUS read that decides the commit's outcome.
    if (commit_undecided && addr > REG_STATUS && (addr <= REG_FIFO || addr == REG_FRAMES))
      mask = 16'h0000;
    if (addr == REG_STATUS) begin
      mask = mask & ~(~status_care & 16'h01FF);
      if (!core_dropped_known || !ring_dropped_known)
        mask[ST_DROPPED] = 1'b0;
    end
    return mask;
  endfunction

  function automatic void note_event(input realtime t);
    if (t > clear_from && t < clear_until)
      bench_fault("a status event falls where the copy of a commit with CLEAR may be");
  endfunction

  function automatic void raise(input int bit_index, input realtime t);
    if (kept_live)
      kept_sticky[bit_index] = 1'b1;
    if (sticky[bit_index])
      return;
    note_event(t);
    sticky[bit_index] = 1'b1;
    publish(REG_STATUS, status_value(), t, t + copy_window());
  endfunction

  function automatic void count_dropped(input realtime t);
    note_event(t);
    if (kept_live && kept_dropped < 65535)
      kept_dropped++;
    if (dropped_count < 65535)
      dropped_count++;
    publish(REG_DROPPED, 16'(dropped_count), t, t + copy_window());
  endfunction

  function automatic void count_gap(input realtime t);
    note_event(t);
    if (kept_live && kept_gaps < 65535)
      kept_gaps++;
    if (gap_count < 65535)
      gap_count++;
    publish(REG_GAPS, 16'(gap_count), t, t + copy_window());
  endfunction

  function automatic void frames_step(input int e, input realtime t, input bit transfer);
    bit clearing;
    clearing = clear_wanted && e == clear_edge;
    if (clearing) begin
      clear_wanted = 1'b0;
      frames_count = 0;
      clear_edges++;
      if (transfer)
        clear_counted++;
      if (last_tlast_edge == e - 1)
        clear_before++;
      last_clear_edge = e;
    end

    if (transfer) begin
      if (kept_live)
        kept_frames = (kept_frames + 1) % 65536;
      frames_count    = (frames_count + 1) % 65536;
      last_tlast_edge = e;
      if (last_clear_edge == e - 1)
        clear_after++;
    end
    if (clearing || transfer)
      publish(REG_FRAMES, 16'(frames_count), t, t + copy_window());
  endfunction

  function automatic void poison_lane(input int lane);
    lane_poison[lane] = 1'b1;
  endfunction

  // ==========================================================================
  // Commit model
  // ==========================================================================

  function automatic void pending_clearing(input realtime t, input realtime spread);
    pending_state        = PENDING_CLEARING;
    pending_clear_time   = t;
    pending_clear_spread = spread + pending_window();
    pending_seen_clear   = 1'b0;
    shadow_ctrl[2:1]     = 2'b00;
    publish(REG_COMMIT, 16'h0000, t, t + pending_clear_spread);
    publish(REG_CTRL, {13'd0, shadow_ctrl}, t, t + pending_clear_spread);
  endfunction

  function automatic int pending_at(input realtime t);
    if (pending_state == PENDING_CLEARING && (pending_seen_clear || t >= pending_clear_time + pending_clear_spread))
      pending_state = PENDING_NONE;
    return pending_state;
  endfunction

  // The ring domain sees a core reset from the second ring_clk edge after its
  // assertion until the fourth ring_clk edge after the core domain leaves
  // reset. Outside those bounds it is 1 for seen and 2 for not known.
  function automatic int core_reset_seen(input realtime t);
    if (t < core_assert_time + ring_time(2))
      return 2;
    if (core_down)
      return 1;
    if (t < core_release_time + clk_time(2) + ring_time(5))
      return 2;
    return 0;
  endfunction

  function automatic void clear_status(input realtime t);
    sticky             = '0;
    ring_dropped       = 1'b0;
    core_dropped_known = 1'b1;
    ring_dropped_known = 1'b1;
    dropped_count      = 0;
    gap_count          = 0;
    high_clear_wanted  = 1'b1;
    status_care        = '1;
    clear_from         = $realtime;
    clear_until        = t + clk_time(COPY_BOUND + 3);

    // The specification bounds the copy only to four cycles and puts the
    // check three edges later. The bench takes the design's timing for FRAMES
    // and the high-water mark, which clear at the sixth clk edge after the
    // write takes effect: two synchronizer stages, the copy at the third edge
    // and the check three edges after it. Edge e rises at (e - 0.5) periods.
    clear_wanted = 1'b1;
    clear_edge   = int'($floor(t / period_ns + 0.5)) + 6;
    if (release_armed)
      release_edge = clear_edge + release_offset;
  endfunction

  // The write takes effect at t, the core copies the shadow set within
  // COPY_BOUND clk cycles and checks the copy three edges later.
  function automatic void start_commit(input realtime t);
    config_t staged;
    pending_state  = PENDING_SET;
    commit_written = t;
    publish(REG_COMMIT, 16'h0001, t, t);
    staged.enable = shadow_ctrl[0];
    staged.depth  = shadow_depth;
    staged.lines  = shadow_lines;
    staged.recip  = shadow_recip;
    staged.gain   = shadow_gain;

    kept_live        = 1'b1;
    commit_undecided = 1'b0;
    written_clear    = shadow_ctrl[2];
    kept_sticky      = sticky;
    kept_care        = status_care;
    kept_known       = core_dropped_known;
    kept_dropped     = dropped_count;
    kept_gaps        = gap_count;
    kept_frames      = frames_count;
    kept_high        = fifo_high;

    if (shadow_ctrl[2])
      clear_status(t);
    if (!config_legal(staged))
      sticky[ST_REJECTED] = 1'b1;
    // The design checks the set three edges after the copy.
    if (shadow_ctrl[2] || !config_legal(staged))
      publish_status(t, t + clk_time(COPY_BOUND + 3) + copy_window());
    if (!config_legal(staged)) begin
      pending_clearing(t, clk_time(COPY_BOUND + 3));
      return;
    end

    commit_active  = 1'b1;
    commit_time    = t;
    commit_cfg     = staged;
    commit_restart = shadow_ctrl[1];
    commit_clear   = shadow_ctrl[2];
  endfunction

  // The commit in flight is lost, and the status is as if it had not been
  // written.
  function automatic void take_kept();
    sticky             = kept_sticky;
    status_care        = kept_care;
    core_dropped_known = kept_known;
    dropped_count      = kept_dropped;
    gap_count          = kept_gaps;
    frames_count       = kept_frames;
    fifo_high          = kept_high;
    if (written_clear) begin
      clear_wanted      = 1'b0;
      high_clear_wanted = 1'b0;
    end
    kept_live        = 1'b0;
    commit_undecided = 1'b0;
  endfunction

  // A STATUS read decides between the two outcomes that a ring reset three
  // to five cycles after the COMMIT write allows.
  function automatic void settle_commit(input logic [15:0] seen, input logic [15:0] mask, input realtime t);
    logic [15:0] lost;
    bit          acted_fits;
    bit          lost_fits;
    lost = kept_sticky;
    if (ring_dropped)
      lost[ST_DROPPED] = 1'b1;
    acted_fits = ((seen ^ status_value()) & mask) == 16'h0000;
    lost_fits  = ((seen ^ lost) & mask) == 16'h0000;
    if (acted_fits && lost_fits)
      return;
    if (lost_fits) begin
      take_kept();
      publish_status(t, t);
      return;
    end
    kept_live        = 1'b0;
    commit_undecided = 1'b0;
  endfunction

  function automatic bit apply_commit(input realtime t);
    bit restart;
    restart = commit_restart || commit_cfg.depth != core_cfg.depth || commit_cfg.lines != core_cfg.lines ||
              (!core_cfg.enable && commit_cfg.enable);
    core_cfg      = commit_cfg;
    commit_active = 1'b0;
    apply_time    = t;
    publish_active(t, t + copy_window());
    pending_clearing(t, 0.0);
    return restart;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [11:0] to_s12(input real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return 12'(rounded);
  endfunction

  function automatic logic [23:0] sample_value(input int lane, input int mode, input int serial, input int pixel,
                                               input int depth_index, input int line_index);
    real phase;
    real amplitude;
    real noise_i;
    real noise_q;
    noise_i = 0.0;
    noise_q = 0.0;
    case (mode)
      MODE_RANDOM:
        return 24'(random32());
      MODE_NEG:
        return {12'h800, 12'h800};
      MODE_POS:
        return {12'h7FF, 12'h7FF};
      MODE_CORNERS:
        return {(random32() % 2 == 0) ? 12'h800 : 12'h7FF, (random32() % 2 == 0) ? 12'h800 : 12'h7FF};
      MODE_ZERO:
        return 24'h000000;
      MODE_FAINT:
        return {12'(random_range(-3, 3)), 12'(random_range(-3, 3))};
      MODE_SWEEP, MODE_EDGE: begin
        amplitude = 1900.0;
        phase     = lane_phase[lane] + sweep_slope[lane][line_index % 64] * depth_index +
                    sweep_step[lane][line_index % 64] * serial;
        noise_i   = real'(random_range(-8, 8));
        noise_q   = real'(random_range(-8, 8));
      end
      MODE_SPIN: begin
        amplitude = 2047.0;
        phase     = lane_phase[lane] + 0.02 * depth_index + 1.2 * serial;
      end
      default: begin
        amplitude = 1400.0;
        phase     = lane_phase[lane] + lane_axial[lane] * depth_index + lane_line[lane] * line_index +
                    lane_slow[lane] * serial * (1.0 + 0.5 * $sin(0.05 * pixel));
        noise_i   = real'(random_range(-64, 64));
        noise_q   = real'(random_range(-64, 64));
      end
    endcase
    return {to_s12(amplitude * $cos(phase) + noise_i), to_s12(amplitude * $sin(phase) + noise_q)};
  endfunction

  function automatic word_t idle_word();
    word_t w;
    for (int k = 0; k < 4; k++) begin
      w.lane[k].valid = 1'b0;
      w.lane[k].sof   = 1'b0;
      w.lane[k].sol   = 1'b0;
      w.lane[k].data  = 24'(random32());
    end
    return w;
  endfunction

  function automatic word_t loose_word();
    word_t w;
    w = idle_word();
    for (int k = 0; k < 4; k++)
      w.lane[k].valid = 1'b1;
    return w;
  endfunction

  // Small axial slopes of either sign stand beside large ones, so that the
  // axial phase reaches both saturations of u and the narrow band in which m
  // clamps at 65535 for a large RECIP. The edge set has steep negative slopes
  // and the slow-time steps of the rounding-edge test of v. One flat loop over
  // lanes and lines keeps the simulator from unrolling it.
  function automatic void sweep_draw(input int mode);
    int lane;
    int line;
    for (int i = 0; i < 4 * 64; i++) begin
      lane = i / 64;
      line = i % 64;
      if (mode == MODE_EDGE) begin
        sweep_slope[lane][line] = -0.001 * random_range(200, 1200);
        sweep_step[lane][line]  = -0.3275 + 1.5708 * random_range(0, 3);
        continue;
      end
      case (random_range(0, 4))
        0, 1:    sweep_slope[lane][line] = -0.0005 * random_range(1, 60);
        2:       sweep_slope[lane][line] = 0.0005 * random_range(1, 60);
        default: sweep_slope[lane][line] = 0.001 * random_range(-1500, 1500);
      endcase
      sweep_step[lane][line] = 0.001 * random_range(-3000, 3000);
    end
    sweep_mode = mode;
  endfunction

  function automatic void push_frame(input frame_options_t options);
    int    pixels;
    int    position;
    int    line_index;
    int    fault_word;
    int    pixel_word [$];
    word_t words [$];
    word_t w;

    pixels = options.depth * options.lines;
    if ((options.mode == MODE_SWEEP || options.mode == MODE_EDGE) &&
        (options.mode != sweep_mode || options.count < pixels))
      sweep_draw(options.mode);

    for (int p = 0; p < options.count; p++) begin
      position   = p % options.depth;
      line_index = p / options.depth;
      for (int k = 0; k < 4; k++) begin
        w.lane[k].valid = 1'b1;
        w.lane[k].sof   = (p == 0);
        w.lane[k].sol   = (position == 0);
        w.lane[k].data  = sample_value(k, options.mode, frame_serial, p, position, line_index);
        if (p == options.marker_at)
          w.lane[k].sol = !w.lane[k].sol;
      end
      if (options.skew_lane >= 0)
        w.lane[options.skew_lane].sof = (p == 1);
      if (options.missing_lane >= 0 && p == 0)
        w.lane[options.missing_lane] = idle_word().lane[options.missing_lane];
      pixel_word.push_back(words.size());
      words.push_back(w);

      // idle cycles
      if (p == options.gap_at)
        repeat (options.gap_length) words.push_back(idle_word());
      else if (position == options.depth - 1 && p < pixels - 1 && p < options.count - 1)
        repeat (options.line_gap) words.push_back(idle_word());
    end

    // Faults on one lane alone, in the middle of the second line. Each word
    // is changed through a copy, as the simulator cannot write a lane of a
    // queue entry in place.
    fault_word = 0;
    if (options.depth + options.depth / 2 < options.count)
      fault_word = pixel_word[options.depth + options.depth / 2];
    if (options.marker_lane >= 0) begin
      w                               = words[fault_word];
      w.lane[options.marker_lane].sol = 1'b1;
      words[fault_word]               = w;
    end
    if (options.short_lane >= 0) begin
      w                                = words[pixel_word[options.depth]];
      w.lane[options.short_lane].sof   = 1'b1;
      words[pixel_word[options.depth]] = w;
    end
    if (options.gap_lane >= 0) begin
      words.push_back(idle_word());
      for (int i = words.size() - 1; i > fault_word; i--) begin
        w                        = words[i];
        w.lane[options.gap_lane] = words[i - 1].lane[options.gap_lane];
        words[i]                 = w;
      end
      w                              = words[fault_word];
      w.lane[options.gap_lane].valid = 1'b0;
      w.lane[options.gap_lane].sof   = 1'b0;
      w.lane[options.gap_lane].sol   = 1'b0;
      words[fault_word]              = w;
    end
    if (options.long_lane >= 0) begin
      w                               = idle_word();
      w.lane[options.long_lane].valid = 1'b1;
      words.push_back(w);
    end

    if (options.mark != 0)
      marked_word = stim_taken + stim_q.size();
    foreach (words[i])
      stim_q.push_back(words[i]);
    repeat (options.frame_gap) stim_q.push_back(idle_word());
    frame_serial++;
  endfunction

  function automatic bit ready_for(input int e);
    if (e >= ready_low_from && e < ready_low_to)
      return 1'b0;
    case (ready_mode)
      READY_PERIODIC:
        if (ready_stalls_left != 0 && e % ready_period == 0) begin
          if (ready_stalls_left > 0)
            ready_stalls_left--;
          return 1'b0;
        end
      READY_RANDOM:
        return random_range(0, 99) < ready_percent;
      default: ;
    endcase
    return 1'b1;
  endfunction

  // keep the stream ahead of the pins
  function automatic void top_up(input int words);
    frame_options_t options;
    while (stream_left != 0 && stim_q.size() < words) begin
      options = stream_options;
      if (options.short_every > 0 && stream_serial % options.short_every == 0)
        options.count = options.count / 2;
      push_frame(options);
      stream_options.mark = 0;
      stream_serial++;
      if (stream_left > 0)
        stream_left--;
    end
  endfunction

  // ==========================================================================
  // Sequencer model
  // ==========================================================================

  function automatic bit faint(input logic [23:0] data);
    int i;
    int q;
    i = int'($signed(data[23:12]));
    q = int'($signed(data[11:0]));
    return i >= -3 && i <= 3 && q >= -3 && q <= 3;
  endfunction

  function automatic longint max_increment(input config_t c);
    longint m;
    longint v;
    m = 2 * longint'(c.recip);
    if (m > 65535)
      m = 65535;
    v = (32768 * m) >>> (24 - int'(c.gain));
    if (v > 32767)
      v = 32767;
    return v + 1;
  endfunction

  // Collects the frame's samples from the queued words and runs the lane
  // models, so every beat of the frame is known before its first one leaves.
  function automatic void prepare_frame(input word_t first);
    int          depth;
    int          count;
    int          scan_end;
    int          known;
    bit          marker;
    bit          gap;
    bit          silent;
    bit          differs [4];
    bit          unknown;
    longint      bound;
    longint      prior;
    logic [23:0] samples [$];
    logic [15:0] disp [$];
    bit          sat [$];

    depth    = int'(frame_cfg.depth);
    count    = 1;
    scan_end = -1;
    marker   = (first.lane[0].sol !== 1'b1);
    gap      = 1'b0;
    for (int k = 0; k < 4; k++)
      differs[k] = first.lane[k].valid !== first.lane[0].valid || first.lane[k].sof !== first.lane[0].sof ||
                   first.lane[k].sol !== first.lane[0].sol;

    // look ahead
    for (int i = 0; i < stim_q.size() && count < frame_pixels; i++) begin
      if (stim_q[i].lane[0].valid && stim_q[i].lane[0].sof)
        break;
      for (int k = 1; k < 4; k++)
        if (stim_q[i].lane[k].valid !== stim_q[i].lane[0].valid || stim_q[i].lane[k].sof !== stim_q[i].lane[0].sof ||
            stim_q[i].lane[k].sol !== stim_q[i].lane[0].sol)
          differs[k] = 1'b1;
      if (stim_q[i].lane[0].valid) begin
        if (stim_q[i].lane[0].sol !== ((count % depth) == 0))
          marker = 1'b1;
        count++;
      end else if ((count - 1) % depth < depth - 1) begin
        gap = 1'b1;
      end
      scan_end = i;
    end
    known = (count < frame_pixels) ? count - 3 : count;
    bound = max_increment(frame_cfg);

    beat_data.delete();
    beat_care.delete();
    beat_zero.delete();
    beat_sat.delete();
    beat_maybe.delete();
    for (int p = 0; p < count; p++) begin
      beat_data.push_back('0);
      beat_care.push_back(4'hF);
      beat_zero.push_back(4'h0);
      beat_sat.push_back(1'b0);
      beat_maybe.push_back(1'b0);
    end

    // Samples within +-3 give products that round to zero. A session of such
    // frames must keep every displacement at 0, whatever the model says.
    silent = count == frame_pixels;
    for (int k = 0; k < 4; k++)
      if (!faint(first.lane[k].data))
        silent = 1'b0;
    for (int i = 0; i <= scan_end; i++)
      for (int k = 0; k < 4; k++)
        if (stim_q[i].lane[0].valid && !faint(stim_q[i].lane[k].data))
          silent = 1'b0;
    silent_session = silent && !marker && !gap && (frame_hist == 0 || silent_session);

    for (int k = 0; k < 4; k++) begin
      if (differs[k])
        lane_poison[k] = 1'b1;
      if (lane_poison[k] && frame_hist != 0)
        poison_bound[k] += int'(bound);

      samples.delete();
      samples.push_back(first.lane[k].data);
      for (int i = 0; i <= scan_end; i++)
        if (stim_q[i].lane[0].valid && samples.size() < count)
          samples.push_back(stim_q[i].lane[k].data);

      for (int p = 0; p < count; p++) begin
        unknown = marker || gap || lane_poison[k] || p >= known;
        if (!unknown || frame_hist == 0)
          continue;
        prior = longint'($signed(lane_model[k].state[p][15:0]));
        if (prior < 0)
          prior = -prior;
        if (lane_poison[k] ? poison_bound[k] >= 32767 : prior + bound >= 32767)
          beat_maybe[p] = 1'b1;
      end

      lane_model[k].frame(samples, depth, int'(frame_cfg.lines), frame_hist, frame_cfg.recip, frame_cfg.gain,
                          disp, sat);
      for (int p = 0; p < count; p++) begin
        unknown = marker || gap || lane_poison[k] || p >= known;
        beat_data[p][16*k +: 16] = disp[p];
        if (unknown)
          beat_care[p][k] = 1'b0;
        else if (sat[p])
          beat_sat[p] = 1'b1;
        if (!unknown && silent_session)
          beat_zero[p][k] = 1'b1;
      end
    end
  endfunction

  function automatic void accept_pixel(input int e, input realtime t, input word_t w);
    beat_t b;
    int    p;
    p = pixel_next;
    if (w.lane[0].sol !== ((p % int'(frame_cfg.depth)) == 0)) begin
      raise(ST_MARKER, t);
      next_start = 1'b1;
    end
    b.data      = '0;
    b.care      = 4'h0;
    b.zero      = 4'h0;
    b.sat       = 1'b0;
    b.sat_maybe = 1'b1;
    if (p < beat_data.size()) begin
      b.data      = beat_data[p];
      b.care      = beat_care[p];
      b.zero      = beat_zero[p];
      b.sat       = beat_sat[p];
      b.sat_maybe = beat_maybe[p];
    end else begin
      bench_fault($sformatf("pixel %0d of frame %0d was not in the look-ahead", p, frame_id));
    end
    b.user    = (p == 0);
    b.last    = (p == frame_pixels - 1);
    b.arrival = e + ARRIVAL;
    b.backlog = 0;
    b.frame   = frame_id;
    b.pixel   = p;
    arrivals[e + ARRIVAL] = b;
    pixel_next++;
  endfunction

  // The sequencer register takes the pins of edge e one cycle later, and that
  // edge is the one at which a waiting commit is applied.
  function automatic void frame_start(input int e, input realtime t, input word_t w);
    realtime start;
    bit      restart;
    bit      short_frame;

    // pending commit
    start   = t + period_ns;
    restart = 1'b0;
    if (commit_active) begin
      if (start >= commit_time + clk_time(COPY_BOUND + APPLY_DELAY))
        restart = apply_commit(start);
      else if (start > commit_time + clk_time(APPLY_DELAY))
        bench_fault("a frame start falls where the copy of a commit may be less than eight cycles old");
    end
    if (start > ring_drop_time && start < ring_drop_time + clk_time(4))
      bench_fault("a frame start falls where a commit that a ring reset drops may still be applied");

    // A start that applies ENABLE = 0 ends the open frame without
    // SHORT_FRAME. Its closing beat takes the place of the pixel-0 beat.
    short_frame = frame_open && pixel_next < frame_pixels;
    if (!core_cfg.enable) begin
      if (short_frame) begin
        arrivals[e + ARRIVAL] = cut_beat(e + ARRIVAL);
        cut_edge              = e;
      end
      frame_open     = 1'b0;
      next_start     = 1'b1;
      silent_session = 1'b0;
      return;
    end
    if (short_frame)
      raise(ST_SHORT, t);

    // frame history
    if (restart || next_start || short_frame)
      frame_hist = 0;
    else
      frame_hist = (frame_hist == 0) ? 1 : 2;
    if (frame_hist == 0)
      for (int k = 0; k < 4; k++) begin
        lane_poison[k]  = 1'b0;
        poison_bound[k] = 0;
      end

    frame_open   = 1'b1;
    frame_cfg    = core_cfg;
    frame_pixels = int'(core_cfg.depth) * int'(core_cfg.lines);
    frame_sizes.push_back(frame_pixels);
    if (frame_sizes.size() > 64)
      void'(frame_sizes.pop_front());
    pixel_next   = 0;
    next_start   = 1'b0;
    in_gap       = 1'b0;
    frame_id++;
    prepare_frame(w);
    accept_pixel(e, t, w);
  endfunction

  // Channels 1 to 3 follow their own markers for the status bits alone, and
  // their lanes' results are poisoned by the lockstep check.
  function automatic void channel_step(input int k, input realtime t, input pin_t pin);
    int depth;
    int pixels;
    depth  = int'(core_cfg.depth);
    pixels = depth * int'(core_cfg.lines);
    if (!core_cfg.enable) begin
      channel_open[k] = 1'b0;
      return;
    end

    if (pin.valid && pin.sof) begin
      if (channel_open[k] && channel_count[k] < pixels)
        raise(ST_SHORT, t);
      if (pin.sol !== 1'b1)
        raise(ST_MARKER, t);
      channel_open[k]   = 1'b1;
      channel_count[k]  = 1;
      channel_in_gap[k] = 1'b0;
      return;
    end
    if (!channel_open[k])
      return;

    if (pin.valid) begin
      channel_in_gap[k] = 1'b0;
      if (channel_count[k] >= pixels) begin
        raise(ST_LONG, t);
        return;
      end
      if (pin.sol !== ((channel_count[k] % depth) == 0))
        raise(ST_MARKER, t);
      channel_count[k]++;
      return;
    end

    if (!channel_in_gap[k] && channel_count[k] < pixels && (channel_count[k] - 1) % depth < depth - 1) begin
      channel_in_gap[k] = 1'b1;
      raise(ST_GAP, t);
    end
  endfunction

  function automatic void lead_step(input int e, input realtime t, input word_t w);
    pin_t lead;
    lead = w.lane[0];

    if (lead.valid && lead.sof) begin
      frame_start(e, t, w);
      return;
    end
    if (!frame_open)
      return;

    // accepted samples
    if (lead.valid) begin
      in_gap = 1'b0;
      if (pixel_next >= frame_pixels) begin
        raise(ST_LONG, t);
        count_dropped(t);
        return;
      end
      accept_pixel(e, t, w);
      return;
    end

    // gap inside a line
    if (!in_gap && pixel_next < frame_pixels &&
        (pixel_next - 1) % int'(frame_cfg.depth) < int'(frame_cfg.depth) - 1) begin
      in_gap     = 1'b1;
      next_start = 1'b1;
      raise(ST_GAP, t);
      count_gap(t);
    end
  endfunction

  // Lane 0's channel goes first, since its frame start applies a commit for
  // all four channels at the same edge. With ENABLE at 0 no check is made.
  function automatic void seq_step(input int e, input realtime t, input word_t w);
    lead_step(e, t, w);
    for (int k = 1; k < 4; k++) begin
      if (core_cfg.enable && (w.lane[k].valid !== w.lane[0].valid || w.lane[k].sof !== w.lane[0].sof ||
                              w.lane[k].sol !== w.lane[0].sol)) begin
        raise(ST_LOCKSTEP, t);
        poison_lane(k);
      end
      channel_step(k, t, w.lane[k]);
    end
  endfunction

  // ==========================================================================
  // Merge model
  // ==========================================================================

  function automatic string beat_name(input beat_t b);
    if (b.user && b.last)
      return $sformatf("closing beat of frame %0d", b.frame);
    return $sformatf("frame %0d pixel %0d", b.frame, b.pixel);
  endfunction

  function automatic beat_t closing_beat(input beat_t b, input int backlog);
    beat_t c;
    c         = '0;
    c.care    = 4'hF;
    c.user    = 1'b1;
    c.last    = 1'b1;
    c.arrival = b.arrival;
    c.backlog = backlog;
    c.frame   = b.frame;
    c.pixel   = -1;
    return c;
  endfunction

  function automatic beat_t cut_beat(input int arrival);
    beat_t c;
    c         = '0;
    c.care    = 4'hF;
    c.user    = 1'b1;
    c.last    = 1'b1;
    c.arrival = arrival;
    c.frame   = frame_id;
    c.pixel   = -1;
    return c;
  endfunction

  // A mark still in the FIFO will cost an output cycle, so it counts in the
  // backlog of every beat behind it.
  function automatic int marks_waiting();
    int count;
    count = 0;
    foreach (fifo_q[i])
      if (fifo_q[i].mark)
        count++;
    return count;
  endfunction

  function automatic void note_transfer(input int e);
    int from;
    bit ready_held;
    if (e < out_beat.arrival + 1 || e <= last_transfer)
      bench_fault($sformatf("transfer at %0d breaks the order of section 7.3", e));
    from = out_beat.arrival + 1;
    if (last_transfer + 1 > from)
      from = last_transfer + 1;
    for (int x = from; x < e; x++)
      if (ready_log[x % 4096])
        bench_fault($sformatf("%s could have left at %0d, not %0d", beat_name(out_beat), x, e));

    // closed form with axis_tready held high from the arrival on
    ready_held = 1'b1;
    for (int x = out_beat.arrival; x <= e; x++)
      if (!ready_log[x % 4096])
        ready_held = 1'b0;
    if (ready_held && e != out_beat.arrival + 1 + out_beat.backlog)
      bench_fault($sformatf("%s arrived at %0d behind %0d beats and left at %0d", beat_name(out_beat),
                            out_beat.arrival, out_beat.backlog, e));
    if (transfers == 0)
      first_transfer = e;
    last_transfer = e;
    transfers++;
  endfunction

  function automatic void merge_step(input int e, input realtime t, input bit ready);
    beat_t b;
    beat_t head;
    bit    arriving;
    bit    closing;
    bit    marked;
    bit    taken;
    bit    admitted;
    bit    retry;
    int    occupied;

    occupied = fifo_q.size();
    arriving = arrivals.exists(e);
    closing  = 1'b0;
    marked   = 1'b0;
    retry    = 1'b0;
    if (arriving) begin
      b         = arrivals[e];
      b.backlog = fifo_q.size() + marks_waiting();
      b.mark    = 1'b0;
      arrivals.delete(e);
      if (b.sat)
        raise(ST_SAT, t);
      else if (b.sat_maybe && !sticky[ST_SAT])
        status_care[ST_SAT] = 1'b0;

      // packet rules
      if (b.pixel < 0) begin
        closing  = packet_open;
        arriving = packet_open;
      end else if (b.user) begin
        marked = packet_open;
        b.mark = marked;
        if (marked)
          b.backlog++;
      end else if (merge_frame == MERGE_DISCARDED && b.last && packet_open) begin
        b       = closing_beat(b, b.backlog);
        closing = 1'b1;
      end else if (merge_frame != MERGE_ADMITTED) begin
        arriving = 1'b0;
        if (b.last)
          merge_frame = MERGE_IDLE;
      end
    end

    // A closing beat that found the FIFO full is tried again at every edge
    // at which no other beat arrives. The bench does not count a beat of a
    // discarded frame as arriving, since it is not written to the FIFO.
    if (!arriving && close_owed) begin
      b         = closing_beat(owed_beat, fifo_q.size() + marks_waiting());
      b.arrival = e;
      arriving  = 1'b1;
      closing   = 1'b1;
      retry     = 1'b1;
    end

    // output register, FIFO, arriving beat
    if (out_full && ready) begin
      out_full = 1'b0;
      note_transfer(e);
    end
    taken = 1'b0;
    if (!out_full) begin
      if (fifo_q.size() > 0) begin
        head = fifo_q[0];
        if (head.mark) begin
          out_beat  = closing_beat(head, head.backlog - 1);
          head.mark = 1'b0;
          fifo_q[0] = head;
        end else begin
          out_beat = fifo_q.pop_front();
        end
        out_full = 1'b1;
      end else if (arriving) begin
        out_full = 1'b1;
        if (b.mark) begin
          out_beat = closing_beat(b, b.backlog - 1);
          b.mark   = 1'b0;
        end else begin
          out_beat = b;
          taken    = 1'b1;
        end
      end
    end
    admitted = taken;
    if (arriving && !taken) begin
      if (fifo_q.size() < FIFO_DEPTH) begin
        fifo_q.push_back(b);
        admitted = 1'b1;
      end else if (!closing) begin
        drops++;
        dropped_pixel = b.pixel;
        raise(ST_OVERFLOW, t);
      end
    end

    // Section 7.4 does not say whether the mark of a dropped pixel-0 beat still
    // applies once a closing beat has ended the packet. The bench takes the
    // mark as spent, so that no closing beat stands outside a packet, and
    // prints a note where this happens.
    if (arriving) begin
      if (closing) begin
        close_owed = !admitted;
        owed_beat  = b;
        if (admitted) begin
          packet_open = 1'b0;
          if (mark_held)
            $display("NOTE clk %0d: a closing beat ends a packet whose mark was dropped", e);
          mark_held = 1'b0;
        end
        if (!retry)
          merge_frame = MERGE_IDLE;
      end else if (b.user) begin
        merge_frame = admitted ? MERGE_ADMITTED : MERGE_DISCARDED;
        mark_held   = !admitted && (marked || mark_held);
        if (admitted) begin
          packet_open = 1'b1;
          close_owed  = 1'b0;
        end
      end else begin
        if (!admitted)
          merge_frame = MERGE_DISCARDED;
        if (b.last) begin
          merge_frame = MERGE_IDLE;
          if (admitted)
            packet_open = 1'b0;
        end
      end
    end

    // The high-water mark restarts from the occupancy after the clearing
    // edge, and takes the occupancy after every later edge.
    if (high_clear_wanted && e >= clear_edge) begin
      high_clear_wanted = 1'b0;
      fifo_high         = fifo_q.size();
      if (occupied > 0 && fifo_q.size() != occupied)
        busy_clears++;
    end
    if (fifo_q.size() > fifo_high)
      fifo_high = fifo_q.size();
    if (kept_live && fifo_q.size() > kept_high)
      kept_high = fifo_q.size();
    publish(REG_FIFO, fifo_value(), t, t + copy_window());
  endfunction

  function automatic void check_axis();
    string where;
    if (!axis_checking)
      return;
    where = beat_name(out_beat);
    if (axis_tvalid !== out_full)
      fail($sformatf("axis_tvalid %b, expected %b (%s)", axis_tvalid, out_full, where));
    if (axis_tuser !== out_beat.user || axis_tlast !== out_beat.last)
      fail($sformatf("tuser/tlast %b%b, expected %b%b (%s)", axis_tuser, axis_tlast, out_beat.user, out_beat.last,
                     where));
    if ($isunknown(axis_tdata))
      fail($sformatf("axis_tdata unknown: %h (%s)", axis_tdata, where));
    for (int k = 0; k < 4; k++) begin
      if (out_beat.care[k] && axis_tdata[16*k +: 16] !== out_beat.data[16*k +: 16])
        fail($sformatf("lane %0d displacement 0x%04h, expected 0x%04h (%s)", k, axis_tdata[16*k +: 16],
                       out_beat.data[16*k +: 16], where));
      if (out_full && out_beat.zero[k] && axis_tdata[16*k +: 16] !== 16'h0000)
        fail($sformatf("lane %0d displacement 0x%04h after silent input (%s)", k, axis_tdata[16*k +: 16], where));
    end
  endfunction

  // ==========================================================================
  // Packet checker
  // ==========================================================================

  // Reads the AXI pins alone. Each packet must hold one frame, pixel 0 to
  // N - 1, or end with a closing beat.
  function automatic void packet_beat(input int e, input logic user, input logic last, input logic [63:0] data);
    int found;

    // closing beat
    if (user === 1'b1 && last === 1'b1) begin
      if (data !== 64'h0)
        fail($sformatf("closing beat carries data 0x%016h", data));
      if (!sink_open) begin
        fail("closing beat outside a packet");
        return;
      end
      packets_closed++;
      closed_beats    = sink_beats;
      sink_close_edge = e;
      sink_open       = 1'b0;
      return;
    end

    // pixel 0
    if (user === 1'b1) begin
      if (sink_open)
        fail($sformatf("packet of %0d beats has no end before the next pixel-0 beat", sink_beats));
      sink_open  = 1'b1;
      sink_beats = 1;
      return;
    end

    if (!sink_open) begin
      fail($sformatf("beat with tlast %b outside a packet", last));
      return;
    end
    sink_beats++;
    if (sink_beats == PACKET_LIMIT + 1)
      fail($sformatf("packet runs past %0d beats", PACKET_LIMIT));
    if (last !== 1'b1)
      return;

    // last pixel, against the frame sizes in order
    sink_open = 1'b0;
    packets_complete++;
    found = -1;
    foreach (frame_sizes[i])
      if (found < 0 && frame_sizes[i] == sink_beats)
        found = i;
    if (found < 0) begin
      fail($sformatf("packet of %0d beats ends with tlast, no frame has that size", sink_beats));
      return;
    end
    repeat (found + 1) void'(frame_sizes.pop_front());
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_model(input realtime t);
    if (commit_written > t - 1.0)
      bench_fault("core reset asserted while a COMMIT write takes effect");
    held_sticky      = sticky;
    core_down        = 1'b1;
    core_assert_time = t;
    accept_from      = NEVER;

    // pipeline and merge
    arrivals.delete();
    fifo_q.delete();
    out_full       = 1'b0;
    out_beat       = '0;
    out_beat.care  = 4'hF;
    packet_open    = 1'b0;
    merge_frame    = MERGE_IDLE;
    mark_held      = 1'b0;
    close_owed     = 1'b0;
    last_transfer  = -1;
    frame_sizes.delete();

    // sequencer state
    frame_open     = 1'b0;
    next_start     = 1'b1;
    pixel_next     = 0;
    in_gap         = 1'b0;
    frame_hist     = 0;
    silent_session = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lane_poison[k]    = 1'b0;
      poison_bound[k]   = 0;
      channel_open[k]   = 1'b0;
      channel_count[k]  = 0;
      channel_in_gap[k] = 1'b0;
    end

    // configuration and status
    core_cfg           = CONFIG_DEFAULT;
    sticky             = '0;
    core_dropped_known = 1'b1;
    dropped_count      = 0;
    gap_count          = 0;
    fifo_high          = 0;
    high_clear_wanted  = 1'b0;
    clear_from         = 0.0;
    clear_until        = 0.0;
    frames_count       = 0;
    clear_wanted       = 1'b0;
    kept_live          = 1'b0;
    commit_undecided   = 1'b0;

    // The ring domain drops a commit while PENDING is set. Once the core has
    // acknowledged, whether the ring still sees PENDING is not known.
    core_drop_recent = 1'b0;
    case (pending_at(t))
      PENDING_SET: begin
        commit_active    = 1'b0;
        core_drop_recent = 1'b1;
        ring_dropped     = 1'b1;
        publish(REG_STATUS, status_value(), t, t + ring_time(3));
        pending_clearing(t, ring_time(3));
      end
      PENDING_CLEARING:
        ring_dropped_known = 1'b0;
      default: ;
    endcase
  endfunction

  // The core domain leaves reset two edges after the release, and the status
  // copy is renewed after that.
  function automatic void core_release_model(input realtime t, input int e);
    realtime late;
    core_down         = 1'b0;
    core_release_time = t;
    accept_from       = e + 2;
    status_care       = '1;
    late              = t + clk_time(2) + copy_window();
    publish_status(t, late);
    publish_active(t, late);
  endfunction

  function automatic void ring_reset_model(input realtime t);
    real cycles;
    ring_down        = 1'b1;
    ring_accept_from = NEVER;
    if (apply_time > t - clk_time(1))
      bench_fault("ring reset asserted at the apply edge of a commit");

    // Cycles count from the edge at which the COMMIT write takes effect. A
    // ring reset before the third cycle loses the commit with its CLEAR or
    // rejection and no status bit. After the fifth, the check has acted and
    // a commit still waiting is dropped in the core. In between, either can
    // happen, and the next STATUS read decides.
    cycles = (t - commit_written) / period_ns;
    if (commit_active)
      ring_drop_time = t;
    if (kept_live && !commit_undecided && cycles < 3.0) begin
      take_kept();
    end else if (kept_live && !commit_undecided && cycles <= 5.0) begin
      commit_undecided = 1'b1;
      if (commit_active)
        sticky[ST_DROPPED] = 1'b1;
    end else begin
      if (!commit_undecided)
        kept_live = 1'b0;
      if (commit_active)
        sticky[ST_DROPPED] = 1'b1;
    end
    commit_active = 1'b0;
    if (core_reset_seen(t) != 0 && core_drop_recent)
      core_dropped_known = 1'b0;

    // shadow set
    shadow_ctrl  = CTRL_ENABLE[2:0];
    shadow_depth = CONFIG_DEFAULT.depth;
    shadow_lines = CONFIG_DEFAULT.lines;
    shadow_recip = CONFIG_DEFAULT.recip;
    shadow_gain  = CONFIG_DEFAULT.gain;
    publish_shadow(t, t);
    pending_state = PENDING_NONE;
    publish(REG_COMMIT, 16'h0000, t, t);
    ring_dropped       = 1'b0;
    ring_dropped_known = 1'b1;

    // status copy returns to its reset values
    reg_history[REG_STATUS].push(16'h0000, t, t);
    reg_history[REG_DROPPED].push(16'h0000, t, t);
    reg_history[REG_GAPS].push(16'h0000, t, t);
    reg_history[REG_FIFO].push(16'h0000, t, t);
    reg_history[REG_FRAMES].push(16'h0000, t, t);
    reg_history[REG_ACT_DEPTH].push({6'd0, CONFIG_DEFAULT.depth}, t, t);
    reg_history[REG_ACT_LINES].push({6'd0, CONFIG_DEFAULT.lines}, t, t);
    reg_history[REG_ACT_RECIP].push(CONFIG_DEFAULT.recip, t, t);
    reg_history[REG_ACT_GAIN].push({11'd0, CONFIG_DEFAULT.enable, CONFIG_DEFAULT.gain}, t, t);

    // frames in flight are lost
    foreach (expect_q[i]) begin
      expect_q[i].lost = 1'b1;
      expect_q[i].done = 1'b1;
    end
    expect_q.delete();
    foreach (tx_transfer_q[i])
      if (tx_transfer_q[i] != null) begin
        tx_transfer_q[i].lost = 1'b1;
        tx_transfer_q[i].done = 1'b1;
      end
    tx_frame_q.delete();
    tx_data_q.delete();
    tx_transfer_q.delete();
    tx_index_q.delete();
  endfunction

  // The ring domain leaves reset two edges after the release, and its first
  // status copy arrives within 16 ring_clk cycles after that.
  function automatic void ring_release_model(input realtime t, input int r);
    realtime late;
    ring_down        = 1'b0;
    ring_accept_from = r + 2;
    late             = t + ring_time(2) + copy_window();
    publish_status(t, late);
    publish_active(t, late);
  endfunction

  // ==========================================================================
  // Core clock step
  // ==========================================================================

  // All core pins change at the falling edge of clk, and the outputs are
  // compared there, half a cycle clear of the rising edge.
  task automatic core_step();
    int          e;
    realtime     t;
    real         pulse;
    word_t       w;
    bit          ready;
    bit          reset_now;
    logic        sink_valid;
    logic        sink_user;
    logic        sink_last;
    logic [63:0] sink_data;

    e = cycle + 1;
    t = $realtime + period_ns / 2.0;
    check_axis();
    sink_valid = axis_tvalid;
    sink_user  = axis_tuser;
    sink_last  = axis_tlast;
    sink_data  = axis_tdata;

    // reset requests
    reset_now = req_core_assert || req_core_pulse > 0.0;
    if (req_core_assert) begin
      req_core_assert = 1'b0;
      rst_n           = 1'b0;
      core_reset_model($realtime);
    end
    if (req_core_release) begin
      req_core_release = 1'b0;
      rst_n            = 1'b1;
      core_release_model($realtime, e);
    end

    // A pulse shorter than the low phase of clk ends before edge e, so the
    // core domain leaves reset after edge e + 1.
    if (req_core_pulse > 0.0) begin
      pulse          = req_core_pulse;
      req_core_pulse = 0.0;
      rst_n          = 1'b0;
      core_reset_model($realtime);
      core_release_model($realtime + pulse, e);
      fork
        begin
          #(pulse);
          rst_n = 1'b1;
        end
      join_none
    end

    // pins for edge e
    w = idle_word();
    if (stim_q.size() > 0) begin
      w = stim_q.pop_front();
      stim_taken++;
    end
    for (int k = 0; k < 4; k++) begin
      iq_data[k]  = w.lane[k].data;
      iq_valid[k] = w.lane[k].valid;
      iq_sof[k]   = w.lane[k].sof;
      iq_sol[k]   = w.lane[k].sol;
    end
    if (w.lane[0].valid && w.lane[0].sof)
      sof_count++;

    // axis_tready back high next to the clearing edge
    if (release_armed && e == release_edge) begin
      ready_low_to  = e;
      release_armed = 1'b0;
    end
    ready                 = ready_for(e);
    axis_tready           = ready;
    ready_log[e % 4096]   = ready;

    // A core reset loses the beat on the pins and the packet it belongs to.
    if (axis_checking) begin
      if (reset_now)
        sink_open = 1'b0;
      else if (sink_valid === 1'b1 && ready)
        packet_beat(e, sink_user, sink_last, sink_data);
    end
    if (!reset_now && !core_down)
      frames_step(e, t, sink_valid === 1'b1 && ready && sink_last === 1'b1);

    // model of edge e
    if (!core_down && e >= accept_from) begin
      seq_step(e, t, w);
      merge_step(e, t, ready);
    end

    next_pin_time = t + period_ns;
    top_up(64);
    -> core_tick;
  endtask

  // ==========================================================================
  // Ring model and clock step
  // ==========================================================================

  function automatic bit register_mapped(input logic [4:0] addr);
    return addr <= REG_COMMIT || (addr >= REG_STATUS && addr <= REG_FRAMES);
  endfunction

  function automatic void ring_exec(input ring_transfer x, input int k, input realtime t);
    logic [27:0] f;
    logic [4:0]  addr;
    logic [15:0] data;
    bit          write;
    bit          refused;
    realtime     effect;

    f            = x.word;
    addr         = f[20:16];
    data         = f[15:0];
    write        = f[23];
    effect       = t + RING_PERIOD;
    x.taken      = 1'b1;
    x.reply_edge = k + 1;
    x.read_time  = t;
    x.care       = '1;
    x.expected   = f;

    // passed on
    if (f[22])
      return;
    if (f[27:24] != 4'd0) begin
      x.expected[27:24] = f[27:24] - 4'd1;
      return;
    end

    // executed here
    x.expected[22] = 1'b1;
    x.expected[21] = 1'b0;
    if (!register_mapped(addr)) begin
      x.expected[21] = 1'b1;
      if (!write)
        x.expected[15:0] = 16'h0000;
      return;
    end
    if (!write) begin
      x.care[15:0] = '0;
      x.history    = reg_history[addr];
      x.data_mask  = read_mask(addr);
      return;
    end

    refused = 1'b0;
    if (addr >= REG_STATUS) begin
      refused = 1'b1;
    end else begin
      case (pending_at(t))
        PENDING_SET:      refused = 1'b1;
        PENDING_CLEARING: bench_fault("ring write while PENDING is about to clear");
        default: ;
      endcase
      if (!refused && addr == REG_COMMIT)
        case (core_reset_seen(t))
          1: refused = 1'b1;
          2: bench_fault("COMMIT written while the ring domain may still see a core reset");
          default: ;
        endcase
    end
    x.expected[21] = refused;
    if (refused)
      return;

    case (addr)
      REG_CTRL:  shadow_ctrl  = data[2:0];
      REG_DEPTH: shadow_depth = data[9:0];
      REG_LINES: shadow_lines = data[9:0];
      REG_RECIP: shadow_recip = data;
      REG_GAIN:  shadow_gain  = data[3:0];
      default:   ;
    endcase
    if (addr == REG_COMMIT)
      start_commit(effect);
    else
      publish_shadow(effect, effect);
  endfunction

  function automatic void check_reply(input ring_transfer x);
    logic [4:0] addr;
    addr = x.word[20:16];
    if ($isunknown(x.reply)) begin
      fail($sformatf("ring reply 0x%07h has unknown bits (frame 0x%07h)", x.reply, x.word));
      return;
    end
    if (((x.reply ^ x.expected) & x.care) != '0)
      fail($sformatf("ring reply 0x%07h, expected 0x%07h under mask 0x%07h (frame 0x%07h)", x.reply, x.expected,
                     x.care, x.word));
    if (addr == REG_FIFO && !x.word[23] && x.reply[22] && !x.reply[21]) begin
      if (x.reply[13:8] < x.reply[5:0])
        fail($sformatf("FIFO read 0x%04h: high-water mark %0d below occupancy %0d", x.reply[15:0], x.reply[13:8],
                       x.reply[5:0]));
      if (x.reply[5:0] >= 6'd2 && x.reply[5:0] < 6'd32 && x.reply[13:8] < 6'd32)
        climb_reads++;
    end
    if (x.history != null && x.reply[22] && !x.reply[21]) begin
      if (commit_undecided && addr == REG_STATUS)
        settle_commit(x.reply[15:0], x.data_mask, x.read_time);
      if (!x.history.accepts(x.reply[15:0], x.data_mask, x.read_time, clk_time(4)))
        fail($sformatf("register 0x%02h read 0x%04h, expected %s under mask 0x%04h", addr, x.reply[15:0],
                       x.history.describe(x.read_time, clk_time(4)), x.data_mask));
      if (addr == REG_COMMIT && x.reply[0] == 1'b0 && pending_state == PENDING_CLEARING && x.read_time >= pending_clear_time)
        pending_seen_clear = 1'b1;
    end
  endfunction

  function automatic void ring_monitor(input int m);
    ring_transfer x;
    int      index;
    if (!ring_checking)
      return;
    if (expect_q.size() > 0 && m >= expect_q[0].reply_edge) begin
      x     = expect_q[0];
      index = m - x.reply_edge;
      if (ring_out_frame !== 1'b1) begin
        fail($sformatf("no reply bit %0d for ring frame 0x%07h", index, x.word));
        void'(expect_q.pop_front());
        x.lost = 1'b1;
        x.done = 1'b1;
        return;
      end
      x.reply[27 - index] = ring_out_data;
      if (index == 27) begin
        void'(expect_q.pop_front());
        check_reply(x);
        x.done = 1'b1;
      end
      return;
    end
    if (ring_out_frame !== 1'b0 || ring_out_data !== 1'b0)
      fail($sformatf("ring_out frame %b data %b outside any reply", ring_out_frame, ring_out_data));
  endfunction

  task automatic ring_step();
    int      r;
    int      index;
    realtime t;
    ring_transfer x;
    bit      frame_bit;
    bit      data_bit;

    r = ring_cycle + 1;
    t = $realtime + RING_PERIOD / 2.0;
    ring_monitor(ring_cycle);

    // reset requests
    if (req_ring_assert) begin
      req_ring_assert = 1'b0;
      ring_rst_n      = 1'b0;
      ring_reset_model($realtime);
    end
    if (req_ring_release) begin
      req_ring_release = 1'b0;
      ring_rst_n       = 1'b1;
      ring_release_model($realtime, r);
    end

    // pins for edge r
    frame_bit = 1'b0;
    data_bit  = 1'b0;
    if (tx_frame_q.size() > 0) begin
      frame_bit = tx_frame_q.pop_front();
      data_bit  = tx_data_q.pop_front();
      x         = tx_transfer_q.pop_front();
      index     = tx_index_q.pop_front();
      if (x != null) begin
        if (index == 0)
          x.first_edge = tx_last_frame ? NEVER : r;
        if (index == 27 && !ring_down && x.first_edge >= ring_accept_from && x.first_edge != NEVER) begin
          ring_exec(x, r, t);
          expect_q.push_back(x);
        end
        if (index == x.bits - 1 && !x.taken)
          x.done = 1'b1;
      end
    end
    ring_in_frame = frame_bit;
    ring_in_data  = data_bit;
    tx_last_frame = frame_bit;
    -> ring_tick;
  endtask

  // ==========================================================================
  // Clock processes
  // ==========================================================================

  always @(posedge clk)
    if (bench_ready)
      cycle = cycle + 1;

  always @(posedge ring_clk)
    if (bench_ready)
      ring_cycle = ring_cycle + 1;

  always @(negedge clk)
    if (bench_ready)
      core_step();

  always @(negedge ring_clk)
    if (bench_ready)
      ring_step();

  // asynchronous assertion
  always @(negedge rst_n)
    if (bench_ready) begin
      #0.5;
      if (axis_tvalid !== 1'b0)
        fail("axis_tvalid did not fall with rst_n");
    end

  always @(negedge ring_rst_n)
    if (bench_ready) begin
      #0.5;
      if (ring_out_frame !== 1'b0 || ring_out_data !== 1'b0)
        fail("ring_out did not fall with ring_rst_n");
    end

  // ==========================================================================
  // Player
  // ==========================================================================

  step_t        plan [$];
  ring_transfer sent [$];
  step_t        sent_step [$];
  ring_transfer last_sent;

  function automatic ring_transfer ring_transmit(input logic [27:0] word, input int bits = 28);
    ring_transfer x;
    x = new(word, bits);
    for (int i = 0; i < bits; i++) begin
      tx_frame_q.push_back(1'b1);
      tx_data_q.push_back(i < 28 ? word[27 - i] : random32() % 2 == 1);
      tx_transfer_q.push_back(x);
      tx_index_q.push_back(i);
    end
    tx_frame_q.push_back(1'b0);
    tx_data_q.push_back(1'b0);
    tx_transfer_q.push_back(null);
    tx_index_q.push_back(-1);
    return x;
  endfunction

  task automatic ring_wait(input ring_transfer x);
    int guard;
    guard = 0;
    while (!x.done) begin
      @(ring_tick);
      guard++;
      if (guard > 400) begin
        fail($sformatf("ring frame 0x%07h got no reply", x.word));
        x.done = 1'b1;
        x.lost = 1'b1;
      end
    end
  endtask

  task automatic ring_access(input logic [27:0] word, output ring_transfer x);
    x = ring_transmit(word);
    ring_wait(x);
    if (x.lost || !x.taken)
      fail($sformatf("access to register 0x%02h was lost", word[20:16]));
  endtask

  task automatic register_access(input step_t s);
    ring_transfer x;
    logic [15:0]  expected;
    logic [15:0]  mask;
    bit           write;

    expected = s.value;
    mask     = s.mask;
    write    = s.mode == ACCESS_WRITE;
    if (s.mode == ACCESS_STATUS) begin
      repeat (20) @(ring_tick);
      mask = read_mask(REG_STATUS);
    end
    if (s.mode == ACCESS_MODEL) begin
      expected = reg_history[s.addr].current();
      mask     = read_mask(s.addr);
    end

    ring_access(ring_word(4'd0, write, 1'b0, s.addr, write ? s.value : 16'h0000), x);
    if (x.lost || !x.taken)
      return;
    if (write && x.reply[21] !== s.refused)
      fail($sformatf("write of 0x%04h to register 0x%02h: ERROR %b, expected %b", s.value, s.addr, x.reply[21],
                     s.refused));
    if (s.mode >= ACCESS_EXPECT && ((x.reply[15:0] ^ expected) & mask) !== 16'h0000)
      fail($sformatf("register 0x%02h is 0x%04h, the run expects 0x%04h under mask 0x%04h", s.addr, x.reply[15:0],
                     expected, mask));
  endtask

  // The writes go to the front of the plan, so that each is played as a
  // register step of its own.
  function automatic void expand_config(input step_t s);
    logic [2:0] ctrl;
    ctrl = {s.flags[2:1], s.setting.enable};
    if (shadow_ctrl != ctrl)
      plan.push_front(register_write(REG_CTRL, {13'd0, ctrl}));
    if (shadow_gain != s.setting.gain)
      plan.push_front(register_write(REG_GAIN, {12'd0, s.setting.gain}));
    if (shadow_recip != s.setting.recip)
      plan.push_front(register_write(REG_RECIP, s.setting.recip));
    if (shadow_lines != s.setting.lines)
      plan.push_front(register_write(REG_LINES, {6'd0, s.setting.lines}));
    if (shadow_depth != s.setting.depth)
      plan.push_front(register_write(REG_DEPTH, {6'd0, s.setting.depth}));
  endfunction

  function automatic step_t register_write(input logic [4:0] addr, input logic [15:0] data);
    step_t s;
    s       = blank_step(STEP_REGISTER);
    s.mode  = ACCESS_WRITE;
    s.addr  = addr;
    s.value = data;
    return s;
  endfunction

  // Frame starts of the queued stream, in clk cycles from a given time to the
  // edge at which the sequencer register takes them.
  function automatic void start_offsets(input realtime from, output real offsets [$]);
    top_up(360);
    offsets.delete();
    for (int i = 0; i < stim_q.size(); i++)
      if (stim_q[i].lane[0].valid && stim_q[i].lane[0].sof)
        offsets.push_back((next_pin_time + clk_time(i + 1) - from) / period_ns);
  endfunction

  // Writes COMMIT at a ring edge chosen from the queued stream, so that no
  // frame start falls between 8 and 12 cycles after the write takes effect,
  // where the outcome depends on the copy. With low at 0 or above, a frame
  // start must also fall between low and high cycles after it.
  task automatic commit_write(input real low, input real high, input int mode);
    ring_transfer x;
    ring_transfer probe;
    realtime      effect;
    real          offsets [$];
    real          target;
    bit           clear;
    bit           hit;
    int           guard;

    guard = 0;
    forever begin
      @(ring_tick);
      guard++;
      if (guard > 200) begin
        bench_fault("no ring edge gives the frame start wanted for the commit");
        break;
      end
      if (tx_frame_q.size() != 0)
        continue;
      effect = $realtime + RING_PERIOD * 29.5;
      start_offsets(effect, offsets);
      clear = 1'b1;
      hit   = low < 0.0;
      foreach (offsets[i]) begin
        if (offsets[i] > real'(APPLY_DELAY) && offsets[i] < real'(COPY_BOUND + APPLY_DELAY))
          clear = 1'b0;
        if (offsets[i] >= low && offsets[i] < high)
          hit = 1'b1;
      end

      // the marked frame must be the first to start after the copy
      if (mode == COMMIT_AT_MARK) begin
        if (marked_word < stim_taken) begin
          bench_fault("the marked frame has gone by before the commit");
          break;
        end
        target = (next_pin_time + clk_time(marked_word - stim_taken + 1) - effect) / period_ns;
        hit    = target >= real'(COPY_BOUND + APPLY_DELAY) && target < real'(COPY_BOUND + APPLY_DELAY + 256);
        foreach (offsets[i])
          if (offsets[i] >= real'(COPY_BOUND + APPLY_DELAY) && offsets[i] < target)
            hit = 1'b0;
      end
      if (clear && hit)
        break;
    end

    if (mode == COMMIT_PROBE) begin
      x     = ring_transmit(ring_word(4'd0, 1'b1, 1'b0, REG_COMMIT, 16'h0001));
      probe = ring_transmit(ring_word(4'd0, 1'b0, 1'b0, REG_COMMIT, 16'h0000));
      ring_wait(x);
      ring_wait(probe);
      if (x.lost || !x.taken || probe.lost || !probe.taken)
        fail("COMMIT write or the read behind it was lost");
      else if (probe.read_time >= apply_time && apply_time >= commit_written)
        bench_fault("the read of PENDING came after the apply");
      else if (probe.reply[0] !== 1'b1)
        fail("PENDING read 0 while the commit waited for its frame start");
    end else begin
      ring_access(ring_word(4'd0, 1'b1, 1'b0, REG_COMMIT, 16'h0001), x);
    end
    if (x.taken && !x.lost && x.reply[21] !== 1'b0)
      fail("COMMIT write was refused");
    if (x.taken && commit_written != effect)
      bench_fault($sformatf("COMMIT took effect at %0t, not at %0t", commit_written, effect));
  endtask

  // The node takes a frame sent now 28.5 ring_clk cycles later.
  task automatic pending_read(input int cycles);
    ring_transfer x;
    real          offsets [$];
    realtime      apply_at;
    int           guard;

    guard = 0;
    forever begin
      @(ring_tick);
      guard++;
      if (!commit_active || guard > 400) begin
        bench_fault("no frame start left to time the read of PENDING from");
        return;
      end
      if (tx_frame_q.size() != 0)
        continue;
      start_offsets($realtime, offsets);
      apply_at = -1.0;
      foreach (offsets[i])
        if (apply_at < 0.0 && $realtime + clk_time(offsets[i]) >= commit_time + clk_time(COPY_BOUND + APPLY_DELAY))
          apply_at = $realtime + clk_time(offsets[i]);
      if (apply_at >= 0.0 && $realtime + ring_time(28.5) >= apply_at + ring_time(cycles))
        break;
    end

    ring_access(ring_word(4'd0, 1'b0, 1'b0, REG_COMMIT, 16'h0000), x);
    if (x.lost || !x.taken)
      return;
    if (x.read_time < apply_time + ring_time(cycles) || x.read_time >= apply_time + ring_time(cycles + 1))
      bench_fault($sformatf("the read of PENDING came %0.2f ring_clk cycles after the apply edge, not %0d",
                            (x.read_time - apply_time) / RING_PERIOD, cycles));
    else if (x.reply[0] !== 1'b0)
      fail($sformatf("PENDING still set %0d ring_clk cycles after the apply edge", cycles), 1'b1);
  endtask

  task automatic commit_poll();
    ring_transfer x;
    int           polls;
    polls = 0;
    do begin
      ring_access(ring_word(4'd0, 1'b0, 1'b0, REG_COMMIT, 16'h0000), x);
      polls++;
    end while (x.reply[0] && polls < 8);
    if (x.reply[0])
      fail("PENDING did not clear");
    pending_state = PENDING_NONE;
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (stream_left != 0 || stim_q.size() > 0 || arrivals.num() > 0 || fifo_q.size() > 0 || out_full) begin
      @(core_tick);
      guard++;
      if (guard > 40000) begin
        fail("output did not drain");
        break;
      end
    end
    repeat (4) @(core_tick);
  endtask

  // A pulse of a few ns inside the low phase of clk, clear of the ring_clk
  // rising edges.
  task automatic glitch_core(input real width);
    realtime start;
    do begin
      @(core_tick);
      start = $realtime + period_ns;
    end while (ring_edge_between(start - 1.0, start + width + 1.0));
    req_core_pulse = width;
    @(core_tick);
  endtask

  // The release falls between clk edges j - 1 and j, and the next word taken
  // from the queue goes to the edge after the one just driven.
  task automatic pulse_core_frame(input real width, input int offset, input frame_options_t options);
    realtime fall;
    int      first_edge;
    int      driven;

    if (stim_q.size() != 0 || stream_left != 0)
      bench_fault("stimulus queued ahead of a timed core reset");
    @(posedge ring_clk);
    #0.6;
    fall  = $realtime;
    rst_n = 1'b0;
    core_reset_model(fall);
    #(width);
    rst_n      = 1'b1;
    first_edge = cycle + 1;
    core_release_model($realtime, first_edge);

    @(core_tick);
    driven = cycle + 1;
    repeat (first_edge + offset - driven - 1) stim_q.push_back(idle_word());
    push_frame(options);
    scenario_errors = errors;
    $display("core_reset_commit: rst_n low %0.1f ns from %0.1f ns, frame start at edge j + %0d (j = %0d)", width,
             fall, offset, first_edge);
  endtask

  // The COMMIT frame sent now takes effect 29.5 ring_clk cycles later, at a
  // ring_clk edge. Its reply is lost in the reset.
  task automatic reset_copy_point(input real delay, input int phase);
    ring_transfer x;
    ring_transfer status_read;
    ring_transfer dropped_read;
    realtime      effect;
    real          lead;
    real          cycles;
    logic [15:0]  status;
    logic [15:0]  dropped;
    bit           lost;
    bit           cleared;
    bit           allowed;
    string        outcome;
    string        wanted;
    int           guard;

    guard = 0;
    do begin
      @(ring_tick);
      guard++;
      effect = $realtime + RING_PERIOD * 29.5;
    end while ((tx_frame_q.size() != 0 || int'($floor(effect / RING_PERIOD)) % 3 != phase) && guard < 100);
    lead = ($floor(effect / period_ns - 0.5) + 1.5) * period_ns - effect;

    x = ring_transmit(ring_word(4'd0, 1'b1, 1'b0, REG_COMMIT, 16'h0001));
    guard = 0;
    while (!x.taken && !x.done && guard < 100) begin
      @(ring_tick);
      guard++;
    end
    if (!x.taken || commit_written != effect) begin
      bench_fault($sformatf("the COMMIT write did not take effect at %0.1f ns", effect));
      return;
    end

    #(effect + delay - $realtime);
    ring_rst_n = 1'b0;
    ring_reset_model($realtime);
    #(60.0);
    ring_rst_n = 1'b1;
    ring_release_model($realtime, ring_cycle + 1);
    repeat (2) @(ring_tick);

    ring_access(ring_word(4'd0, 1'b0, 1'b0, REG_STATUS, 16'h0000), status_read);
    ring_access(ring_word(4'd0, 1'b0, 1'b0, REG_DROPPED, 16'h0000), dropped_read);
    if (status_read.lost || dropped_read.lost)
      return;
    status  = status_read.reply[15:0];
    dropped = dropped_read.reply[15:0];

    // outcome against the delay
    cycles  = delay / period_ns;
    lost    = status == 16'h0008 && dropped == 16'd3;
    cleared = status == 16'h0002 && dropped == 16'd0;
    if (cycles < 3.0) begin
      allowed = lost;
      wanted  = "0x0008 and 3";
    end else if (cycles <= 5.0) begin
      allowed = lost || cleared;
      wanted  = "0x0008 and 3, or 0x0002 and 0";
    end else begin
      allowed = cleared;
      wanted  = "0x0002 and 0";
    end
    if (lost)
      outcome = "commit lost";
    else if (cleared)
      outcome = "CLEAR acted, commit dropped";
    else
      outcome = "neither outcome";
    $display("ring_reset_copy: ring_rst_n %5.2f ns (%4.2f cycles) after the COMMIT write, e1 %4.2f ns after it: %s",
             delay, cycles, lead, $sformatf("STATUS 0x%04h DROPPED %0d, %s", status, dropped, outcome));
    if (!allowed)
      fail($sformatf("ring reset %0.2f clk cycles after the COMMIT write: STATUS 0x%04h DROPPED %0d, expected %s",
                     cycles, status, dropped, wanted));
  endtask

  task automatic start_bench();
    repeat (4) @(ring_tick);
    req_ring_release = 1'b1;
    @(ring_tick);
    ring_checking = 1'b1;
    repeat (2) @(ring_tick);
    req_core_release = 1'b1;
    @(core_tick);
    axis_checking = 1'b1;
    repeat (8) @(core_tick);
  endtask

  task automatic play();
    step_t        s;
    step_t        sent_check;
    ring_transfer x;
    int           target;
    int           guard;
    real          figure;

    while (plan.size() > 0) begin
      s = plan.pop_front();
      case (s.kind)
        STEP_BRING_UP:
          start_bench();
        // The other inputs are driven again at every clock step.
        STEP_FRESH_START: begin
          scan_en   = 1'b0;
          scan_mode = 1'b0;
          scan_in   = '0;
          init_reference();
        end
        STEP_END_TEST:
          end_test();
        STEP_SCENARIO_END:
          $display("%s: %0d mismatches in this scenario", tests[test_index], errors - scenario_errors);

        // stimulus
        STEP_STREAM: begin
          // A marked stream follows at least 400 queued words of the one
          // before, so that the commit can still be placed ahead of the mark.
          if (s.frame.mark != 0)
            top_up(400);
          stream_options = s.frame;
          stream_left    = s.count;
          stream_serial  = 0;
          if (s.frame.mark != 0)
            top_up(stim_q.size() + 1);
        end
        STEP_PUSH_FRAME:
          push_frame(s.frame);
        STEP_PUSH_IDLE:
          repeat (s.count) stim_q.push_back(idle_word());
        STEP_PUSH_LOOSE:
          repeat (s.count) stim_q.push_back(loose_word());
        STEP_STOP_STREAM:
          stream_left = 0;
        STEP_DROP_STIMULUS: begin
          stream_left = 0;
          stim_taken += stim_q.size();
          stim_q.delete();
        end

        // waits
        STEP_WAIT_CYCLES:
          repeat (s.count) @(core_tick);
        STEP_WAIT_RING:
          repeat (s.count) @(ring_tick);
        STEP_WAIT_FRAMES: begin
          target = sof_count + s.count;
          while (sof_count < target)
            @(core_tick);
          frame_seen_edge = cycle + 1;
        end
        STEP_WAIT_STREAM:
          while (stream_left != 0)
            @(core_tick);
        STEP_WAIT_DELIVERED:
          while (stim_q.size() > 0 || arrivals.num() > 0)
            @(core_tick);
        STEP_WAIT_QUIET:
          drain();

        // sink
        STEP_SINK: begin
          ready_mode        = s.mode;
          ready_period      = s.period;
          ready_percent     = s.percent;
          ready_stalls_left = s.count;
        end
        STEP_SINK_HOLD: begin
          ready_low_from = cycle + s.count;
          ready_low_to   = (s.length > 0) ? ready_low_from + s.length : NEVER;
        end
        STEP_SINK_FREE:
          ready_low_to = cycle + 1;
        STEP_SINK_AT_CLEAR: begin
          if (!out_full || !out_beat.last || fifo_q.size() != 0)
            bench_fault("no last beat waits alone in the output register");
          release_offset = s.count;
          release_edge   = NEVER;
          release_armed  = 1'b1;
        end
        STEP_WAIT_STALLS:
          while (ready_stalls_left != 0)
            @(core_tick);

        // registers and commits
        STEP_REGISTER:
          register_access(s);
        STEP_CONFIG:
          expand_config(s);
        STEP_COMMIT:
          commit_write(s.low, s.high, s.mode);
        STEP_WAIT_COPY:
          while ($realtime < commit_time + clk_time(COPY_BOUND + APPLY_DELAY + 2))
            @(core_tick);
        STEP_WAIT_APPLIED: begin
          guard = 0;
          while (commit_active && guard < 20000) begin
            @(core_tick);
            guard++;
          end
          if (commit_active)
            bench_fault("the commit found no frame start");
        end
        STEP_WAIT_DONE:
          commit_poll();
        STEP_PENDING_READ:
          pending_read(s.count);

        // ring frames
        STEP_RING_SEND: begin
          last_sent = ring_transmit(s.word, s.count);
          sent.push_back(last_sent);
          sent_step.push_back(s);
        end
        STEP_RING_IDLE:
          repeat (s.count) begin
            tx_frame_q.push_back(1'b0);
            tx_data_q.push_back(1'b0);
            tx_transfer_q.push_back(null);
            tx_index_q.push_back(-1);
          end
        STEP_RING_WAIT:
          while (sent.size() > 0) begin
            x          = sent.pop_front();
            sent_check = sent_step.pop_front();
            ring_wait(x);
            if (sent_check.mode == REPLY_CHECK &&
                (x.lost || !x.taken || ((x.reply ^ sent_check.reply) & sent_check.reply_mask) !== 28'h0))
              fail($sformatf("ring frame 0x%07h came back as 0x%07h, expected 0x%07h under mask 0x%07h", x.word,
                             x.reply, sent_check.reply, sent_check.reply_mask));
          end
        STEP_WAIT_TAKEN: begin
          guard = 0;
          while (!last_sent.taken && guard < 100) begin
            @(ring_tick);
            guard++;
          end
          if (!last_sent.taken)
            fail($sformatf("ring frame 0x%07h was not taken", last_sent.word));
        end
        STEP_WAIT_REPLY: begin
          guard = 0;
          while (ring_out_frame !== 1'b1 && guard < 100) begin
            @(ring_tick);
            guard++;
          end
        end
        STEP_EXPECT_LOST:
          if (!last_sent.lost)
            fail("reply survived the ring reset");

        // resets
        STEP_CORE_ASSERT: begin
          req_core_assert = 1'b1;
          @(core_tick);
        end
        STEP_CORE_RELEASE: begin
          req_core_release = 1'b1;
          @(core_tick);
        end
        STEP_CORE_GLITCH:
          glitch_core(s.low);
        STEP_CORE_PULSE_FRAME:
          pulse_core_frame(s.low, s.count, s.frame);
        STEP_RING_ASSERT: begin
          req_ring_assert = 1'b1;
          @(ring_tick);
        end
        STEP_RING_RELEASE: begin
          req_ring_release = 1'b1;
          repeat (s.count) @(ring_tick);
        end
        STEP_RESET_COPY:
          reset_copy_point(s.low, s.count);
        STEP_SCAN_MODE: begin
          scan_mode = s.count[0];
          @(core_tick);
        end

        // bench state
        STEP_CHECK_HIGH_WATER:
          if (fifo_high < s.count || drops != 0)
            bench_fault($sformatf("the sink built a backlog of %0d with %0d drops", fifo_high, drops));
        STEP_CHECK_BACKLOG:
          if (fifo_q.size() != s.count)
            bench_fault($sformatf("the sink held %0d beats in the FIFO, not %0d", fifo_q.size(), s.count));
        STEP_CHECK_DROPS: begin
          if (drops - drops_checked != s.count)
            fail($sformatf("%0d beats dropped, %0d expected", drops - drops_checked, s.count), 1'b1);
          else if (s.length >= 0 && dropped_pixel != s.length)
            fail($sformatf("the beat of pixel %0d was dropped, pixel %0d expected", dropped_pixel, s.length),
                 1'b1);
          drops_checked = drops;
        end
        STEP_CHECK_PACKETS: begin
          if (s.count >= 0 && packets_complete - complete_checked != s.count)
            fail($sformatf("%0d complete packets, %0d expected", packets_complete - complete_checked, s.count),
                 1'b1);
          if (packets_closed - closed_checked != s.length)
            fail($sformatf("%0d packets ended by a closing beat, %0d expected", packets_closed - closed_checked,
                           s.length), 1'b1);
          else if (s.length > 0 && s.mode >= 0 && closed_beats != s.mode)
            fail($sformatf("closing beat after %0d beats of its packet, %0d expected", closed_beats, s.mode),
                 1'b1);
          complete_checked = packets_complete;
          closed_checked   = packets_closed;
        end
        STEP_CHECK_RELEASED:
          if (release_armed) begin
            bench_fault("axis_tready found no clearing edge");
            release_armed = 1'b0;
          end
        STEP_CHECK_CLOSING: begin
          target = (s.mode != 0) ? cut_edge : frame_seen_edge;
          if (target < 0)
            bench_fault("no frame start to time the closing beat from");
          else if (sink_close_edge < target)
            fail($sformatf("no closing beat after the frame start at clk %0d, expected at %0d", target,
                           target + s.count), 1'b1);
          else if (sink_close_edge != target + s.count)
            fail($sformatf("closing beat left at clk %0d, %0d edges after the frame start, expected %0d",
                           sink_close_edge, sink_close_edge - target, s.count), 1'b1);
          sink_close_edge = -1;
        end
        STEP_CHECK_FIFO_READS: begin
          if (climb_reads < s.count)
            bench_fault($sformatf("%0d FIFO reads returned a climbing occupancy, %0d wanted", climb_reads, s.count));
          if (busy_clears < s.length)
            bench_fault($sformatf("%0d clearing edges met a draining FIFO, %0d wanted", busy_clears, s.length));
          $display("FIFO reads of a climbing occupancy: %0d, clearing edges in a drain: %0d", climb_reads,
                   busy_clears);
        end
        STEP_CHECK_SATURATED:
          if (!sticky[ST_SAT])
            bench_fault("the frames did not saturate the displacement");
        STEP_FIGURE: begin
          figure = 4.0 * transfers / real'(last_transfer - first_transfer + 1);
          $display("FIGURE pixels_per_cycle %0.3f", figure);
          if (transfers != s.count)
            fail($sformatf("%0d beats left, %0d expected", transfers, s.count));
        end
        default:
          bench_fault($sformatf("step %0d has no player", s.kind));
      endcase
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic init_bench();
    errors          = 0;
    scenario_errors = 0;
    first_error     = 0;
    last_error      = 0;
    cycle           = 0;
    ring_cycle      = 0;
    test_index      = 0;

    clk           = 1'b0;
    ring_clk      = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    axis_tready   = 1'b1;
    ring_in_data  = 1'b0;
    ring_in_frame = 1'b0;
    for (int k = 0; k < 4; k++) begin
      iq_data[k]  = '0;
      iq_valid[k] = 1'b0;
      iq_sof[k]   = 1'b0;
      iq_sol[k]   = 1'b0;
    end
    init_reference();
  endtask

  // The state of the bench at time 0, with both domains in reset, to which
  // a later test of the run returns. The mismatch count runs on, and so do
  // the edge counts, because the FRAMES reference finds an edge from the
  // time.
  function automatic void init_reference();
    test_start   = cycle;
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;

    for (int k = 0; k < 4; k++) begin
      lane_model[k]     = new();
      lane_phase[k]     = 6.2832 * real'(random_range(0, 999)) / 1000.0;
      lane_axial[k]     = 0.12 + 0.07 * k + 0.0001 * random_range(0, 300);
      lane_line[k]      = 0.35 * k;
      lane_slow[k]      = 0.04 + 0.06 * k + 0.0001 * random_range(0, 200);
      lane_poison[k]    = 1'b0;
      poison_bound[k]   = 0;
      channel_open[k]   = 1'b0;
      channel_count[k]  = 0;
      channel_in_gap[k] = 1'b0;
    end

    stim_q.delete();
    stream_left       = 0;
    stream_serial     = 0;
    stim_taken        = 0;
    marked_word       = -1;
    sweep_mode        = MODE_WAVE;
    frame_serial      = 0;
    sof_count         = 0;
    ready_mode        = READY_ALWAYS;
    ready_period      = 1;
    ready_percent     = 100;
    ready_stalls_left = 0;
    ready_low_from    = NEVER;
    ready_low_to      = NEVER;
    foreach (ready_log[i])
      ready_log[i] = 1'b0;

    req_core_assert   = 1'b0;
    req_core_release  = 1'b0;
    req_core_pulse    = 0.0;
    core_down         = 1'b1;
    accept_from       = NEVER;
    core_assert_time  = 0.0;
    core_release_time = -1.0e9;

    core_cfg        = CONFIG_DEFAULT;
    frame_cfg       = CONFIG_DEFAULT;
    frame_open      = 1'b0;
    frame_pixels    = 512;
    pixel_next      = 0;
    frame_hist      = 0;
    frame_id        = 0;
    next_start      = 1'b1;
    in_gap          = 1'b0;
    silent_session  = 1'b0;
    next_pin_time   = 0.0;
    beat_data.delete();
    beat_care.delete();
    beat_zero.delete();
    beat_sat.delete();
    beat_maybe.delete();

    commit_active  = 1'b0;
    commit_time    = -1.0e9;
    commit_written = -1.0e9;
    commit_cfg     = CONFIG_DEFAULT;
    commit_restart = 1'b0;
    commit_clear   = 1'b0;
    apply_time     = -1.0e9;
    ring_drop_time = -1.0e9;
    clear_from     = 0.0;
    clear_until    = 0.0;

    kept_live        = 1'b0;
    commit_undecided = 1'b0;
    written_clear    = 1'b0;
    kept_sticky      = '0;
    kept_care        = '1;
    kept_known       = 1'b1;
    kept_dropped     = 0;
    kept_gaps        = 0;
    kept_frames      = 0;
    kept_high        = 0;

    arrivals.delete();
    fifo_q.delete();
    out_full       = 1'b0;
    out_beat       = '0;
    out_beat.care  = 4'hF;
    packet_open    = 1'b0;
    merge_frame    = MERGE_IDLE;
    mark_held      = 1'b0;
    close_owed     = 1'b0;
    owed_beat      = '0;
    cut_edge       = -1;
    axis_checking  = 1'b0;
    transfers      = 0;
    first_transfer = 0;
    last_transfer  = -1;
    drops          = 0;
    drops_checked  = 0;
    dropped_pixel  = -1;

    frame_sizes.delete();
    sink_open        = 1'b0;
    sink_beats       = 0;
    packets_complete = 0;
    packets_closed   = 0;
    closed_beats     = -1;
    sink_close_edge  = -1;
    frame_seen_edge  = -1;
    complete_checked = 0;
    closed_checked   = 0;

    sticky             = '0;
    held_sticky        = '0;
    ring_dropped       = 1'b0;
    core_drop_recent   = 1'b0;
    core_dropped_known = 1'b1;
    ring_dropped_known = 1'b1;
    dropped_count      = 0;
    gap_count          = 0;
    fifo_high          = 0;
    high_clear_wanted  = 1'b0;
    busy_clears        = 0;
    climb_reads        = 0;
    status_care        = '1;

    frames_count    = 0;
    clear_wanted    = 1'b0;
    clear_edge      = 0;
    clear_edges     = 0;
    clear_counted   = 0;
    clear_before    = 0;
    clear_after     = 0;
    last_tlast_edge = -2;
    last_clear_edge = -2;
    release_armed   = 1'b0;
    release_offset  = 0;
    release_edge    = NEVER;

    shadow_ctrl          = CTRL_ENABLE[2:0];
    shadow_depth         = CONFIG_DEFAULT.depth;
    shadow_lines         = CONFIG_DEFAULT.lines;
    shadow_recip         = CONFIG_DEFAULT.recip;
    shadow_gain          = CONFIG_DEFAULT.gain;
    pending_state        = PENDING_NONE;
    pending_clear_time   = 0.0;
    pending_clear_spread = 0.0;
    pending_seen_clear   = 1'b0;
    req_ring_assert      = 1'b0;
    req_ring_release     = 1'b0;
    ring_down            = 1'b1;
    ring_accept_from     = NEVER;
    ring_checking        = 1'b0;
    tx_frame_q.delete();
    tx_data_q.delete();
    tx_transfer_q.delete();
    tx_index_q.delete();
    tx_last_frame        = 1'b0;
    expect_q.delete();
    sent.delete();
    sent_step.delete();
    last_sent            = null;

    // register values before any copy
    for (int a = 0; a < 17; a++)
      reg_history[a] = new();
    for (int a = 0; a < 17; a++)
      reg_history[a].push(16'h0000, 0.0, 0.0);
    reg_history[REG_ACT_DEPTH].push({6'd0, CONFIG_DEFAULT.depth}, 0.0, 0.0);
    reg_history[REG_ACT_LINES].push({6'd0, CONFIG_DEFAULT.lines}, 0.0, 0.0);
    reg_history[REG_ACT_RECIP].push(CONFIG_DEFAULT.recip, 0.0, 0.0);
    reg_history[REG_ACT_GAIN].push({11'd0, CONFIG_DEFAULT.enable, CONFIG_DEFAULT.gain}, 0.0, 0.0);
    publish_shadow(0.0, 0.0);
  endfunction

  function automatic void end_test();
    if (expect_q.size() != 0 || tx_frame_q.size() != 0)
      fail("ring frames still outstanding at the end");
    if (transfers == 0)
      fail("no beat was checked");
    $display("test %s seed %0d: %0d beats checked, %0d dropped, %0d frames, %0d clk cycles", tests[test_index], seed,
             transfers, drops, frame_id, cycle - test_start);
    $display("packets: %0d complete, %0d ended by a closing beat", packets_complete, packets_closed);
    $display("clears: %0d, tlast transfers at the edge before %0d, at the clearing edge %0d, at the edge after %0d",
             clear_edges, clear_before, clear_counted, clear_after);
    test_index++;
  endfunction

  initial begin
    run_plan runs;
    real     watchdog;
    int      start;
    bit      long_run;
    bit      silent_run;
    period_ns = 7.5;
    seed      = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    init_bench();
    bench_ready = 1'b1;

    // tests of the run, in order
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    long_run   = 1'b0;
    silent_run = 1'b0;
    foreach (tests[i]) begin
      if (tests[i] == "frames" || tests[i] == "ring_reset_copy")
        long_run = 1'b1;
      if (tests[i] == "silent")
        silent_run = 1'b1;
    end

    // The wrap of FRAMES alone takes 131,072 cycles, and the reset sweep of
    // ring_reset_copy about 1.4 ms.
    watchdog = long_run ? 3_000_000.0 : 1_000_000.0;

    // clocks and watchdog
    fork
      forever #(period_ns / 2.0) clk = !clk;
      begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
      end
      begin
        #(watchdog);
        fail($sformatf("watchdog: the run did not end within %0g ms", watchdog / 1.0e6));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    foreach (tests[i]) begin
      case (tests[i])
        "workload", "stalls", "region28", "commit", "resets", "sessions", "errors", "fullscale", "core_reset",
        "ring_reset", "silent", "packets", "frames", "fifo_mark", "disable_cut", "core_reset_commit",
        "ring_reset_copy", "enable_gap": ;
        default:
          fail({"unknown test ", tests[i]});
      endcase
    end
    if (silent_run && cordic(16'sd0, 16'sd0) !== 16'sh0000)
      fail("the model gives cordic(0, 0) a nonzero angle, section 4.5 gives 0");

    // plans of the run, each from a fresh start
    foreach (tests[i]) begin
      runs = new(seed);
      if (i > 0)
        runs.fresh_start();
      runs.build(tests[i]);
      foreach (runs.steps[k])
        plan.push_back(runs.steps[k]);
    end
    play();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches, clk %0d to %0d)", errors, first_error, last_error);
    $finish;
  end

endmodule
