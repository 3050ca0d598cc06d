// ----------------------------------------------------------------------------
// swt_top_tb_pkg.sv  Types, records and run plans of the top-level bench
// ----------------------------------------------------------------------------

package swt_top_tb_pkg;

  import swt_model_pkg::*;

  // ==========================================================================
  // Timing of the top
  // ==========================================================================

  localparam int ARRIVAL     = TOP_LATENCY - 1;
  localparam int COPY_BOUND  = 4;
  localparam int APPLY_DELAY = 8;
  localparam int NEVER       = 32'h7FFF_FFFF;

  localparam int READY_ALWAYS   = 0;
  localparam int READY_PERIODIC = 1;
  localparam int READY_RANDOM   = 2;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [4:0] REG_CTRL      = 5'h00;
  localparam logic [4:0] REG_DEPTH     = 5'h01;
  localparam logic [4:0] REG_LINES     = 5'h02;
  localparam logic [4:0] REG_RECIP     = 5'h03;
  localparam logic [4:0] REG_GAIN      = 5'h04;
  localparam logic [4:0] REG_COMMIT    = 5'h05;
  localparam logic [4:0] REG_STATUS    = 5'h08;
  localparam logic [4:0] REG_DROPPED   = 5'h09;
  localparam logic [4:0] REG_GAPS      = 5'h0A;
  localparam logic [4:0] REG_FIFO      = 5'h0B;
  localparam logic [4:0] REG_ACT_DEPTH = 5'h0C;
  localparam logic [4:0] REG_ACT_LINES = 5'h0D;
  localparam logic [4:0] REG_ACT_RECIP = 5'h0E;
  localparam logic [4:0] REG_ACT_GAIN  = 5'h0F;
  localparam logic [4:0] REG_FRAMES    = 5'h10;

  localparam logic [15:0] CTRL_ENABLE  = 16'h0001;
  localparam logic [15:0] CTRL_RESTART = 16'h0002;
  localparam logic [15:0] CTRL_CLEAR   = 16'h0004;

  // status bits
  localparam int ST_REJECTED = 0;
  localparam int ST_DROPPED  = 1;
  localparam int ST_SHORT    = 2;
  localparam int ST_LONG     = 3;
  localparam int ST_GAP      = 4;
  localparam int ST_MARKER   = 5;
  localparam int ST_LOCKSTEP = 6;
  localparam int ST_OVERFLOW = 7;
  localparam int ST_SAT      = 8;

  // ==========================================================================
  // Pins, configuration and beats
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        sol;
    logic [23:0] data;
  } pin_t;

  typedef struct packed {
    pin_t [3:0] lane;
  } word_t;

  typedef struct packed {
    logic        enable;
    logic [9:0]  depth;
    logic [9:0]  lines;
    logic [15:0] recip;
    logic [3:0]  gain;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{enable: 1'b1, depth: 10'd64, lines: 10'd8, recip: 16'h1000, gain: 4'd8};

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  care;
    logic [3:0]  zero;
    logic        user;
    logic        last;
    logic        sat;
    logic        sat_maybe;
    logic        mark;
    int          arrival;
    int          backlog;
    int          frame;
    int          pixel;
  } beat_t;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  localparam int MODE_WAVE    = 0;
  localparam int MODE_RANDOM  = 1;
  localparam int MODE_NEG     = 2;
  localparam int MODE_POS     = 3;
  localparam int MODE_CORNERS = 4;
  localparam int MODE_SPIN    = 5;
  localparam int MODE_ZERO    = 6;
  localparam int MODE_FAINT   = 7;
  localparam int MODE_SWEEP   = 8;
  localparam int MODE_EDGE    = 9;

  typedef struct packed {
    int depth;
    int lines;
    int count;
    int line_gap;
    int frame_gap;
    int gap_at;
    int gap_length;
    int marker_at;
    int skew_lane;
    int long_lane;
    int gap_lane;
    int marker_lane;
    int short_lane;
    int short_every;
    int missing_lane;
    int mode;
    int mark;
  } frame_options_t;

  function automatic frame_options_t plain_frame(input int depth, input int lines, input int mode = MODE_WAVE);
    frame_options_t options;
    options.depth        = depth;
    options.lines        = lines;
    options.count        = depth * lines;
    options.line_gap     = 0;
    options.frame_gap    = 0;
    options.gap_at       = -1;
    options.gap_length   = 0;
    options.marker_at    = -1;
    options.skew_lane    = -1;
    options.long_lane    = -1;
    options.gap_lane     = -1;
    options.marker_lane  = -1;
    options.short_lane   = -1;
    options.short_every  = 0;
    options.missing_lane = -1;
    options.mode         = mode;
    options.mark         = 0;
    return options;
  endfunction

  // ==========================================================================
  // Plan steps
  // ==========================================================================

  typedef enum int {
    STEP_BRING_UP,
    STEP_FRESH_START,
    STEP_END_TEST,
    STEP_SCENARIO_END,
    STEP_STREAM,
    STEP_PUSH_FRAME,
    STEP_PUSH_IDLE,
    STEP_PUSH_LOOSE,
    STEP_STOP_STREAM,
    STEP_DROP_STIMULUS,
    STEP_WAIT_CYCLES,
    STEP_WAIT_RING,
    STEP_WAIT_FRAMES,
    STEP_WAIT_STREAM,
    STEP_WAIT_DELIVERED,
    STEP_WAIT_QUIET,
    STEP_SINK,
    STEP_SINK_HOLD,
    STEP_SINK_FREE,
    STEP_SINK_AT_CLEAR,
    STEP_WAIT_STALLS,
    STEP_REGISTER,
    STEP_CONFIG,
    STEP_COMMIT,
    STEP_WAIT_COPY,
    STEP_WAIT_APPLIED,
    STEP_WAIT_DONE,
    STEP_PENDING_READ,
    STEP_RING_SEND,
    STEP_RING_IDLE,
    STEP_RING_WAIT,
    STEP_WAIT_TAKEN,
    STEP_WAIT_REPLY,
    STEP_EXPECT_LOST,
    STEP_CORE_ASSERT,
    STEP_CORE_RELEASE,
    STEP_CORE_GLITCH,
    STEP_CORE_PULSE_FRAME,
    STEP_RING_ASSERT,
    STEP_RING_RELEASE,
    STEP_RESET_COPY,
    STEP_SCAN_MODE,
    STEP_CHECK_HIGH_WATER,
    STEP_CHECK_BACKLOG,
    STEP_CHECK_DROPS,
    STEP_CHECK_SATURATED,
    STEP_CHECK_PACKETS,
    STEP_CHECK_RELEASED,
    STEP_CHECK_CLOSING,
    STEP_CHECK_FIFO_READS,
    STEP_FIGURE
  } step_kind_t;

  // modes of a STEP_REGISTER step
  localparam int ACCESS_WRITE  = 0;
  localparam int ACCESS_READ   = 1;
  localparam int ACCESS_EXPECT = 2;
  localparam int ACCESS_MODEL  = 3;
  localparam int ACCESS_STATUS = 4;

  // modes of a STEP_COMMIT step
  localparam int COMMIT_WINDOW  = 0;
  localparam int COMMIT_AT_MARK = 1;
  localparam int COMMIT_PROBE   = 2;

  // modes of a STEP_RING_SEND step
  localparam int REPLY_ANY   = 0;
  localparam int REPLY_CHECK = 1;

  typedef struct {
    step_kind_t     kind;
    int             mode;
    int             count;
    int             length;
    int             period;
    int             percent;
    real            low;
    real            high;
    frame_options_t frame;
    config_t        setting;
    logic [2:0]     flags;
    logic [4:0]     addr;
    logic [15:0]    value;
    logic [15:0]    mask;
    bit             refused;
    logic [27:0]    word;
    logic [27:0]    reply;
    logic [27:0]    reply_mask;
  } step_t;

  // ==========================================================================
  // Steps
  // ==========================================================================

  function automatic step_t blank_step(input step_kind_t kind);
    step_t s;
    s.kind       = kind;
    s.mode       = 0;
    s.count      = 0;
    s.length     = 0;
    s.period     = 1;
    s.percent    = 100;
    s.low        = -1.0;
    s.high       = -1.0;
    s.frame      = plain_frame(64, 8);
    s.setting    = CONFIG_DEFAULT;
    s.flags      = 3'b000;
    s.addr       = 5'h00;
    s.value      = 16'h0000;
    s.mask       = 16'hFFFF;
    s.refused    = 1'b0;
    s.word       = '0;
    s.reply      = '0;
    s.reply_mask = '0;
    return s;
  endfunction

  // ==========================================================================
  // Ring words and configurations
  // ==========================================================================

  function automatic logic [27:0] ring_word(input logic [3:0] hop, input bit write, input bit ack,
                                            input logic [4:0] addr, input logic [15:0] data);
    return {hop, write, ack, 1'b0, addr, data};
  endfunction

  function automatic config_t make_config(input int depth, input int lines, input logic [15:0] recip = 16'h1000,
                                          input logic [3:0] gain = 4'd8);
    config_t c;
    c.enable = 1'b1;
    c.depth  = 10'(depth);
    c.lines  = 10'(lines);
    c.recip  = recip;
    c.gain   = gain;
    return c;
  endfunction

  // ==========================================================================
  // Run plans
  // ==========================================================================

  // A run is planned as a list of steps before time starts, and the bench
  // plays the list from one loop. Each timed procedure then has a single call
  // site, and the planning code stays out of the simulator's inlined process.
  class run_plan;
    step_t       steps [$];
    int unsigned random_state;

    function new(input int unsigned seed);
      random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
      if (random_state == 0)
        random_state = 32'h1;
    endfunction

    function int random_range(input int low, input int high);
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return low + int'(random_state % (high - low + 1));
    endfunction

    function void build(input string test);
      case (test)
        "workload":   plan_workload();
        "stalls":     plan_stalls();
        "region28":   plan_region28();
        "commit":     plan_commit();
        "resets":     plan_resets();
        "sessions":   plan_sessions();
        "errors":     plan_errors();
        "fullscale":  plan_fullscale();
        "core_reset": plan_core_reset();
        "ring_reset": plan_ring_reset();
        "silent":     plan_silent();
        "packets":    plan_packets();
        "frames":     plan_frames();
        "fifo_mark":  plan_fifo_mark();
        "disable_cut": plan_disable_cut();
        "core_reset_commit": plan_core_reset_commit();
        "ring_reset_copy":   plan_ring_reset_copy();
        "enable_gap":        plan_enable_gap();
        default:      ;
      endcase

      // closing steps
      ring_wait_all();
      wait_quiet();
      wait_ring(4);
      settle();
      reg_expect_model(REG_FRAMES);
      add(STEP_END_TEST);
    endfunction

    function void add(input step_kind_t kind, input int count = 0);
      step_t s;
      s       = blank_step(kind);
      s.count = count;
      steps.push_back(s);
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus and waits
    // ------------------------------------------------------------------------

    function void bring_up();
      add(STEP_BRING_UP);
    endfunction

    // Both domains go back into reset and the bench back to its state at
    // time 0, so that the next test of the run starts as it would alone.
    function void fresh_start();
      core_reset_assert();
      ring_reset_assert();
      add(STEP_FRESH_START);
    endfunction

    function void start_stream(input int frames, input frame_options_t options);
      step_t s;
      s       = blank_step(STEP_STREAM);
      s.count = frames;
      s.frame = options;
      steps.push_back(s);
    endfunction

    function void queue_frame(input frame_options_t options);
      step_t s;
      s       = blank_step(STEP_PUSH_FRAME);
      s.frame = options;
      steps.push_back(s);
    endfunction

    function void queue_idle(input int words);
      add(STEP_PUSH_IDLE, words);
    endfunction

    function void queue_loose(input int words);
      add(STEP_PUSH_LOOSE, words);
    endfunction

    function void stop_stream();
      add(STEP_STOP_STREAM);
    endfunction

    function void drop_stimulus();
      add(STEP_DROP_STIMULUS);
    endfunction

    function void wait_cycles(input int count);
      add(STEP_WAIT_CYCLES, count);
    endfunction

    function void wait_ring(input int count);
      add(STEP_WAIT_RING, count);
    endfunction

    function void settle();
      wait_ring(20);
    endfunction

    function void wait_frames(input int count);
      add(STEP_WAIT_FRAMES, count);
    endfunction

    function void wait_stream();
      add(STEP_WAIT_STREAM);
    endfunction

    function void wait_delivered();
      add(STEP_WAIT_DELIVERED);
    endfunction

    function void wait_quiet();
      add(STEP_WAIT_QUIET);
    endfunction

    // ------------------------------------------------------------------------
    // AXI sink
    // ------------------------------------------------------------------------

    function void sink(input int mode, input int period = 1, input int percent = 100, input int stalls = 0);
      step_t s;
      s         = blank_step(STEP_SINK);
      s.mode    = mode;
      s.period  = period;
      s.percent = percent;
      s.count   = stalls;
      steps.push_back(s);
    endfunction

    // axis_tready low from a number of cycles on, for a length or for good
    function void sink_hold(input int delay, input int length = 0);
      step_t s;
      s        = blank_step(STEP_SINK_HOLD);
      s.count  = delay;
      s.length = length;
      steps.push_back(s);
    endfunction

    // axis_tready low from the arrival of a pixel of the frame whose start
    // wait_frames() has just seen on the pins
    function void stall_at_pixel(input int pixel, input int length);
      sink_hold(1 + ARRIVAL + pixel, length);
    endfunction

    function void sink_free();
      add(STEP_SINK_FREE);
    endfunction

    // axis_tready high from an edge next to the clearing edge of the next
    // commit with CLEAR, with offset -1, 0 or 1
    function void release_at_clear(input int offset);
      add(STEP_SINK_AT_CLEAR, offset);
    endfunction

    function void check_released();
      add(STEP_CHECK_RELEASED);
    endfunction

    function void wait_stalls();
      add(STEP_WAIT_STALLS);
    endfunction

    // ------------------------------------------------------------------------
    // Registers and commits
    // ------------------------------------------------------------------------

    function void register_step(input int mode, input logic [4:0] addr, input logic [15:0] value,
                                input logic [15:0] mask, input bit refused);
      step_t s;
      s         = blank_step(STEP_REGISTER);
      s.mode    = mode;
      s.addr    = addr;
      s.value   = value;
      s.mask    = mask;
      s.refused = refused;
      steps.push_back(s);
    endfunction

    function void reg_write(input logic [4:0] addr, input logic [15:0] data, input bit refused = 1'b0);
      register_step(ACCESS_WRITE, addr, data, 16'hFFFF, refused);
    endfunction

    function void reg_read(input logic [4:0] addr);
      register_step(ACCESS_READ, addr, 16'h0000, 16'h0000, 1'b0);
    endfunction

    function void reg_expect(input logic [4:0] addr, input logic [15:0] value,
                             input logic [15:0] mask = 16'hFFFF);
      register_step(ACCESS_EXPECT, addr, value, mask, 1'b0);
    endfunction

    // the register model's value when the read is sent
    function void reg_expect_model(input logic [4:0] addr);
      register_step(ACCESS_MODEL, addr, 16'h0000, 16'hFFFF, 1'b0);
    endfunction

    function void status_expect(input logic [15:0] bits);
      register_step(ACCESS_STATUS, REG_STATUS, bits, 16'hFFFF, 1'b0);
    endfunction

    // Only the shadow registers that differ from the set are written.
    function void write_config(input config_t c, input logic [2:0] flags = 3'b000);
      step_t s;
      s         = blank_step(STEP_CONFIG);
      s.setting = c;
      s.flags   = flags;
      steps.push_back(s);
    endfunction

    function void send_commit(input real low = -1.0, input real high = -1.0);
      step_t s;
      s      = blank_step(STEP_COMMIT);
      s.low  = low;
      s.high = high;
      steps.push_back(s);
    endfunction

    // A read of COMMIT follows the write on the ring with no gap, and must
    // find PENDING set.
    function void send_commit_probed(input real low, input real high);
      step_t s;
      s      = blank_step(STEP_COMMIT);
      s.mode = COMMIT_PROBE;
      s.low  = low;
      s.high = high;
      steps.push_back(s);
    endfunction

    // applied at the first stream frame that carries a mark
    function void commit_at_mark();
      step_t s;
      s      = blank_step(STEP_COMMIT);
      s.mode = COMMIT_AT_MARK;
      steps.push_back(s);
    endfunction

    function void commit(input config_t c, input logic [2:0] flags = 3'b000);
      write_config(c, flags);
      send_commit();
    endfunction

    // CLEAR, applied at the next frame start
    function void clear_status();
      commit(CONFIG_DEFAULT, 3'b100);
      wait_copy_window();
    endfunction

    function void wait_copy_window();
      add(STEP_WAIT_COPY);
    endfunction

    function void wait_applied();
      add(STEP_WAIT_APPLIED);
    endfunction

    function void wait_commit_done();
      add(STEP_WAIT_DONE);
    endfunction

    // a read of COMMIT that the node takes the given ring_clk cycles after
    // the apply edge of the waiting commit, which must find PENDING clear
    function void read_pending_after_apply(input int cycles);
      add(STEP_PENDING_READ, cycles);
    endfunction

    // ------------------------------------------------------------------------
    // Ring frames of the run's own making
    // ------------------------------------------------------------------------

    // A frame with a reply mask must be taken and come back as the reply under
    // that mask when ring_wait_all() collects it.
    function void ring_send(input logic [27:0] word, input logic [27:0] reply = '0,
                            input logic [27:0] mask = '0, input int bits = 28);
      step_t s;
      s            = blank_step(STEP_RING_SEND);
      s.mode       = (mask != '0) ? REPLY_CHECK : REPLY_ANY;
      s.word       = word;
      s.reply      = reply;
      s.reply_mask = mask;
      s.count      = bits;
      steps.push_back(s);
    endfunction

    function void ring_wait_all();
      add(STEP_RING_WAIT);
    endfunction

    function void ring_frame(input logic [27:0] word, input logic [27:0] reply,
                             input logic [27:0] mask = '1);
      ring_send(word, reply, mask);
      ring_wait_all();
    endfunction

    function void ring_idle(input int bits);
      add(STEP_RING_IDLE, bits);
    endfunction

    function void wait_taken();
      add(STEP_WAIT_TAKEN);
    endfunction

    function void wait_reply();
      add(STEP_WAIT_REPLY);
    endfunction

    function void expect_lost();
      add(STEP_EXPECT_LOST);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset_assert();
      add(STEP_CORE_ASSERT);
    endfunction

    function void core_reset_release();
      add(STEP_CORE_RELEASE);
    endfunction

    function void core_reset_glitch(input real width);
      step_t s;
      s     = blank_step(STEP_CORE_GLITCH);
      s.low = width;
      steps.push_back(s);
    endfunction

    function void core_reset_pulse(input int length);
      core_reset_assert();
      wait_cycles(length);
      core_reset_release();
      wait_cycles(4);
    endfunction

    // rst_n low for a width in ns from 0.6 ns after a ring_clk edge, and the
    // frame's first sample at the pins at the given clk edge after the first
    // edge that follows the release
    function void core_pulse_frame(input real width, input int offset, input frame_options_t options);
      step_t s;
      s       = blank_step(STEP_CORE_PULSE_FRAME);
      s.low   = width;
      s.count = offset;
      s.frame = options;
      steps.push_back(s);
    endfunction

    function void ring_reset_assert();
      add(STEP_RING_ASSERT);
    endfunction

    // COMMIT written at a ring_clk edge of the given phase of the three-edge
    // cycle against clk, and ring_rst_n asserted a delay in ns after the write
    // takes effect
    function void reset_copy_point(input real delay, input int phase);
      step_t s;
      s       = blank_step(STEP_RESET_COPY);
      s.low   = delay;
      s.count = phase;
      steps.push_back(s);
    endfunction

    // A frame can be queued at the release, with no ring_clk edge in between.
    function void ring_reset_release(input bit hold = 1'b1);
      add(STEP_RING_RELEASE, hold);
    endfunction

    function void set_scan_mode(input bit level);
      add(STEP_SCAN_MODE, level);
    endfunction

    function void ring_reset_pulse(input int length);
      ring_reset_assert();
      wait_ring(length);
      ring_reset_release();
      wait_ring(2);
    endfunction

    // ------------------------------------------------------------------------
    // Checks of the bench's own state
    // ------------------------------------------------------------------------

    function void check_high_water(input int least);
      add(STEP_CHECK_HIGH_WATER, least);
    endfunction

    function void check_backlog(input int beats);
      add(STEP_CHECK_BACKLOG, beats);
    endfunction

    // beats dropped since the last check, and the pixel of the last one
    function void check_drops(input int beats, input int pixel = -1);
      step_t s;
      s        = blank_step(STEP_CHECK_DROPS);
      s.count  = beats;
      s.length = pixel;
      steps.push_back(s);
    endfunction

    // packets seen by the sink since the last check, and the pixel beats
    // ahead of the last closing beat
    function void check_packets(input int complete, input int closed, input int closed_beats = -1);
      step_t s;
      s        = blank_step(STEP_CHECK_PACKETS);
      s.count  = complete;
      s.length = closed;
      s.mode   = closed_beats;
      steps.push_back(s);
    endfunction

    function void check_saturated();
      add(STEP_CHECK_SATURATED);
    endfunction

    // The last closing beat at the sink, in cycles from the frame start that
    // cut a frame with ENABLE = 0, or else from the one that wait_frames()
    // saw last.
    function void check_closing(input int offset, input bit from_cut);
      step_t s;
      s       = blank_step(STEP_CHECK_CLOSING);
      s.count = offset;
      s.mode  = from_cut;
      steps.push_back(s);
    endfunction

    // FIFO reads that returned a copy taken while the occupancy climbed above
    // the restarted mark, and clearing edges that met a draining FIFO
    function void check_fifo_reads(input int climbs, input int clears);
      step_t s;
      s        = blank_step(STEP_CHECK_FIFO_READS);
      s.count  = climbs;
      s.length = clears;
      steps.push_back(s);
    endfunction

    function void report_figure(input int beats);
      add(STEP_FIGURE, beats);
    endfunction

    function void plan_workload();
      bring_up();
      start_stream(5, plain_frame(64, 8));
      wait_quiet();
      report_figure(5 * 512);
      status_expect(16'h0000);
      reg_expect(REG_FRAMES, 16'd5);
      reg_expect(REG_FIFO, 16'h0000);
      reg_expect(REG_ACT_GAIN, 16'h0018);
    endfunction

    function void plan_stalls();
      frame_options_t options;
      bring_up();

      // backlog below the FIFO size
      start_stream(3, plain_frame(64, 8));
      wait_cycles(64);
      sink(READY_PERIODIC, 97, 100, -1);
      wait_cycles(300);
      reg_read(REG_FIFO);
      wait_cycles(200);
      reg_read(REG_FIFO);
      wait_stream();
      sink(READY_ALWAYS);
      wait_quiet();
      check_high_water(8);
      check_packets(3, 0);
      settle();
      reg_expect_model(REG_FIFO);
      status_expect(16'h0000);

      // The 33rd stall under continuous input drops a beat. The rest of that
      // frame is discarded, so the FIFO has drained by the first read.
      start_stream(2, plain_frame(64, 8));
      wait_cycles(64);
      sink(READY_PERIODIC, 7, 100, 33);
      wait_stalls();
      wait_cycles(8);
      reg_expect(REG_FIFO, 16'h2000);
      wait_stream();
      sink(READY_ALWAYS);
      wait_quiet();
      check_drops(1);
      check_packets(1, 1);
      status_expect(16'h0001 << ST_OVERFLOW);
      reg_expect(REG_FIFO, 16'h2000);

      // 31 beats held over a gap between lines still leave room for one
      // more, so the beat after the gap is admitted and the next one dropped.
      // The gap is long enough for a FIFO read while it lasts.
      clear_status();
      options            = plain_frame(64, 8);
      options.gap_at     = 127;
      options.gap_length = 300;
      queue_frame(options);
      wait_frames(1);
      stall_at_pixel(97, 31 + 300 + 2);
      wait_cycles(ARRIVAL + 128 + 4);
      reg_expect(REG_FIFO, 16'h1F1F);
      wait_delivered();
      wait_quiet();
      wait_commit_done();
      check_drops(1, 129);
      check_packets(0, 1, 129);
      status_expect(16'h0001 << ST_OVERFLOW);
      reg_expect(REG_FIFO, 16'h2000);

      // CLEAR over a steady FIFO backlog of 12 beats
      wait_cycles(1);
      queue_frame(plain_frame(64, 8));
      sink_hold(2 + 500 + ARRIVAL);
      wait_delivered();
      check_backlog(12);
      commit(CONFIG_DEFAULT, 3'b100);
      settle();
      reg_expect(REG_FIFO, 16'h0C0C);
      status_expect(16'h0000);
      reg_expect(REG_CTRL, 16'h0005);
      reg_expect(REG_COMMIT, 16'h0001);
      sink_free();
      wait_quiet();
      settle();
      reg_expect(REG_FIFO, 16'h0C00);

      // random sink with gaps between lines
      sink(READY_RANDOM, 1, 70);
      options           = plain_frame(64, 8);
      options.line_gap  = 3;
      options.frame_gap = 5;
      start_stream(2, options);
      wait_stream();
      sink(READY_ALWAYS);
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_CTRL, 16'h0001);
      settle();
      reg_read(REG_FIFO);
      reg_read(REG_STATUS);
    endfunction

    function void plan_region28();
      frame_options_t options;
      bring_up();

      // 28-pixel frames back to back
      commit(make_config(28, 1));
      wait_copy_window();
      start_stream(10, plain_frame(28, 1));
      wait_stream();
      options       = plain_frame(28, 1);
      options.count = 22;
      queue_frame(options);
      start_stream(6, plain_frame(28, 1));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_DEPTH, 16'd28);
      status_expect(16'h0001 << ST_SHORT);

      // commit between 28-pixel frames
      start_stream(-1, plain_frame(28, 1));
      wait_frames(3);
      write_config(make_config(28, 1, 16'h1400, 4'd10));
      send_commit(COPY_BOUND + APPLY_DELAY, COPY_BOUND + APPLY_DELAY + 1.4);
      wait_commit_done();
      reg_expect(REG_ACT_RECIP, 16'h1400);
      reg_expect(REG_ACT_GAIN, 16'h001A);

      // frame start too soon after the write
      write_config(make_config(28, 1, 16'h0C00, 4'd9));
      send_commit(APPLY_DELAY - 1.4, APPLY_DELAY);
      wait_commit_done();
      reg_expect(REG_ACT_RECIP, 16'h0C00);
      reg_expect(REG_ACT_GAIN, 16'h0019);
      stop_stream();
      wait_quiet();
      status_expect(16'h0001 << ST_SHORT);

      // lines of eight
      commit(make_config(8, 4, 16'h1400));
      wait_copy_window();
      start_stream(12, plain_frame(8, 4));
      wait_stream();
      options           = plain_frame(8, 4);
      options.line_gap  = 2;
      options.frame_gap = 3;
      start_stream(4, options);
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_DEPTH, 16'd8);
      reg_expect(REG_ACT_LINES, 16'd4);

      // one line of 512
      commit(make_config(512, 1));
      wait_copy_window();
      start_stream(3, plain_frame(512, 1));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_DEPTH, 16'd512);
    endfunction

    function void plan_commit();
      frame_options_t options;
      bring_up();

      // new RECIP and GAIN from the next frame of a continuous stream
      start_stream(6, plain_frame(64, 8));
      wait_frames(1);
      write_config(make_config(64, 8, 16'h0C00, 4'd11));
      wait_frames(1);
      wait_cycles(8);
      send_commit();
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_RECIP, 16'h0C00);
      reg_expect(REG_ACT_GAIN, 16'h001B);

      // refusals while a commit waits for its frame
      commit(make_config(64, 8, 16'h1800, 4'd5));
      reg_expect(REG_COMMIT, 16'h0001);
      reg_write(REG_RECIP, 16'h2222, 1'b1);
      reg_write(REG_COMMIT, 16'h0001, 1'b1);
      reg_expect(REG_RECIP, 16'h1800);
      reg_expect(REG_CTRL, 16'h0001);
      reg_expect(REG_ACT_RECIP, 16'h0C00);
      start_stream(3, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_RECIP, 16'h1800);
      reg_expect(REG_ACT_GAIN, 16'h0015);

      // an unchanged set keeps the session
      start_stream(3, plain_frame(64, 8));
      wait_frames(1);
      wait_cycles(8);
      send_commit();
      wait_stream();
      wait_quiet();
      wait_commit_done();
      status_expect(16'h0000);

      // D and L change and N stays at 512, in a continuous stream
      start_stream(-1, plain_frame(64, 8));
      wait_frames(2);
      write_config(make_config(128, 4, 16'h1800, 4'd5));
      options      = plain_frame(128, 4);
      options.mark = 1;
      start_stream(-1, options);
      commit_at_mark();
      wait_commit_done();
      wait_frames(3);
      stop_stream();
      wait_quiet();
      check_packets(-1, 0);
      status_expect(16'h0000);
      reg_expect(REG_ACT_DEPTH, 16'd128);
      reg_expect(REG_ACT_LINES, 16'd4);
    endfunction

    function void plan_resets();
      config_t wide;
      config_t narrow;
      bring_up();

      // core reset between the writes of D and L
      commit(make_config(28, 1));
      wait_copy_window();
      start_stream(4, plain_frame(28, 1));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_write(REG_DEPTH, 16'd14);
      core_reset_pulse(16);
      reg_write(REG_LINES, 16'd2);
      settle();
      reg_expect(REG_ACT_DEPTH, 16'd64);
      reg_expect(REG_ACT_LINES, 16'd8);
      reg_expect(REG_DEPTH, 16'd14);
      reg_expect(REG_LINES, 16'd2);
      start_stream(2, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      send_commit();
      wait_copy_window();
      start_stream(6, plain_frame(14, 2));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_DEPTH, 16'd14);
      reg_expect(REG_ACT_LINES, 16'd2);

      // rst_n pulse of 3 ns while pending
      wide = make_config(32, 4, 16'h1800, 4'd6);
      commit(wide, 3'b110);
      reg_expect(REG_COMMIT, 16'h0001);
      core_reset_glitch(3.0);
      wait_commit_done();
      reg_expect(REG_CTRL, 16'h0001);
      status_expect(16'h0001 << ST_DROPPED);
      reg_expect(REG_ACT_DEPTH, 16'd64);
      reg_expect(REG_ACT_LINES, 16'd8);
      reg_expect(REG_ACT_RECIP, 16'h1000);
      start_stream(2, plain_frame(64, 8));
      wait_stream();
      wait_quiet();

      // COMMIT refused while the core is in reset
      core_reset_assert();
      wait_ring(6);
      reg_write(REG_COMMIT, 16'h0001, 1'b1);
      reg_expect(REG_COMMIT, 16'h0000);
      core_reset_release();
      wait_ring(8);

      // a core reset drops a pending commit
      commit(wide, 3'b010);
      reg_expect(REG_COMMIT, 16'h0001);
      core_reset_pulse(16);
      wait_commit_done();
      reg_expect(REG_CTRL, 16'h0001);
      status_expect(16'h0001 << ST_DROPPED);
      reg_expect(REG_ACT_DEPTH, 16'd64);
      reg_expect(REG_ACT_RECIP, 16'h1000);
      start_stream(2, plain_frame(64, 8));
      wait_stream();
      wait_quiet();

      // ring reset after the copy
      send_commit();
      wait_copy_window();
      start_stream(3, plain_frame(32, 4));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_GAIN, 16'h0016);
      narrow = make_config(16, 8, 16'h0A00, 4'd10);
      commit(narrow);
      reg_expect(REG_COMMIT, 16'h0001);
      ring_reset_pulse(4);
      settle();
      reg_expect(REG_COMMIT, 16'h0000);
      reg_expect(REG_CTRL, 16'h0001);
      reg_expect(REG_DEPTH, 16'd64);
      reg_expect(REG_LINES, 16'd8);
      reg_expect(REG_RECIP, 16'h1000);
      reg_expect(REG_GAIN, 16'h0008);
      status_expect(16'h0001 << ST_DROPPED);
      reg_expect(REG_ACT_DEPTH, 16'd32);
      reg_expect(REG_ACT_LINES, 16'd4);
      reg_expect(REG_ACT_RECIP, 16'h1800);
      reg_expect(REG_ACT_GAIN, 16'h0016);
      start_stream(3, plain_frame(32, 4));
      wait_stream();
      wait_quiet();
      reg_expect(REG_ACT_DEPTH, 16'd32);

      // ring reset after the apply edge
      commit(narrow, 3'b100);
      start_stream(4, plain_frame(16, 8));
      wait_applied();
      wait_cycles(3);
      ring_reset_pulse(4);
      settle();
      reg_expect(REG_COMMIT, 16'h0000);
      reg_expect(REG_CTRL, 16'h0001);
      reg_expect(REG_RECIP, 16'h1000);
      status_expect(16'h0000);
      reg_expect(REG_ACT_DEPTH, 16'd16);
      reg_expect(REG_ACT_LINES, 16'd8);
      reg_expect(REG_ACT_RECIP, 16'h0A00);
      reg_expect(REG_ACT_GAIN, 16'h001A);
      wait_stream();
      wait_quiet();

      // ring reset before the copy
      write_config(wide);
      ring_send(ring_word(4'd0, 1'b1, 1'b0, REG_COMMIT, 16'h0001));
      wait_taken();
      wait_ring(1);
      ring_reset_pulse(4);
      settle();
      reg_expect(REG_COMMIT, 16'h0000);
      reg_expect(REG_DEPTH, 16'd64);
      reg_expect(REG_ACT_DEPTH, 16'd16);
      reg_expect(REG_ACT_RECIP, 16'h0A00);
      start_stream(2, plain_frame(16, 8));
      wait_stream();
      wait_quiet();
      reg_expect(REG_ACT_DEPTH, 16'd16);
      reg_expect(REG_ACT_RECIP, 16'h0A00);
    endfunction

    function void plan_sessions();
      bring_up();

      // first session, then a restart in mid-stream
      start_stream(8, plain_frame(64, 8));
      wait_frames(2);
      write_config(CONFIG_DEFAULT, 3'b010);
      wait_frames(2);
      wait_cycles(8);
      send_commit();
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_CTRL, 16'h0001);

      // disabled frames are ignored, and enabling starts a session
      write_config(CONFIG_DEFAULT, 3'b000);
      reg_write(REG_CTRL, 16'h0000);
      send_commit();
      wait_copy_window();
      start_stream(2, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_GAIN, 16'h0008);
      reg_write(REG_CTRL, 16'h0001);
      send_commit();
      wait_copy_window();
      start_stream(3, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_GAIN, 16'h0018);
    endfunction

    // Round r gives lanes 1, 2 and 3 the faults r, r + 1 and r + 2 of the
    // four kinds, so that over four rounds each lane's channel alone raises
    // each status bit once. DROPPED and GAPS follow lane 0 and stay at zero.
    function void plan_lane_faults(input config_t region);
      frame_options_t options;
      logic [15:0]    expected;
      int             kind;

      for (int round = 0; round < 4; round++) begin
        options           = plain_frame(16, 4);
        options.frame_gap = 2;
        expected          = 16'h0001 << ST_LOCKSTEP;
        for (int lane = 1; lane < 4; lane++) begin
          kind = (round + lane - 1) % 4;
          case (kind)
            0: begin
              options.long_lane  = lane;
              expected[ST_LONG]  = 1'b1;
            end
            1: begin
              options.gap_lane   = lane;
              expected[ST_GAP]   = 1'b1;
            end
            2: begin
              options.marker_lane = lane;
              expected[ST_MARKER] = 1'b1;
            end
            default: begin
              options.short_lane = lane;
              expected[ST_SHORT] = 1'b1;
            end
          endcase
        end

        queue_frame(options);
        start_stream(1, plain_frame(16, 4));
        wait_stream();
        wait_quiet();
        wait_commit_done();
        status_expect(expected);
        reg_expect(REG_DROPPED, 16'd0);
        reg_expect(REG_GAPS, 16'd0);
        commit(region, 3'b110);
        wait_copy_window();
      end

      start_stream(2, plain_frame(16, 4));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      status_expect(16'h0000);
    endfunction

    function void plan_errors();
      config_t        region;
      frame_options_t options;
      logic [15:0]    expected;
      logic [4:0]     unmapped [4];
      bring_up();

      // reads of unmapped addresses
      unmapped = '{5'h06, 5'h07, 5'h11, 5'h1F};
      foreach (unmapped[i])
        ring_frame(ring_word(4'd0, 1'b0, 1'b0, unmapped[i], 16'hA5A5), 28'h060_0000, 28'h060_FFFF);

      region = make_config(16, 4);
      commit(region);
      wait_copy_window();
      start_stream(3, plain_frame(16, 4));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      status_expect(16'h0000);
      expected = 16'h0000;

      // short frame
      options       = plain_frame(16, 4);
      options.count = 40;
      queue_frame(options);
      start_stream(2, plain_frame(16, 4));
      wait_stream();
      wait_quiet();
      expected[ST_SHORT] = 1'b1;
      status_expect(expected);

      // long frame
      options       = plain_frame(16, 4);
      options.count = 64 + 5;
      queue_frame(options);
      start_stream(2, plain_frame(16, 4));
      wait_stream();
      wait_quiet();
      expected[ST_LONG] = 1'b1;
      status_expect(expected);
      reg_expect(REG_DROPPED, 16'd5);

      // gaps inside lines
      options            = plain_frame(16, 4);
      options.gap_at     = 20;
      options.gap_length = 3;
      queue_frame(options);
      options            = plain_frame(16, 4);
      options.gap_at     = 40;
      options.gap_length = 1;
      options.line_gap   = 2;
      queue_frame(options);
      start_stream(2, plain_frame(16, 4));
      wait_stream();
      wait_quiet();
      expected[ST_GAP] = 1'b1;
      status_expect(expected);
      reg_expect(REG_GAPS, 16'd2);

      // marker error
      options           = plain_frame(16, 4);
      options.marker_at = 16;
      queue_frame(options);
      start_stream(2, plain_frame(16, 4));
      wait_stream();
      wait_quiet();
      expected[ST_MARKER] = 1'b1;
      status_expect(expected);

      // rejected commits
      commit(make_config(27, 1));
      wait_commit_done();
      commit(make_config(7, 4));
      wait_commit_done();
      commit(make_config(57, 9));
      wait_commit_done();
      expected[ST_REJECTED] = 1'b1;
      status_expect(expected);
      reg_expect(REG_ACT_DEPTH, 16'd16);
      reg_expect(REG_ACT_LINES, 16'd4);

      // rejected commit with CLEAR and RESTART
      start_stream(-1, plain_frame(16, 4));
      wait_frames(2);
      commit(make_config(7, 4), 3'b110);
      wait_commit_done();
      reg_expect(REG_CTRL, 16'h0001);
      expected = 16'h0001 << ST_REJECTED;
      status_expect(expected);
      reg_expect(REG_DROPPED, 16'd0);
      reg_expect(REG_GAPS, 16'd0);

      // next commit keeps status and session
      options            = plain_frame(16, 4);
      options.gap_at     = 30;
      options.gap_length = 2;
      stop_stream();
      queue_frame(options);
      start_stream(-1, plain_frame(16, 4));
      wait_frames(4);
      region.recip = 16'h1100;
      commit(region);
      wait_commit_done();
      reg_expect(REG_ACT_RECIP, 16'h1100);
      stop_stream();
      wait_quiet();
      expected[ST_GAP] = 1'b1;
      status_expect(expected);
      reg_expect(REG_GAPS, 16'd1);

      // FIFO overflow
      start_stream(2, plain_frame(16, 4));
      wait_cycles(60);
      sink_hold(2, 40);
      wait_stream();
      wait_quiet();
      expected[ST_OVERFLOW] = 1'b1;
      status_expect(expected);
      reg_expect(REG_FIFO, 16'h2000);

      // displacement held at its range end
      region.gain = 4'd15;
      commit(region);
      wait_copy_window();
      start_stream(4, plain_frame(16, 4, MODE_SPIN));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      check_saturated();
      expected[ST_SAT] = 1'b1;
      status_expect(expected);

      // Lane 3 out of step: its own channel also sees a long frame, a marker
      // error and, at the next frame start, a short frame.
      options           = plain_frame(16, 4);
      options.skew_lane = 3;
      queue_frame(options);
      start_stream(3, plain_frame(16, 4));
      wait_stream();
      wait_quiet();
      expected[ST_LOCKSTEP] = 1'b1;
      expected[ST_LONG]     = 1'b1;
      expected[ST_MARKER]   = 1'b1;
      expected[ST_SHORT]    = 1'b1;
      status_expect(expected);
      reg_expect_model(REG_DROPPED);
      reg_expect_model(REG_GAPS);

      // CLEAR with RESTART
      region.gain = 4'd8;
      commit(region, 3'b110);
      wait_copy_window();
      start_stream(2, plain_frame(16, 4));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      status_expect(16'h0000);
      reg_expect(REG_DROPPED, 16'd0);
      reg_expect(REG_GAPS, 16'd0);
      reg_expect(REG_FIFO, 16'h0000);
      reg_expect(REG_CTRL, 16'h0001);

      // COMMIT_DROPPED, cleared by the next CLEAR
      send_commit();
      reg_expect(REG_COMMIT, 16'h0001);
      core_reset_pulse(16);
      wait_commit_done();
      status_expect(16'h0001 << ST_DROPPED);
      commit(region, 3'b100);
      wait_copy_window();
      start_stream(2, plain_frame(16, 4));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      status_expect(16'h0000);

      // faults of one lane alone
      plan_lane_faults(region);
    endfunction

    function void plan_fullscale();
      config_t        c;
      frame_options_t sweep;
      logic [15:0]    recip [9];
      logic [3:0]     gain [9];
      bring_up();

      c = make_config(64, 1);
      commit(c);
      wait_copy_window();
      start_stream(3, plain_frame(64, 1, MODE_NEG));
      wait_stream();
      start_stream(3, plain_frame(64, 1, MODE_POS));
      wait_stream();
      start_stream(4, plain_frame(64, 1, MODE_CORNERS));
      wait_stream();
      start_stream(3, plain_frame(64, 1, MODE_RANDOM));
      wait_stream();
      start_stream(2, plain_frame(64, 1, MODE_NEG));
      wait_stream();
      wait_quiet();
      wait_commit_done();

      // largest gain
      c.gain = 4'd15;
      commit(c);
      wait_copy_window();
      start_stream(4, plain_frame(64, 1, MODE_SPIN));
      wait_stream();
      start_stream(3, plain_frame(64, 1, MODE_CORNERS));
      wait_stream();
      start_stream(2, plain_frame(64, 1, MODE_NEG));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      check_saturated();
      status_expect(16'h0001 << ST_SAT);

      // Extreme RECIP and GAIN over lines of large and small axial phase of
      // either sign. Every fourth frame is cut short, so that the frame after
      // it starts a session and the one after that gives the increment alone.
      // The stream has no gaps, so each closing beat adds a beat of backlog
      // and the FIFO overflows once over the run.
      // RECIP 0x1A94 puts phi_a RECIP four below a multiple of 256 for
      // phi_a = -237, the angle of a small negative axial phase, where the
      // floor of u decides m.
      recip = '{16'hFFFF, 16'h8000, 16'h0000, 16'hC000, 16'h7FFF, 16'hFFFF, 16'hE000, 16'h0001, 16'h1A94};
      gain  = '{4'd15, 4'd12, 4'd15, 4'd10, 4'd0, 4'd6, 4'd15, 4'd15, 4'd11};
      sweep             = plain_frame(16, 8, MODE_SWEEP);
      sweep.short_every = 4;
      commit(make_config(16, 8, recip[0], gain[0]));
      wait_copy_window();
      start_stream(-1, sweep);
      wait_commit_done();
      for (int i = 1; i < 11; i++) begin
        if (i < 9)
          c = make_config(16, 8, recip[i], gain[i]);
        else
          c = make_config(16, 8, 16'(random_range(32768, 65535)), 4'(random_range(8, 15)));
        wait_frames(i == 9 ? 12 : 4);
        commit(c);
        wait_commit_done();
      end
      wait_frames(4);

      // Steep negative axial phases hold u at its low end, so that m is
      // 2 RECIP. Slow-time steps of -0.3275 rad and quarter turns from it give
      // phi_s = -3393 + k 16384, which puts phi_s m two below a multiple of
      // 2^15 for RECIP 0x42C1. With GAIN 9, v is then one step short of
      // rounding up.
      commit(make_config(16, 8, 16'h42C1, 4'd9));
      wait_commit_done();
      sweep.mode = MODE_EDGE;
      start_stream(12, sweep);
      wait_stream();
      wait_quiet();
      status_expect((16'h0001 << ST_SAT) | (16'h0001 << ST_SHORT) | (16'h0001 << ST_OVERFLOW));
    endfunction

    function void plan_core_reset();
      frame_options_t options;
      bring_up();

      // core copy differs from the defaults
      commit(make_config(64, 8, 16'h1000, 4'd10));
      wait_copy_window();
      start_stream(2, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_GAIN, 16'h001A);

      // status copy held through a core reset
      options       = plain_frame(64, 8);
      options.count = 100;
      queue_frame(options);
      start_stream(1, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      status_expect(16'h0001 << ST_SHORT);
      core_reset_assert();
      reg_expect(REG_STATUS, 16'h0001 << ST_SHORT);
      reg_expect(REG_ACT_GAIN, 16'h001A);
      core_reset_release();
      settle();
      status_expect(16'h0000);
      reg_expect(REG_ACT_GAIN, 16'h0018);
      commit(make_config(64, 8, 16'h1000, 4'd10));
      start_stream(1, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_ACT_GAIN, 16'h001A);

      // Reset in mid-traffic, frame start at the first edge after it. No lane
      // may give a result for a sample from before the reset, which the
      // lockstep check of the results would report. The random sink lets the
      // FIFO overflow, so that bit is left to the register model.
      sink(READY_RANDOM, 1, 85);
      start_stream(-1, plain_frame(64, 8));
      wait_frames(2);
      wait_cycles(505);
      core_reset_assert();
      wait_cycles(16);
      drop_stimulus();
      queue_loose(2);
      queue_frame(plain_frame(64, 8));
      start_stream(2, plain_frame(64, 8));
      core_reset_release();
      wait_stream();
      sink(READY_ALWAYS);
      wait_quiet();
      settle();
      reg_expect(REG_ACT_GAIN, 16'h0018);
      reg_expect(REG_STATUS, 16'h0000, ~(16'h0001 << ST_OVERFLOW));

      // frame start one edge too early is ignored with its frame
      sink(READY_RANDOM, 1, 85);
      start_stream(-1, plain_frame(64, 8));
      wait_frames(1);
      wait_cycles(100);
      core_reset_assert();
      wait_cycles(10);
      drop_stimulus();
      queue_idle(1);
      queue_frame(plain_frame(64, 8));
      start_stream(2, plain_frame(64, 8));
      core_reset_release();
      wait_stream();
      sink(READY_ALWAYS);
      wait_quiet();
      settle();
      reg_expect(REG_STATUS, 16'h0000, ~(16'h0001 << ST_OVERFLOW));

      // rst_n pulse of 3 ns in the middle of a frame
      sink(READY_RANDOM, 1, 85);
      start_stream(-1, plain_frame(64, 8));
      wait_frames(1);
      wait_cycles(300);
      core_reset_glitch(3.0);
      wait_frames(2);
      stop_stream();
      sink(READY_ALWAYS);
      wait_quiet();
      settle();
      reg_expect(REG_STATUS, 16'h0000, ~(16'h0001 << ST_OVERFLOW));

      // The same pulse with scan_mode high. The reset synchronizers are
      // bypassed, so the core leaves reset before the next edge, and a valid
      // bit that the reset missed would reach one lane alone as LOCKSTEP.
      set_scan_mode(1'b1);
      start_stream(-1, plain_frame(64, 8));
      wait_frames(1);
      wait_cycles(300);
      core_reset_glitch(3.0);
      wait_frames(2);
      stop_stream();
      wait_quiet();
      set_scan_mode(1'b0);
      settle();
      status_expect(16'h0000);
    endfunction

    function void plan_ring_reset();
      frame_options_t options;
      logic [27:0]    word;
      bring_up();

      // core copy apart from the reset values
      commit(make_config(64, 8, 16'h1000, 4'd9));
      sink(READY_PERIODIC, 50, 100, -1);
      options          = plain_frame(64, 8);
      options.line_gap = 2;
      start_stream(14, options);
      wait_frames(1);
      wait_commit_done();

      // frames for another node and frames already answered
      ring_frame(ring_word(4'd1, 1'b1, 1'b0, REG_RECIP, 16'h4321), ring_word(4'd0, 1'b1, 1'b0, REG_RECIP, 16'h4321));
      ring_frame(ring_word(4'd3, 1'b0, 1'b0, REG_DEPTH, 16'h0000), ring_word(4'd2, 1'b0, 1'b0, REG_DEPTH, 16'h0000));
      word = ring_word(4'd0, 1'b0, 1'b1, REG_GAIN, 16'h5555);
      ring_frame(word, word);
      word = ring_word(4'd0, 1'b1, 1'b1, REG_RECIP, 16'hAAAA) | 28'h020_0000;
      ring_frame(word, word);
      reg_expect(REG_RECIP, 16'h1000);

      // refused accesses
      ring_frame(ring_word(4'd0, 1'b0, 1'b0, 5'h06, 16'h1234), 28'h060_0000, 28'h060_FFFF);
      ring_frame(ring_word(4'd0, 1'b1, 1'b0, 5'h13, 16'h00FF), 28'h060_0000, 28'h060_0000);
      ring_frame(ring_word(4'd0, 1'b0, 1'b0, 5'h1F, 16'hFFFF), 28'h060_0000, 28'h060_FFFF);
      reg_write(REG_STATUS, 16'hFFFF, 1'b1);
      reg_write(REG_ACT_RECIP, 16'h0001, 1'b1);
      reg_write(REG_CTRL, 16'hFFF9);
      reg_expect(REG_CTRL, 16'h0001);

      // short and long markers, and frames one cycle apart
      ring_send(ring_word(4'd0, 1'b1, 1'b0, REG_GAIN, 16'h0003), '0, '0, 20);
      ring_wait_all();
      wait_ring(30);
      ring_send(ring_word(4'd0, 1'b1, 1'b0, REG_GAIN, 16'h0007), '0, '0, 31);
      ring_wait_all();
      reg_expect(REG_GAIN, 16'h0007);
      ring_send(ring_word(4'd0, 1'b0, 1'b0, REG_GAIN, 16'h0000));
      ring_send(ring_word(4'd0, 1'b1, 1'b0, REG_DEPTH, 16'hFC20));
      ring_send(ring_word(4'd0, 1'b0, 1'b0, REG_DEPTH, 16'h0000), 28'h000_0020, 28'h000_FFFF);
      ring_wait_all();

      // ring reset while a frame comes in, and a frame at the first edge after it
      ring_send(ring_word(4'd0, 1'b0, 1'b0, REG_RECIP, 16'h0000));
      wait_ring(12);
      ring_reset_assert();
      wait_ring(3);
      ring_reset_release(1'b0);
      ring_idle(2);
      ring_frame(ring_word(4'd0, 1'b1, 1'b0, REG_RECIP, 16'h1234), 28'h040_0000, 28'h060_0000);
      reg_expect(REG_ACT_GAIN, 16'h0019);
      reg_expect(REG_RECIP, 16'h1234);
      reg_expect(REG_GAIN, 16'h0008);

      // ring reset while a reply goes out
      ring_send(ring_word(4'd0, 1'b0, 1'b0, REG_ACT_RECIP, 16'h0000));
      wait_reply();
      wait_ring(10);
      ring_reset_pulse(2);
      expect_lost();
      ring_wait_all();
      reg_expect(REG_RECIP, 16'h1000);
      settle();
      reg_expect(REG_ACT_RECIP, 16'h1000);
      reg_expect(REG_ACT_GAIN, 16'h0019);
      status_expect(16'h0000);

      wait_stream();
      sink(READY_ALWAYS);
      wait_quiet();
    endfunction

    // A continuous stream of 64 x 8 frames with axis_tready low for the given
    // cycles from the given pixel of its second frame, run to its end
    function void stalled_stream(input int frames, input int pixel, input int cycles);
      clear_status();
      start_stream(frames, plain_frame(64, 8));
      wait_frames(1);
      stall_at_pixel(pixel, cycles);
      wait_stream();
      wait_quiet();
      wait_commit_done();
    endfunction

    function void plan_packets();
      frame_options_t cut;
      frame_options_t cut_again;
      bring_up();

      // frame cut short after 300 samples
      cut       = plain_frame(64, 8);
      cut.count = 300;
      queue_frame(cut);
      start_stream(1, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      check_packets(1, 1, 300);
      status_expect(16'h0001 << ST_SHORT);
      reg_expect(REG_FIFO, 16'h0100);

      // axis_tready low for 40 cycles in mid-frame
      stalled_stream(2, 200, 40);
      check_drops(1, 232);
      check_packets(1, 1, 232);
      status_expect(16'h0001 << ST_OVERFLOW);
      reg_expect(REG_FIFO, 16'h2000);

      // low window over pixel N - 1, drop early in the next frame
      stalled_stream(3, 492, 40);
      check_drops(1, 12);
      check_packets(2, 1, 12);
      status_expect(16'h0001 << ST_OVERFLOW);
      reg_expect(REG_FIFO, 16'h2000);

      // Pixel N - 1 itself is dropped. The FIFO stays full under continuous
      // input, so the closing beat ahead of the marked pixel-0 beat costs the
      // next frame its pixel 32.
      stalled_stream(3, 479, 33);
      check_drops(2, 32);
      check_packets(1, 2, 32);
      status_expect(16'h0001 << ST_OVERFLOW);
      reg_expect(REG_FIFO, 16'h2000);

      // pixel-0 beat dropped with no packet open, its frame lost whole
      stalled_stream(3, 480, 40);
      check_drops(1, 0);
      check_packets(2, 0);
      status_expect(16'h0001 << ST_OVERFLOW);
      reg_expect(REG_FIFO, 16'h2000);

      // The closing beat in place of pixel N - 1 finds the FIFO full, and the
      // next pixel-0 beat carries the mark, again at the cost of pixel 32.
      stalled_stream(3, 472, 40);
      check_drops(2, 32);
      check_packets(1, 2, 32);
      status_expect(16'h0001 << ST_OVERFLOW);
      reg_expect(REG_FIFO, 16'h2000);

      // A marked pixel-0 beat is dropped, and its mark moves to the next
      // pixel-0 beat admitted.
      clear_status();
      cut_again       = plain_frame(64, 8);
      cut_again.count = 200;
      queue_frame(cut);
      queue_frame(cut_again);
      start_stream(1, plain_frame(64, 8));
      wait_frames(1);
      stall_at_pixel(268, 33);
      wait_stream();
      wait_quiet();
      wait_commit_done();
      check_drops(1, 0);
      check_packets(1, 1, 300);
      status_expect((16'h0001 << ST_OVERFLOW) | (16'h0001 << ST_SHORT));
      reg_expect(REG_FIFO, 16'h2000);
      reg_expect(REG_CTRL, 16'h0001);
    endfunction

    function void plan_frames();
      frame_options_t cut;
      frame_options_t single;
      bring_up();

      // complete frames
      reg_expect(REG_FRAMES, 16'h0000);
      start_stream(3, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      check_packets(3, 0);
      settle();
      reg_expect(REG_FRAMES, 16'd3);

      // refused writes, and the addresses above FRAMES
      reg_write(REG_FRAMES, 16'h5A5A, 1'b1);
      reg_write(5'h11, 16'h0001, 1'b1);
      ring_frame(ring_word(4'd0, 1'b0, 1'b0, 5'h11, 16'hA5A5), 28'h060_0000, 28'h060_FFFF);
      ring_frame(ring_word(4'd0, 1'b0, 1'b0, 5'h1F, 16'hA5A5), 28'h060_0000, 28'h060_FFFF);
      reg_expect(REG_FRAMES, 16'd3);

      // frames cut short after 300 samples and after pixel 0
      cut       = plain_frame(64, 8);
      cut.count = 300;
      queue_frame(cut);
      cut.count = 1;
      queue_frame(cut);
      start_stream(1, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      check_packets(1, 2, 1);
      settle();
      reg_expect(REG_FRAMES, 16'd6);

      // CLEAR with the output idle
      clear_status();
      settle();
      reg_expect(REG_FRAMES, 16'h0000);

      // The last beat of a frame waits in the output register until
      // axis_tready rises one edge before, at or one edge after the clearing
      // edge. Only the first case loses the count.
      for (int offset = -1; offset <= 1; offset++) begin
        start_stream(1, plain_frame(64, 8));
        wait_frames(1);
        stall_at_pixel(512, 0);
        wait_delivered();
        wait_commit_done();
        check_backlog(0);
        release_at_clear(offset);
        commit(CONFIG_DEFAULT, 3'b100);
        settle();
        check_released();
        reg_expect(REG_FRAMES, (offset < 0) ? 16'h0000 : 16'h0001);
      end
      check_packets(3, 0);

      // Core reset in mid-frame. The copy keeps the count during the reset,
      // and the first read after it must find the count cleared.
      start_stream(-1, plain_frame(64, 8));
      wait_frames(3);
      wait_cycles(200);
      core_reset_assert();
      reg_expect(REG_FRAMES, 16'd3);
      drop_stimulus();
      queue_idle(2);
      start_stream(2, plain_frame(64, 8));
      core_reset_release();
      reg_expect(REG_FRAMES, 16'h0000);
      wait_stream();
      wait_quiet();
      check_packets(4, 0);
      settle();
      reg_expect(REG_FRAMES, 16'd2);

      // ring reset, read in the first frame the node can take
      ring_reset_assert();
      wait_ring(4);
      ring_reset_release(1'b0);
      ring_idle(2);
      ring_frame(ring_word(4'd0, 1'b0, 1'b0, REG_FRAMES, 16'h0000), ring_word(4'd0, 1'b0, 1'b1, REG_FRAMES, 16'd2));

      // the same in mid-traffic
      start_stream(4, plain_frame(64, 8));
      wait_frames(2);
      ring_reset_assert();
      wait_ring(4);
      ring_reset_release(1'b0);
      ring_idle(2);
      ring_frame(ring_word(4'd0, 1'b0, 1'b0, REG_FRAMES, 16'h0000), 28'h040_0000, 28'h060_0000);
      wait_stream();
      wait_quiet();
      check_packets(4, 0);
      settle();
      reg_expect(REG_FRAMES, 16'd6);

      // A ring reset inside a core reset leaves the copy at its reset value,
      // since no copy is taken while the core is in reset.
      core_reset_assert();
      reg_expect(REG_FRAMES, 16'd6);
      ring_reset_pulse(4);
      reg_expect(REG_FRAMES, 16'h0000);
      core_reset_release();
      settle();
      reg_expect(REG_FRAMES, 16'h0000);

      // frames that lose beats at the full FIFO
      stalled_stream(2, 200, 40);
      check_drops(1, 232);
      check_packets(1, 1, 232);
      settle();
      reg_expect(REG_FRAMES, 16'd2);
      stalled_stream(3, 480, 40);
      check_drops(1, 0);
      check_packets(2, 0);
      settle();
      reg_expect(REG_FRAMES, 16'd2);
      stalled_stream(3, 472, 40);
      check_drops(2, 32);
      check_packets(1, 2, 32);
      settle();
      reg_expect(REG_FRAMES, 16'd3);

      // Wrap. Each frame is cut short after pixel 0 by the next one, two
      // cycles later, so every frame start but the first sends a closing
      // beat. The idle cycle is a line gap, and GAPS saturates on the way.
      // One stall leaves a beat of backlog, and the FIFO then holds one beat
      // throughout instead of changing at every edge, which keeps the
      // register history of the bench short.
      clear_status();
      single           = plain_frame(64, 8);
      single.count     = 1;
      single.frame_gap = 1;
      start_stream(65536, single);
      wait_cycles(100);
      sink(READY_PERIODIC, 2, 100, 1);
      wait_stream();
      wait_quiet();
      wait_commit_done();
      settle();
      reg_expect(REG_FRAMES, 16'hFFFF);
      queue_frame(single);
      wait_quiet();
      settle();
      reg_expect(REG_FRAMES, 16'h0000);
      queue_frame(plain_frame(64, 8));
      wait_quiet();
      check_packets(1, 65537, 1);
      settle();
      reg_expect(REG_FRAMES, 16'h0002);
      reg_expect(REG_GAPS, 16'hFFFF);
      status_expect((16'h0001 << ST_SHORT) | (16'h0001 << ST_GAP));
    endfunction

    function void plan_silent();
      config_t c;
      bring_up();

      c = make_config(32, 4, 16'h1000, 4'd12);
      commit(c);
      start_stream(3, plain_frame(32, 4));
      wait_stream();

      // silent frames in a running session
      start_stream(3, plain_frame(32, 4, MODE_ZERO));
      wait_stream();
      wait_quiet();
      wait_commit_done();

      // silent session, then faint input
      commit(c, 3'b010);
      start_stream(4, plain_frame(32, 4, MODE_ZERO));
      wait_stream();
      start_stream(3, plain_frame(32, 4, MODE_FAINT));
      wait_stream();
      start_stream(3, plain_frame(32, 4));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      reg_expect(REG_CTRL, 16'h0001);
    endfunction

    // Frames of 150 samples with 90 idle cycles after each. Every frame is cut
    // short by the next, so its pixel-0 beat carries a mark, and axis_tready
    // low for 32 cycles from that beat's arrival lifts the occupancy by one
    // at every edge from 0 to 32. Each round clears in the drain of one such
    // frame and reads a copy of a later one while it climbs.
    function void plan_fifo_mark();
      frame_options_t options;
      int             period;
      bring_up();

      clear_status();
      options           = plain_frame(64, 8);
      options.count     = 150;
      options.frame_gap = 90;
      period            = options.count + options.frame_gap;
      start_stream(-1, options);
      wait_commit_done();

      // Each round moves the frames by three cycles against the status
      // handshake, so that the copies meet the climb at other points.
      for (int round = 0; round < 12; round++) begin
        queue_idle(3);

        // clearing edge 2 to 8 edges before the FIFO has drained
        write_config(CONFIG_DEFAULT, 3'b100);
        wait_frames(1);
        stall_at_pixel(0, 32);
        send_commit(40, 48);
        reg_read(REG_FIFO);
        wait_commit_done();

        // climb of the frame after the next one, read later in each round
        wait_frames(1);
        sink_hold(1 + period + ARRIVAL, 32);
        wait_cycles(170);
        reg_read(REG_FIFO);
      end
      stop_stream();
      wait_quiet();
      check_fifo_reads(6, 12);
      status_expect((16'h0001 << ST_SHORT) | (16'h0001 << ST_GAP));
      reg_expect_model(REG_GAPS);
    endfunction

    function void plan_disable_cut();
      config_t        off;
      frame_options_t cut;
      frame_options_t spaced;
      frame_options_t skewed;
      bring_up();

      start_stream(1, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      check_packets(1, 0);

      // Frame A of 300 samples, then frame B with no gap, whose start applies
      // ENABLE = 0. The commit takes effect while A streams. A's packet ends
      // with a closing beat that arrives where B's pixel 0 would have, and
      // nothing follows while ENABLE stays 0. The frame after B has lane 3
      // one sample late, which no check may see with ENABLE at 0.
      off              = CONFIG_DEFAULT;
      off.enable       = 1'b0;
      cut              = plain_frame(64, 8);
      cut.count        = 300;
      spaced           = plain_frame(64, 8);
      spaced.frame_gap = 20;
      skewed           = spaced;
      skewed.skew_lane = 3;
      write_config(off);
      queue_idle(60);
      queue_frame(cut);
      queue_frame(spaced);
      queue_frame(skewed);
      start_stream(14, spaced);
      send_commit_probed(180, 288);
      wait_stream();
      wait_quiet();
      wait_commit_done();
      check_closing(ARRIVAL + 1, 1);
      check_packets(0, 1, 300);
      status_expect(16'h0000);
      reg_expect(REG_ACT_GAIN, 16'h0008);
      reg_expect(REG_FRAMES, 16'd2);

      // Enabled again, the first packet opens with its pixel-0 beat. PENDING
      // must clear within 6 ring_clk cycles of the apply edge.
      commit(CONFIG_DEFAULT);
      wait_copy_window();
      queue_idle(200);
      start_stream(2, plain_frame(64, 8));
      read_pending_after_apply(7);
      wait_stream();
      wait_quiet();
      wait_commit_done();
      check_packets(2, 0);

      // The same cut with axis_tready low from 32 edges before the closing
      // beat's arrival to 10 edges after it. The FIFO is full at the arrival,
      // and the closing beat is written at the first edge with axis_tready
      // high, behind 32 beats.
      write_config(off);
      queue_frame(cut);
      start_stream(4, spaced);
      wait_frames(1);
      stall_at_pixel(cut.count - 32, 32 + 11);
      send_commit(COPY_BOUND + APPLY_DELAY + 8, 288);
      wait_stream();
      wait_quiet();
      wait_commit_done();
      check_closing(ARRIVAL + 12 + 32, 1);
      check_drops(0);
      check_packets(0, 1, 300);
      status_expect(16'h0000);

      commit(CONFIG_DEFAULT);
      wait_copy_window();
      start_stream(2, plain_frame(64, 8));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      check_packets(2, 0);

      // Pixel N - 1 of a frame discarded at the full FIFO, with axis_tready
      // low up to its arrival. Its closing beat finds no room, and is written
      // at the next edge, in the gap before the next frame. The gap outlasts
      // the drain of the FIFO, so that a mark on the next pixel-0 beat would
      // send the closing beat later.
      spaced.frame_gap = 60;
      start_stream(3, spaced);
      wait_frames(1);
      stall_at_pixel(472, 40);
      wait_stream();
      wait_quiet();
      check_closing(ARRIVAL + 512 + 1 + 32, 0);
      check_drops(1, 504);
      check_packets(2, 1, 504);
      status_expect(16'h0001 << ST_OVERFLOW);
    endfunction

    // Each scenario starts from a ring reset, which clears the ring domain's
    // COMMIT_DROPPED of the one before. The commit of D = 32 and L = 4 has
    // been copied and waits when rst_n falls. The core reset drops it, and
    // the frame after the reset must be tracked with the defaults, wherever
    // it starts.
    function void plan_core_reset_commit();
      real widths [2];
      bring_up();

      widths = '{1.0, 30.0};
      foreach (widths[w])
        for (int offset = 6; offset <= 20; offset++) begin
          ring_reset_pulse(4);
          commit(make_config(32, 4));
          wait_copy_window();
          core_pulse_frame(widths[w], offset, plain_frame(64, 8));
          wait_quiet();
          check_packets(1, 0);
          settle();
          reg_expect(REG_STATUS, 16'h0001 << ST_DROPPED);
          reg_expect(REG_COMMIT, 16'h0000);
          reg_expect(REG_ACT_DEPTH, 16'd64);
          reg_expect(REG_ACT_LINES, 16'd8);
          add(STEP_SCENARIO_END);
        end
    endfunction

    // A commit with CLEAR over LONG_FRAME and DROPPED = 3, cut by a ring reset
    // in its first five clk cycles. Every point starts from a core reset, so
    // that a CLEAR that acted at the point before leaves nothing behind.
    function void plan_ring_reset_copy();
      frame_options_t long_frame;
      bring_up();

      long_frame       = plain_frame(64, 8);
      long_frame.count = 512 + 3;
      for (int phase = 0; phase < 3; phase++)
        for (int step = 0; step <= 36; step++) begin
          core_reset_pulse(16);
          queue_frame(long_frame);
          wait_quiet();
          if (phase == 0 && step == 0) begin
            settle();
            status_expect(16'h0001 << ST_LONG);
            reg_expect(REG_DROPPED, 16'd3);
          end
          write_config(CONFIG_DEFAULT, 3'b100);
          reset_copy_point(0.25 + step, phase);
        end
    endfunction

    // Frame A of D = 8 and L = 4 breaks off after pixel 21, inside line 2.
    // Frame B follows at once without lane 1 and applies ENABLE = 0, so the
    // missing sample is neither a gap nor a lockstep fault.
    function void plan_enable_gap();
      config_t        off;
      frame_options_t frame_a;
      frame_options_t frame_b;
      bring_up();

      commit(make_config(8, 4));
      wait_copy_window();
      start_stream(2, plain_frame(8, 4));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      check_packets(2, 0);
      status_expect(16'h0000);
      reg_expect(REG_ACT_DEPTH, 16'd8);

      // copy as frame A starts, apply at frame B
      off                  = make_config(8, 4);
      off.enable           = 1'b0;
      frame_a              = plain_frame(8, 4);
      frame_a.count        = 22;
      frame_b              = plain_frame(8, 4);
      frame_b.missing_lane = 1;
      write_config(off);
      queue_idle(180);
      queue_frame(frame_a);
      queue_frame(frame_b);
      send_commit(1.0, 7.0);
      wait_quiet();
      wait_commit_done();
      check_closing(ARRIVAL + 1, 1);
      check_packets(0, 1, 22);
      status_expect(16'h0000);
      reg_expect(REG_GAPS, 16'd0);
      reg_expect(REG_ACT_GAIN, 16'h0008);

      // enabled again
      commit(make_config(8, 4));
      wait_copy_window();
      start_stream(2, plain_frame(8, 4));
      wait_stream();
      wait_quiet();
      wait_commit_done();
      check_packets(2, 0);
      status_expect(16'h0000);
    endfunction
  endclass

  // ==========================================================================
  // Register value history
  // ==========================================================================

  // Each entry is a register value that took effect at some time between
  // early and late. A read at time t may return the newest value settled by t
  // or any later value that had begun.
  class value_history;
    realtime     early [$];
    realtime     late  [$];
    logic [15:0] value [$];

    function void push(input logic [15:0] new_value, input realtime t_early, input realtime t_late);
      if (value.size() > 0 && value[$] === new_value)
        return;
      early.push_back(t_early);
      late.push_back(t_late);
      value.push_back(new_value);
      if (value.size() > 256)
        prune(t_early - 20000.0);
    endfunction

    function void prune(input realtime horizon);
      int keep;
      keep = 0;
      for (int i = 0; i < value.size(); i++)
        if (late[i] < horizon)
          keep = i;
      repeat (keep) begin
        void'(early.pop_front());
        void'(late.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function logic [15:0] current();
      return value[$];
    endfunction

    function bit accepts(input logic [15:0] seen, input logic [15:0] mask, input realtime t, input realtime slack);
      int settled;
      settled = 0;
      for (int i = 0; i < value.size(); i++)
        if (late[i] <= t)
          settled = i;
      for (int i = settled; i < value.size(); i++)
        if ((i == settled || early[i] <= t + slack) && ((value[i] ^ seen) & mask) == 16'h0000)
          return 1'b1;
      return 1'b0;
    endfunction

    function string describe(input realtime t, input realtime slack);
      string text;
      int    settled;
      settled = 0;
      for (int i = 0; i < value.size(); i++)
        if (late[i] <= t)
          settled = i;
      text = $sformatf("0x%04h", value[settled]);
      for (int i = settled + 1; i < value.size(); i++)
        if (early[i] <= t + slack)
          text = {text, $sformatf(" or 0x%04h", value[i])};
      return text;
    endfunction
  endclass

  // ==========================================================================
  // Ring transaction
  // ==========================================================================

  class ring_transfer;
    logic [27:0]  word;
    int           bits;
    int           first_edge;
    bit           taken;
    logic [27:0]  expected;
    logic [27:0]  care;
    value_history history;
    logic [15:0]  data_mask;
    realtime      read_time;
    int           reply_edge;
    bit           done;
    bit           lost;
    logic [27:0]  reply;

    function new(input logic [27:0] frame_word, input int frame_bits);
      word       = frame_word;
      bits       = frame_bits;
      first_edge = -1;
      taken      = 1'b0;
      expected   = '0;
      care       = '0;
      history    = null;
      data_mask  = '0;
      read_time  = 0.0;
      reply_edge = -1;
      done       = 1'b0;
      lost       = 1'b0;
      reply      = '0;
    endfunction
  endclass

endpackage
