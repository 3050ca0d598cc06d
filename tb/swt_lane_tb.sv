// ----------------------------------------------------------------------------
// swt_lane_tb.sv  Self-checking lane bench against the reference model
// ----------------------------------------------------------------------------

module swt_lane_tb;

  import swt_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        in_valid  = 1'b0;
  logic [23:0] in_data   = '0;
  logic [8:0]  seq_addr  = '0;
  logic        seq_sof   = 1'b0;
  logic        seq_sol   = 1'b0;
  logic        seq_tail  = 1'b0;
  logic        seq_last  = 1'b0;
  logic [1:0]  seq_hist  = '0;
  logic [15:0] cfg_recip = 16'h1000;
  logic [3:0]  cfg_gain  = 4'd8;
  logic        scan_en   = 1'b0;
  logic [3:0]  scan_in   = '0;
  logic        out_valid;
  logic [15:0] out_disp;
  logic        out_sof;
  logic        out_last;
  logic        sts_sat;
  logic [3:0]  scan_out;

  swt_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .seq_addr  (seq_addr),
    .seq_sof   (seq_sof),
    .seq_sol   (seq_sol),
    .seq_tail  (seq_tail),
    .seq_last  (seq_last),
    .seq_hist  (seq_hist),
    .cfg_recip (cfg_recip),
    .cfg_gain  (cfg_gain),
    .out_valid (out_valid),
    .out_disp  (out_disp),
    .out_sof   (out_sof),
    .out_last  (out_last),
    .sts_sat   (sts_sat),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clock and run options
  // ==========================================================================

  localparam logic [15:0] DEFAULT_RECIP   = 16'h1000;
  localparam logic [3:0]  DEFAULT_GAIN    = 4'd8;
  localparam int          WATCHDOG_CYCLES = 40000;
  localparam int          REPORT_LIMIT    = 10;

  real   period_ns = 7.5;
  string test      = "workload";
  int    seed      = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog after %0d cycles, test=%s", WATCHDOG_CYCLES, test);
    $finish;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state;

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % longint'(high - low + 1));
  endfunction

  function automatic real random_real();
    return real'(random_next() >> 11) / 9007199254740992.0;
  endfunction

  // idle cycles, none half of the time
  function automatic int random_gap(input int longest);
    if (longest <= 0 || random_range(0, 1) == 0)
      return 0;
    return random_range(1, longest);
  endfunction

  // ==========================================================================
  // Scene
  // ==========================================================================

  typedef enum int {ECHO, NOISE, EXTREME} style_t;

  style_t scene_style = ECHO;
  real    scene_slope = 0.0;
  real    scene_amplitude [512];
  real    scene_phase     [512];
  real    scene_drift     [512];
  real    scene_noise     [512];
  int     scene_kind      [512];

  function automatic logic [11:0] quantize(input real value);
    int level;
    level = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (level > 2047)
      level = 2047;
    if (level < -2048)
      level = -2048;
    return 12'(level);
  endfunction

  // Echoes of random strength with a random axial phase slope and a
  // per-pixel phase drift from frame to frame.
  function automatic void scene_new(input style_t style, input int depth, input real drift_limit);
    scene_style = style;
    scene_slope = (random_real() - 0.5) * 1.6;
    for (int p = 0; p < 512; p++) begin
      real strength;
      strength             = random_real();
      scene_amplitude[p]   = 2047.0 * strength * strength;
      scene_phase[p]       = random_real() * 6.283185307;
      scene_drift[p]       = (random_real() - 0.5) * 2.0 * drift_limit;
      scene_noise[p]       = random_range(0, 3) == 0 ? random_real() * 600.0 : random_real() * 12.0;
      scene_kind[p]        = (p / depth) % 4;
    end
  endfunction

  function automatic logic [23:0] scene_sample(input int pixel, input int position);
    real angle;
    real level_i;
    real level_q;

    case (scene_style)
      NOISE:
        return 24'(random_next());

      // the lines cycle through the four corner cases of the input range
      EXTREME: begin
        case (scene_kind[pixel])
          0:       return {12'h800, 12'h800};
          1:       return {random_range(0, 1) ? 12'h800 : 12'h7ff, random_range(0, 1) ? 12'h800 : 12'h7ff};
          2:       return random_range(0, 1) ? {12'h800, 12'h800} : {12'h7ff, 12'h7ff};
          default: return {12'h7ff, 12'h800};
        endcase
      end

      default: begin
        angle   = scene_phase[pixel] + scene_slope * position;
        level_i = scene_amplitude[pixel] * $cos(angle) + scene_noise[pixel] * (random_real() - 0.5) * 2.0;
        level_q = scene_amplitude[pixel] * $sin(angle) + scene_noise[pixel] * (random_real() - 0.5) * 2.0;
        return {quantize(level_i), quantize(level_q)};
      end
    endcase
  endfunction

  function automatic void scene_advance();
    for (int p = 0; p < 512; p++)
      scene_phase[p] += scene_drift[p];
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    int          edge_number;
    int          frame;
    int          pixel;
    logic [15:0] disp;
    logic        sof;
    logic        last;
    logic        sat;
    bit          compare;
  } result_t;

  result_t     expected [$];
  int          checked        = 0;
  int          compared       = 0;
  int          held_high      = 0;
  int          held_low       = 0;
  int          errors         = 0;
  string       first_error    = "";
  int          reset_edge     = 0;
  bit          release_due    = 1'b0;
  logic [15:0] held_disp      = '0;
  logic        held_sof       = 1'b0;
  logic        held_last      = 1'b0;
  logic        held_sat       = 1'b0;

  function automatic void mismatch(input string what, input int frame, input int pixel, input string wanted, input string seen);
    string line;
    line = $sformatf("cycle %0d frame %0d pixel %0d: %s expected %s got %s", edge_count, frame, pixel, what, wanted, seen);
    errors++;
    if (errors == 1)
      first_error = line;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH %s", line);
  endfunction

  function automatic string outputs_text();
    return $sformatf("valid=%b disp=%h sof=%b last=%b sat=%b", out_valid, out_disp, out_sof, out_last, sts_sat);
  endfunction

  function automatic void hold_outputs();
    held_disp = out_disp;
    held_sof  = out_sof;
    held_last = out_last;
    held_sat  = sts_sat;
  endfunction

  // Outputs are judged half a cycle after each edge, every cycle.
  function automatic void check_outputs();
    result_t result;

    // reset
    if (!rst_n) begin
      if (edge_count > reset_edge && {out_valid, out_disp, out_sof, out_last, sts_sat} !== '0)
        mismatch("output in reset", -1, -1, "all zero", outputs_text());
      held_disp = '0;
      held_sof  = 1'b0;
      held_last = 1'b0;
      held_sat  = 1'b0;
      return;
    end

    // result due at this edge
    if (expected.size() != 0 && expected[0].edge_number == edge_count) begin
      result = expected.pop_front();
      checked++;
      if (out_valid !== 1'b1)
        mismatch("missing result", result.frame, result.pixel, "valid=1", outputs_text());
      else if (out_sof !== result.sof || out_last !== result.last)
        mismatch("markers", result.frame, result.pixel, $sformatf("sof=%b last=%b", result.sof, result.last), outputs_text());
      else if (result.compare && (out_disp !== result.disp || sts_sat !== result.sat))
        mismatch("result", result.frame, result.pixel, $sformatf("disp=%h sat=%b", result.disp, result.sat), outputs_text());
      if (result.compare) begin
        compared++;
        held_high += int'(result.sat && !result.disp[15]);
        held_low  += int'(result.sat && result.disp[15]);
      end
      hold_outputs();
      return;
    end

    if (expected.size() != 0 && expected[0].edge_number < edge_count) begin
      mismatch("bench schedule", expected[0].frame, expected[0].pixel, "result in order", "result overtaken");
      void'(expected.pop_front());
    end

    // no result: valid low, values held
    if (out_valid !== 1'b0) begin
      mismatch("unexpected valid", -1, -1, "valid=0", outputs_text());
      hold_outputs();
    end else if (out_disp !== held_disp || out_sof !== held_sof || out_last !== held_last || sts_sat !== held_sat) begin
      mismatch("held outputs", -1, -1, $sformatf("disp=%h sof=%b last=%b sat=%b", held_disp, held_sof, held_last, held_sat),
               outputs_text());
      hold_outputs();
    end
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef struct {
    int          depth;
    int          lines;
    int          count;
    logic [15:0] recip;
    logic [3:0]  gain;
    int          frame_gap;
    int          line_gap;
    int          hole;
    int          reset_at;
  } frame_t;

  swt_lane_model model         = new;
  int            history       = 0;
  int            frame_number  = 0;
  int            last_sof_edge = -1000;

  function automatic frame_t region(input int depth, input int lines);
    frame_t frame;
    frame.depth     = depth;
    frame.lines     = lines;
    frame.count     = depth * lines;
    frame.recip     = DEFAULT_RECIP;
    frame.gain      = DEFAULT_GAIN;
    frame.frame_gap = 0;
    frame.line_gap  = 0;
    frame.hole      = -1;
    frame.reset_at  = -1;
    return frame;
  endfunction

  task automatic cycle();
    @(negedge clk);
    check_outputs();
    if (release_due) begin
      rst_n       = 1'b1;
      release_due = 1'b0;
    end
  endtask

  // The lane reads seq_ only with a valid sample, so idle cycles carry
  // random values there to expose any other use of them.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      cycle();
      in_valid = 1'b0;
      in_data  = 24'(random_next());
      {seq_addr, seq_sof, seq_sol, seq_tail, seq_last, seq_hist} = 15'(random_next());
    end
  endtask

  // The reset is released at the negedge of the next cycle(), so a sample
  // driven there is taken at the first edge after the reset.
  task automatic reset_lane(input int cycles);
    cycle();
    rst_n         = 1'b0;
    in_valid      = 1'b0;
    reset_edge    = edge_count;
    cfg_recip     = DEFAULT_RECIP;
    cfg_gain      = DEFAULT_GAIN;
    history       = 0;
    last_sof_edge = -1000;
    expected.delete();

    idle(cycles);
    release_due   = 1'b1;
  endtask

  // A large RECIP with a moderate GAIN makes the result follow the last
  // bits of the axial phase, which the default configuration hides.
  function automatic void random_configuration(inout frame_t frame);
    case (random_range(0, 3))
      0: begin
        frame.recip = DEFAULT_RECIP;
        frame.gain  = DEFAULT_GAIN;
      end
      1: begin
        frame.recip = 16'(random_range(16'h8000, 16'hffff));
        frame.gain  = 4'(random_range(2, 8));
      end
      2: begin
        frame.recip = 16'(random_range(16'h0100, 16'h3fff));
        frame.gain  = 4'(random_range(6, 15));
      end
      default: begin
        frame.recip = 16'(random_next());
        frame.gain  = 4'(random_next());
      end
    endcase
  endfunction

  task automatic run_frame(input frame_t frame);
    logic [23:0] samples [$];
    logic [15:0] disp [$];
    bit          saturated [$];
    int          total;
    bit          broken;
    bit          short;

    total  = frame.depth * frame.lines;
    short  = frame.count < total;
    broken = frame.hole >= 0;
    for (int p = 0; p < frame.count; p++)
      samples.push_back(scene_sample(p, p % frame.depth));
    scene_advance();

    idle(frame.frame_gap);

    for (int p = 0; p < frame.count; p++) begin
      result_t result;
      int      position;

      position = p % frame.depth;
      if (p > 0 && position == 0)
        idle(random_gap(frame.line_gap));
      if (p > 0 && p - 1 == frame.hole)
        idle(random_range(1, 4));
      if (p == frame.reset_at) begin
        reset_lane(random_range(1, 5));
        frame_number++;
        return;
      end
      cycle();

      // configuration moves with a frame start that is 32 cycles clear of the previous one
      if (p == 0) begin
        if (edge_count + 1 - last_sof_edge >= 32) begin
          cfg_recip = frame.recip;
          cfg_gain  = frame.gain;
        end
        last_sof_edge = edge_count + 1;
        model.frame(samples, frame.depth, frame.lines, history, cfg_recip, cfg_gain, disp, saturated);
      end

      in_valid = 1'b1;
      in_data  = samples[p];
      seq_addr = 9'(p);
      seq_sof  = p == 0;
      seq_sol  = position == 0;
      seq_tail = position >= frame.depth - 3;
      seq_last = p == total - 1;
      seq_hist = 2'(history);

      // results of a broken frame and the last windows of a short one are not specified
      result.edge_number = edge_count + 1 + LANE_LATENCY;
      result.frame       = frame_number;
      result.pixel       = p;
      result.disp        = disp[p];
      result.sof         = p == 0;
      result.last        = p == total - 1;
      result.sat         = saturated[p];
      result.compare     = !broken && !(short && p >= frame.count - 3);
      expected.push_back(result);
    end

    frame_number++;
    if (short || broken)
      history = 0;
    else if (history < 2)
      history++;
  endtask

  task automatic finish_run();
    idle(LANE_LATENCY + 4);
    if (expected.size() != 0)
      mismatch("results never checked", expected[0].frame, expected[0].pixel, "valid=1", "end of run");
    $display("test=%s seed=%0d cycles=%0d frames=%0d results=%0d compared=%0d held_high=%0d held_low=%0d mismatches=%0d",
             test, seed, edge_count, frame_number, checked, compared, held_high, held_low, errors);
    if (errors == 0 && compared > 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: no result was compared");
    else
      $display("BENCH FAIL: %0d mismatches, first at %s", errors, first_error);
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    frame_t frame;
    scene_new(ECHO, 64, 0.3);
    frame = region(64, 8);
    repeat (6)
      run_frame(frame);
  endtask

  task automatic run_lines8();
    frame_t frame;
    scene_new(ECHO, 8, 0.4);
    frame = region(8, 8);
    repeat (5)
      run_frame(frame);

    // new region, new session
    history    = 0;
    frame      = region(8, 4);
    frame.gain = 4'd12;
    repeat (5)
      run_frame(frame);
  endtask

  task automatic run_lines64();
    frame_t frame;
    scene_new(ECHO, 64, 0.3);
    frame          = region(64, 4);
    frame.line_gap = 6;
    repeat (5) begin
      frame.frame_gap = random_gap(30);
      run_frame(frame);
    end
  endtask

  task automatic run_region28();
    frame_t frame;
    scene_new(ECHO, 28, 0.3);
    frame = region(28, 1);
    repeat (8)
      run_frame(frame);

    history = 0;
    scene_new(NOISE, 14, 0.0);
    frame = region(14, 2);
    repeat (6)
      run_frame(frame);
  endtask

  task automatic run_fullscale();
    frame_t frame;
    scene_new(EXTREME, 16, 0.0);
    frame      = region(16, 4);
    frame.gain = 4'd15;
    repeat (6)
      run_frame(frame);
  endtask

  task automatic run_sessions();
    frame_t frame;
    scene_new(ECHO, 32, 0.5);
    frame = region(32, 2);
    repeat (4)
      run_frame(frame);

    history = 0;
    repeat (3)
      run_frame(frame);
  endtask

  task automatic run_config();
    frame_t      frame;
    logic [15:0] recips [8] = '{16'h1000, 16'hffff, 16'h0000, 16'h2345, 16'h0001, 16'h8000, 16'h0c00, 16'h7fff};
    logic [3:0]  gains  [8] = '{4'd8, 4'd15, 4'd0, 4'd4, 4'd15, 4'd11, 4'd1, 4'd13};
    scene_new(ECHO, 32, 0.6);
    scene_slope = 1.3;
    frame = region(32, 2);
    for (int index = 0; index < 8; index++) begin
      frame.recip     = recips[index];
      frame.gain      = gains[index];
      frame.frame_gap = index == 5 ? 7 : 0;
      run_frame(frame);
    end

    // frame starts exactly 32 cycles apart, each with a new configuration
    history = 0;
    frame   = region(8, 4);
    repeat (6) begin
      random_configuration(frame);
      run_frame(frame);
    end
  endtask

  task automatic run_saturate();
    frame_t frame;
    scene_new(ECHO, 16, 0.0);
    scene_slope = 0.0;
    for (int p = 0; p < 512; p++) begin
      scene_amplitude[p] = 1500.0;
      scene_noise[p]     = 4.0;
      scene_drift[p]     = (0.02 + 0.28 * random_real()) * ((p / 16) % 2 == 0 ? 1.0 : -1.0);
    end
    frame      = region(16, 4);
    frame.gain = 4'd15;
    repeat (7)
      run_frame(frame);

    // every other pixel turns back from its range end
    for (int p = 0; p < 512; p += 2)
      scene_drift[p] = -scene_drift[p];
    repeat (3)
      run_frame(frame);
  endtask

  task automatic run_reset();
    frame_t frame;
    scene_new(ECHO, 32, 0.3);
    frame       = region(32, 4);
    frame.recip = 16'h1800;
    frame.gain  = 4'd10;
    repeat (3)
      run_frame(frame);
    frame.reset_at = random_range(30, 100);
    run_frame(frame);

    // tracking start in the first cycle after the reset, with the defaults
    frame = region(32, 4);
    run_frame(frame);
    frame.recip = 16'h0e00;
    frame.gain  = 4'd9;
    run_frame(frame);
    run_frame(frame);

    // reset with results still in the pipeline
    idle(random_range(1, 15));
    reset_lane(random_range(1, 5));
    frame = region(32, 4);
    repeat (3)
      run_frame(frame);
  endtask

  task automatic run_short();
    frame_t frame;
    scene_new(ECHO, 32, 0.3);
    frame = region(32, 4);
    repeat (3) begin
      frame.frame_gap = random_gap(20);
      run_frame(frame);
    end

    // short frame, then a tracking start
    frame.count = random_range(30, 100);
    run_frame(frame);
    frame.count = 128;
    repeat (2)
      run_frame(frame);

    // frames of two samples and of one, the latter with a gap after it
    frame.count = 2;
    run_frame(frame);
    frame.count = 128;
    repeat (2)
      run_frame(frame);
    frame.count = 1;
    run_frame(frame);
    frame.count     = 128;
    frame.frame_gap = 5;
    repeat (3)
      run_frame(frame);

    // gaps inside a line, the first right after the frame's first pixel
    frame.frame_gap = 0;
    frame.hole      = 0;
    run_frame(frame);
    frame.hole = random_range(0, 3) * 32 + random_range(0, 29);
    run_frame(frame);
    frame.hole = -1;
    repeat (3)
      run_frame(frame);
  endtask

  // Random regions, sessions, gaps, configurations, short frames and resets.
  task automatic run_random();
    while (edge_count < 15000) begin
      frame_t frame;
      int     depth;
      int     lines;
      int     frames;

      case (random_range(0, 3))
        0:       depth = random_range(8, 20);
        1:       depth = random_range(21, 100);
        2:       depth = random_range(101, 512);
        default: depth = 1 << random_range(3, 9);
      endcase
      lines = random_range((28 + depth - 1) / depth, 512 / depth);
      case (random_range(0, 5))
        0:       scene_new(NOISE, depth, 0.0);
        1:       scene_new(EXTREME, depth, 0.0);
        default: scene_new(ECHO, depth, random_real());
      endcase
      frame          = region(depth, lines);
      frame.line_gap = random_range(0, 2) == 0 ? 0 : random_range(1, 8);
      frames         = random_range(1, 5);
      history        = 0;

      for (int index = 0; index < frames; index++) begin
        frame.frame_gap = random_gap(40);
        frame.count     = depth * lines;
        frame.hole      = -1;
        frame.reset_at  = -1;
        if (random_range(0, 1) == 0)
          random_configuration(frame);
        case (random_range(0, 19))
          0:       frame.count    = random_range(1, depth * lines - 1);
          1:       frame.reset_at = random_range(0, depth * lines - 1);
          2:       if (depth > 1) frame.hole = random_range(0, lines - 1) * depth + random_range(0, depth - 2);
          default: ;
        endcase
        if (frame.hole == depth * lines - 1)
          frame.hole = -1;
        run_frame(frame);
      end
    end
  endtask

  initial begin
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 1;

    // initial reset
    reset_edge = 0;
    idle(4);
    release_due = 1'b1;

    case (test)
      "workload":  run_workload();
      "lines8":    run_lines8();
      "lines64":   run_lines64();
      "region28":  run_region28();
      "fullscale": run_fullscale();
      "sessions":  run_sessions();
      "config":    run_config();
      "saturate":  run_saturate();
      "reset":     run_reset();
      "short":     run_short();
      "random":    run_random();
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        $finish;
      end
    endcase

    finish_run();
  end

endmodule
