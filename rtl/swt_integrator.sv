// ----------------------------------------------------------------------------
// swt_integrator.sv  Displacement scaling and saturating accumulation
// ----------------------------------------------------------------------------

module swt_integrator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               gain_load,
  input  logic [3:0]         gain_in,
  input  logic signed [22:0] v_upper,
  input  logic signed [15:0] disp,
  input  logic [1:0]         hist,
  output logic signed [15:0] disp_next,
  output logic               saturated
);

  logic               clk_gain;
  logic [3:0]         gain;
  logic signed [22:0] v;
  logic               over;
  logic               under;
  logic signed [16:0] total_in;
  logic signed [16:0] total_high;
  logic signed [16:0] total_low;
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
      gain <= gain_in;
    end
  end

  // --------------------------------------------------------------------------
  // Increment and accumulation
  // --------------------------------------------------------------------------

  // The input already lacks its nine lowest bits, so 24 - GAIN becomes 15 - GAIN.
  assign v     = v_upper >>> (4'd15 - gain);
  assign over  = v > 23'sd32767;
  assign under = v < -23'sd32768;

  // The sum is formed for each end of the increment's range beside the
  // sum with the increment itself, so that the range check is not in front
  // of the adder. It lies between the phase register and the output and
  // write registers, which take it at the same edge.
  assign total_in   = 17'(disp) + 17'(signed'(v[15:0]));
  assign total_high = 17'(disp) + 17'sd32767;
  assign total_low  = 17'(disp) - 17'sd32768;
  assign total      = over ? total_high : (under ? total_low : total_in);
  assign outside    = total[16] != total[15];

  always_comb begin
    if (hist == 2'd0) begin
      disp_next = '0;
      saturated = 1'b0;
    end else begin
      disp_next = outside ? {total[16], {15{~total[16]}}} : total[15:0];
      saturated = outside;
    end
  end

endmodule
