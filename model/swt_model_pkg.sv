// ----------------------------------------------------------------------------
// swt_model_pkg.sv  Untimed bit-exact model of the lane arithmetic
// ----------------------------------------------------------------------------

package swt_model_pkg;

  // ==========================================================================
  // Parameters
  // ==========================================================================

  localparam int CORDIC_ITER   = 8;
  localparam int CORDIC_STAGES = (CORDIC_ITER + 1) / 2;
  localparam int LANE_LATENCY  = 17 + CORDIC_STAGES;
  localparam int TOP_LATENCY   = 26 + CORDIC_STAGES;

  localparam int ALPHA [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  function automatic longint rnd(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint high;
    high = (longint'(1) <<< (width - 1)) - 1;
    return clamp(value, -high - 1, high);
  endfunction

  // ==========================================================================
  // CORDIC vectoring
  // ==========================================================================

  function automatic logic signed [15:0] cordic(input logic signed [15:0] x, input logic signed [15:0] y);
    logic signed [19:0] x_acc;
    logic signed [19:0] y_acc;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic        [15:0] z_acc;

    // A zero input has no angle, and the iterations alone would give the
    // sum of the angle table, so the result is forced to 0.
    if (x == 0 && y == 0)
      return 16'sh0000;

    x_acc = 20'(x) <<< 2;
    y_acc = 20'(y) <<< 2;
    z_acc = 16'h0000;

    // quadrant fold
    if (x_acc < 0) begin
      x_acc = -x_acc;
      y_acc = -y_acc;
      z_acc = 16'h8000;
    end

    for (int i = 0; i < CORDIC_ITER; i++) begin
      if (y_acc >= 0) begin
        x_next = x_acc + (y_acc >>> i);
        y_next = y_acc - (x_acc >>> i);
        z_acc  = z_acc + 16'(ALPHA[i]);
      end else begin
        x_next = x_acc - (y_acc >>> i);
        y_next = y_acc + (x_acc >>> i);
        z_acc  = z_acc - 16'(ALPHA[i]);
      end
      x_acc = x_next;
      y_acc = y_next;
    end

    return z_acc;
  endfunction

  // ==========================================================================
  // Frequency correction
  // ==========================================================================

  function automatic logic signed [15:0] correction(input logic signed [15:0] phi_s, input logic signed [15:0] phi_a,
                                                    input logic [15:0] recip, input logic [3:0] gain);
    longint reciprocal;
    longint u;
    longint m;
    longint v;

    reciprocal = longint'(recip);
    u = sat((longint'(phi_a) * reciprocal) >>> 8, 17);
    m = clamp(reciprocal - ((reciprocal * u) >>> 16), 0, 65535);
    v = (longint'(phi_s) * m) >>> (24 - int'(gain));
    return 16'(sat(v, 16));
  endfunction

  // ==========================================================================
  // Lane
  // ==========================================================================

  class swt_lane_model;
    logic [63:0] state [512];

    function new();
      foreach (state[i])
        state[i] = '0;
    endfunction

    function void frame(input logic [23:0] samples[$], input int depth, input int lines, input int hist,
                        input logic [15:0] recip, input logic [3:0] gain,
                        output logic [15:0] disp[$], output bit sat[$]);
      logic [63:0] previous [512];
      longint      ps_re [512];
      longint      ps_im [512];
      longint      pa_re [512];
      longint      pa_im [512];
      int          count;

      count    = samples.size();
      previous = state;
      disp.delete();
      sat.delete();

      // lag-one products
      for (int p = 0; p < count; p++) begin
        longint xi, xq, yi, yq;
        longint ui, uq, wi, wq;
        longint s_re, s_im, a_re, a_im;

        xi = longint'($signed(samples[p][23:12]));
        xq = longint'($signed(samples[p][11:0]));
        yi = longint'($signed(previous[p][63:52]));
        yq = longint'($signed(previous[p][51:40]));

        s_re = xi * yi + xq * yq;
        s_im = xq * yi - xi * yq;

        a_re = 0;
        a_im = 0;
        if (p % depth != 0) begin
          ui   = longint'($signed(samples[p - 1][23:12]));
          uq   = longint'($signed(samples[p - 1][11:0]));
          wi   = longint'($signed(previous[p - 1][63:52]));
          wq   = longint'($signed(previous[p - 1][51:40]));
          a_re = xi * ui + xq * uq + yi * wi + yq * wq;
          a_im = xq * ui - xi * uq + yq * wi - yi * wq;
        end

        ps_re[p] = swt_model_pkg::sat(rnd(s_re, 7), 17);
        ps_im[p] = swt_model_pkg::sat(rnd(s_im, 7), 17);
        pa_re[p] = swt_model_pkg::sat(rnd(a_re, 8), 17);
        pa_im[p] = swt_model_pkg::sat(rnd(a_im, 8), 17);
      end

      for (int p = 0; p < count; p++) begin
        int               position;
        int               line_start;
        longint           ws_re, ws_im, wa_re, wa_im;
        longint           ts_re, ts_im;
        longint           sigma_re, sigma_im;
        longint           total;
        logic signed [15:0] phi_s;
        logic signed [15:0] phi_a;
        logic signed [15:0] increment;
        logic signed [15:0] cumulative;

        position   = p % depth;
        line_start = p - position;

        // axial windows
        ws_re = 0;
        ws_im = 0;
        wa_re = 0;
        wa_im = 0;
        for (int k = (position < 4 ? 0 : position - 4); k <= position + 3 && k < depth; k++) begin
          if (line_start + k < count) begin
            ws_re += ps_re[line_start + k];
            ws_im += ps_im[line_start + k];
            wa_re += pa_re[line_start + k];
            wa_im += pa_im[line_start + k];
          end
        end

        // frame pairs
        sigma_re = swt_model_pkg::sat(rnd(ws_re, 8), 12);
        sigma_im = swt_model_pkg::sat(rnd(ws_im, 8), 12);
        ts_re    = ws_re;
        ts_im    = ws_im;
        if (hist == 2) begin
          ts_re += longint'($signed(previous[p][39:28])) <<< 8;
          ts_im += longint'($signed(previous[p][27:16])) <<< 8;
        end

        // phases and displacement
        phi_s     = cordic(16'(ts_re >>> 5), 16'(ts_im >>> 5));
        phi_a     = cordic(16'(wa_re >>> 4), 16'(wa_im >>> 4));
        increment = correction(phi_s, phi_a, recip, gain);

        // integration and write-back
        if (hist == 0) begin
          state[p] = {samples[p], 40'h0};
          disp.push_back(16'h0000);
          sat.push_back(1'b0);
        end else begin
          total      = longint'($signed(previous[p][15:0])) + longint'(increment);
          cumulative = 16'(swt_model_pkg::sat(total, 16));
          state[p]   = {samples[p], 12'(sigma_re), 12'(sigma_im), cumulative};
          disp.push_back(cumulative);
          sat.push_back(total != longint'(cumulative));
        end
      end
    endfunction
  endclass

endpackage
