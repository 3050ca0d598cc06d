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
  localparam int          CONFIG_SPACING  = 16 + CORDIC_STAGES;
  localparam real         FAINT_SCALE     = 0.05;

  real   period_ns = 7.5;
  string test      = "workload";
  int    seed      = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d cycles, test=%s", WATCHDOG_CYCLES, test);
      $finish;
    end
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

  typedef enum int {ECHO, NOISE, EXTREME, QUIET, FAINT} style_t;

  style_t scene_style     = ECHO;
  real    scene_slope     = 0.0;
  real    scene_loudness  = 0.0;
  int     scene_depth     = 8;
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
    scene_depth = depth;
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

  // Each line is drawn anew for every frame as zero, tiny (|I|, |Q| <= 3),
  // faint or loud. Products of tiny samples round to zero, so a session of
  // zero and tiny lines alone gives both CORDICs a zero input throughout.
  function automatic void scene_quiet_lines();
    for (int start = 0; start < 512; start += scene_depth) begin
      int kind;
      kind = random_real() < scene_loudness ? random_range(2, 3) : random_range(0, 1);
      for (int p = start; p < start + scene_depth && p < 512; p++)
        scene_kind[p] = kind;
    end
  endfunction

  function automatic void scene_quiet(input int depth, input real loudness);
    scene_new(QUIET, depth, 0.4);
    scene_loudness = loudness;
    scene_quiet_lines();
  endfunction

  function automatic logic [23:0] scene_echo(input int pixel, input int position, input real scale);
    real angle;
    real level_i;
    real level_q;
    angle   = scene_phase[pixel] + scene_slope * position;
    level_i = scale * (scene_amplitude[pixel] * $cos(angle) + scene_noise[pixel] * (random_real() - 0.5) * 2.0);
    level_q = scale * (scene_amplitude[pixel] * $sin(angle) + scene_noise[pixel] * (random_real() - 0.5) * 2.0);
    return {quantize(level_i), quantize(level_q)};
  endfunction

  function automatic logic [23:0] scene_sample(input int pixel, input int position);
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

      QUIET: begin
        case (scene_kind[pixel])
          0:       return '0;
          1:       return {12'(random_range(-3, 3)), 12'(random_range(-3, 3))};
          2:       return scene_echo(pixel, position, FAINT_SCALE);
          default: return scene_echo(pixel, position, 1.0);
        endcase
      end

      // small window sums, where the phases follow the last bits of the products
      FAINT:
        return scene_echo(pixel, position, FAINT_SCALE);

      default:
        return scene_echo(pixel, position, 1.0);
    endcase
  endfunction

  function automatic void scene_advance();
    for (int p = 0; p < 512; p++)
      scene_phase[p] += scene_drift[p];
    if (scene_style == QUIET)
      scene_quiet_lines();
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
    int          reset_before;
    bit          restart;
    bit          silent;
  } frame_t;

  typedef struct {
    int          edge_number;
    int          frame;
    logic [15:0] recip;
    logic [3:0]  gain;
  } start_t;

  typedef logic [23:0] sample_list_t [$];

  swt_lane_model model         = new;
  int            history       = 0;
  int            frame_number  = 0;
  start_t        recent_starts [$];

  function automatic frame_t region(input int depth, input int lines);
    frame_t frame;
    frame.depth        = depth;
    frame.lines        = lines;
    frame.count        = depth * lines;
    frame.recip        = DEFAULT_RECIP;
    frame.gain         = DEFAULT_GAIN;
    frame.frame_gap    = 0;
    frame.line_gap     = 0;
    frame.hole         = -1;
    frame.reset_at     = -1;
    frame.reset_before = 0;
    frame.restart      = 1'b1;
    frame.silent       = 1'b0;
    return frame;
  endfunction

  // The lane reads cfg_ only with a frame-start sample, so every other
  // cycle carries random values there.
  task automatic cycle();
    @(negedge clk);
    check_outputs();
    if (release_due) begin
      rst_n       = 1'b1;
      release_due = 1'b0;
    end
    {cfg_recip, cfg_gain} = 20'(random_next());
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
    history       = 0;
    expected.delete();
    recent_starts.delete();

    idle(cycles);
    release_due   = 1'b1;
  endtask

  // A frame start less than CONFIG_SPACING cycles after an earlier one can
  // reach the later stages of that frame, whose results are then not
  // specified unless the two configurations agree.
  function automatic void frame_start(input frame_t frame);
    start_t start;

    start.edge_number = edge_count + 1;
    start.frame       = frame_number;
    start.recip       = frame.recip;
    start.gain        = frame.gain;

    while (recent_starts.size() != 0 && start.edge_number - recent_starts[0].edge_number >= CONFIG_SPACING)
      void'(recent_starts.pop_front());

    foreach (recent_starts[index])
      if (recent_starts[index].recip != frame.recip || recent_starts[index].gain != frame.gain)
        foreach (expected[entry])
          if (expected[entry].frame == recent_starts[index].frame)
            expected[entry].compare = 1'b0;

    recent_starts.push_back(start);
  endfunction

  task automatic run_frame(input frame_t frame, input sample_list_t samples);
    logic [15:0] disp [$];
    bit          saturated [$];
    int          total;
    bit          broken;
    bit          short;

    total  = frame.depth * frame.lines;
    short  = frame.count < total;
    broken = frame.hole >= 0;

    idle(frame.frame_gap);
    if (frame.reset_before > 0)
      reset_lane(frame.reset_before);
    if (frame.restart)
      history = 0;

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

      // configuration with the frame start only
      if (p == 0) begin
        frame_start(frame);
        cfg_recip = frame.recip;
        cfg_gain  = frame.gain;
        model.frame(samples, frame.depth, frame.lines, history, frame.recip, frame.gain, disp, saturated);
        if (frame.silent)
          foreach (disp[index])
            if (disp[index] !== 16'h0000)
              mismatch("model on silent input", frame_number, index, "disp=0000", $sformatf("disp=%h", disp[index]));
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
  // Frame plan
  // ==========================================================================

  // The runs draw their frames and samples ahead, and one loop plays them,
  // so that the simulator builds the frame task once and not at every call.
  frame_t       plan           [$];
  sample_list_t plan_samples   [$];
  int           planned_cycles = 0;

  function automatic void plan_frame(inout frame_t frame);
    sample_list_t samples;
    for (int p = 0; p < frame.count; p++)
      samples.push_back(scene_sample(p, p % frame.depth));
    scene_advance();
    frame.silent = scene_style == QUIET && scene_loudness == 0.0;

    plan.push_back(frame);
    plan_samples.push_back(samples);
    planned_cycles += frame.frame_gap + frame.count;
    frame.restart = 1'b0;
  endfunction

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

  function automatic void fresh_configuration(inout frame_t frame);
    logic [15:0] recip;
    logic [3:0]  gain;
    recip = frame.recip;
    gain  = frame.gain;
    do
      random_configuration(frame);
    while (frame.recip == recip && frame.gain == gain);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  function automatic void plan_workload();
    frame_t frame;
    scene_new(ECHO, 64, 0.3);
    frame = region(64, 8);
    repeat (6)
      plan_frame(frame);
  endfunction

  function automatic void plan_lines8();
    frame_t frame;
    scene_new(ECHO, 8, 0.4);
    frame = region(8, 8);
    repeat (5)
      plan_frame(frame);

    // new region, new session
    frame      = region(8, 4);
    frame.gain = 4'd12;
    repeat (5)
      plan_frame(frame);
  endfunction

  function automatic void plan_lines64();
    frame_t frame;
    scene_new(ECHO, 64, 0.3);
    frame          = region(64, 4);
    frame.line_gap = 6;
    repeat (5) begin
      frame.frame_gap = random_gap(30);
      plan_frame(frame);
    end
  endfunction

  function automatic void plan_region28();
    frame_t frame;
    scene_new(ECHO, 28, 0.3);
    frame = region(28, 1);
    repeat (8)
      plan_frame(frame);

    scene_new(NOISE, 14, 0.0);
    frame = region(14, 2);
    repeat (6)
      plan_frame(frame);
  endfunction

  function automatic void plan_fullscale();
    frame_t      frame;
    logic [15:0] recips [4] = '{16'h0300, 16'h0100, 16'h1000, 16'h0080};
    logic [3:0]  gains  [4] = '{4'd12, 4'd15, 4'd8, 4'd15};
    scene_new(EXTREME, 16, 0.0);
    frame      = region(16, 4);
    frame.gain = 4'd15;
    repeat (6)
      plan_frame(frame);

    // silent input, whose displacement must stay at zero
    scene_quiet(16, 0.0);
    frame = region(16, 4);
    for (int index = 0; index < 6; index++) begin
      frame.recip = recips[index % 4];
      frame.gain  = gains[index % 4];
      plan_frame(frame);
    end

    // lines turning silent, faint or loud from frame to frame
    scene_quiet(16, 0.5);
    frame = region(16, 4);
    repeat (8) begin
      fresh_configuration(frame);
      plan_frame(frame);
    end

    scene_new(FAINT, 32, 0.4);
    frame       = region(32, 16);
    frame.recip = 16'h0100;
    frame.gain  = 4'd15;
    repeat (6)
      plan_frame(frame);
  endfunction

  function automatic void plan_sessions();
    frame_t frame;
    scene_new(ECHO, 32, 0.5);
    frame = region(32, 2);
    repeat (4)
      plan_frame(frame);

    frame.restart = 1'b1;
    repeat (3)
      plan_frame(frame);
  endfunction

  function automatic void plan_config();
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
      plan_frame(frame);
    end

    // back-to-back frames of 28 pixels, each with a new configuration
    scene_new(ECHO, 14, 0.5);
    frame = region(14, 2);
    repeat (8) begin
      fresh_configuration(frame);
      plan_frame(frame);
    end

    scene_new(ECHO, 28, 0.5);
    frame = region(28, 1);
    repeat (8) begin
      fresh_configuration(frame);
      plan_frame(frame);
    end

    // idle cycles with random seq_sof and cfg_ soon after each frame start
    scene_new(ECHO, 8, 0.5);
    frame          = region(8, 4);
    frame.line_gap = 3;
    repeat (8) begin
      fresh_configuration(frame);
      frame.frame_gap = random_gap(3);
      plan_frame(frame);
    end
  endfunction

  function automatic void plan_saturate();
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
      plan_frame(frame);

    // every other pixel turns back from its range end
    for (int p = 0; p < 512; p += 2)
      scene_drift[p] = -scene_drift[p];
    repeat (3)
      plan_frame(frame);
  endfunction

  function automatic void plan_reset();
    frame_t frame;
    scene_new(ECHO, 32, 0.3);
    frame       = region(32, 4);
    frame.recip = 16'h1800;
    frame.gain  = 4'd10;
    repeat (3)
      plan_frame(frame);
    frame.reset_at = random_range(30, 100);
    plan_frame(frame);

    // tracking start in the first cycle after the reset
    frame = region(32, 4);
    plan_frame(frame);
    frame.recip = 16'h0e00;
    frame.gain  = 4'd9;
    plan_frame(frame);
    plan_frame(frame);

    // reset with results still in the pipeline
    frame              = region(32, 4);
    frame.frame_gap    = random_range(1, 15);
    frame.reset_before = random_range(1, 5);
    plan_frame(frame);
    frame.frame_gap    = 0;
    frame.reset_before = 0;
    repeat (2)
      plan_frame(frame);
  endfunction

  function automatic void plan_short();
    frame_t frame;
    scene_new(ECHO, 32, 0.3);
    frame = region(32, 4);
    repeat (3) begin
      frame.frame_gap = random_gap(20);
      plan_frame(frame);
    end

    // short frame, then a tracking start
    frame.count = random_range(30, 100);
    plan_frame(frame);
    frame.count = 128;
    repeat (2)
      plan_frame(frame);

    // frames of two samples and of one, the latter with a gap after it
    frame.count = 2;
    plan_frame(frame);
    frame.count = 128;
    repeat (2)
      plan_frame(frame);
    frame.count = 1;
    plan_frame(frame);
    frame.count     = 128;
    frame.frame_gap = 5;
    repeat (3)
      plan_frame(frame);

    // gaps inside a line, the first right after the frame's first pixel
    frame.frame_gap = 0;
    frame.hole      = 0;
    plan_frame(frame);
    frame.hole = random_range(0, 3) * 32 + random_range(0, 29);
    plan_frame(frame);
    frame.hole = -1;
    repeat (3)
      plan_frame(frame);

    // next frame start with a new configuration at the closest spacing that keeps the old one
    frame.count = CONFIG_SPACING;
    frame.recip = 16'h0c00;
    frame.gain  = 4'd12;
    plan_frame(frame);
    frame.count = 128;
    frame.recip = 16'hffff;
    frame.gain  = 4'd3;
    repeat (3)
      plan_frame(frame);
  endfunction

  // Random regions, sessions, gaps, configurations, short frames and resets.
  function automatic void plan_random();
    while (planned_cycles < 15000) begin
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
      case (random_range(0, 7))
        0:       scene_new(NOISE, depth, 0.0);
        1:       scene_new(EXTREME, depth, 0.0);
        2:       scene_quiet(depth, random_real());
        3:       scene_new(FAINT, depth, random_real());
        default: scene_new(ECHO, depth, random_real());
      endcase
      frame          = region(depth, lines);
      frame.line_gap = random_range(0, 2) == 0 ? 0 : random_range(1, 8);
      frames         = random_range(1, 5);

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
        plan_frame(frame);
      end
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 1;

    case (test)
      "workload":  plan_workload();
      "lines8":    plan_lines8();
      "lines64":   plan_lines64();
      "region28":  plan_region28();
      "fullscale": plan_fullscale();
      "sessions":  plan_sessions();
      "config":    plan_config();
      "saturate":  plan_saturate();
      "reset":     plan_reset();
      "short":     plan_short();
      "random":    plan_random();
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        $finish;
      end
    endcase

    // initial reset
    reset_edge = 0;
    idle(4);
    release_due = 1'b1;

    while (plan.size() != 0)
      run_frame(plan.pop_front(), plan_samples.pop_front());

    finish_run();
  end

endmodule
