// ----------------------------------------------------------------------------
// swt_integrator.sv  Displacement scaling and saturating accumulation
// ----------------------------------------------------------------------------

module swt_integrator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clk_stage,
  input  logic               gain_load,
  input  logic [3:0]         cfg_gain,
  input  logic signed [22:0] v_upper,
  input  logic signed [15:0] disp,
  input  logic [1:0]         hist,
  output logic signed [15:0] disp_next,
  output logic               saturated
);

  logic               clk_gain;
  logic [3:0]         gain;
  logic signed [22:0] v;
  logic signed [15:0] inc;
  logic signed [16:0] total;
  logic               outside;

  // --------------------------------------------------------------------------
  // GAIN copy
  // --------------------------------------------------------------------------

  swt_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (gain_load),
    .scan_en   (scan_en),
    .clk_gated (clk_gain)
  );

  always_ff @(posedge clk_gain or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else begin
      gain <= cfg_gain;
    end
  end

  // --------------------------------------------------------------------------
  // Increment
  // --------------------------------------------------------------------------

  // The input already lacks its nine lowest bits, so 24 - GAIN becomes 15 - GAIN.
  assign v = v_upper >>> (4'd15 - gain);

  always_comb begin
    if (v > 23'sd32767) begin
      inc = 16'sd32767;
    end else if (v < -23'sd32768) begin
      inc = -16'sd32768;
    end else begin
      inc = v[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  assign total   = 17'(disp) + 17'(inc);
  assign outside = total[16] != total[15];

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      disp_next <= '0;
      saturated <= 1'b0;
    end else if (hist == 2'd0) begin
      disp_next <= '0;
      saturated <= 1'b0;
    end else begin
      disp_next <= outside ? {total[16], {15{~total[16]}}} : total[15:0];
      saturated <= outside;
    end
  end

endmodule
