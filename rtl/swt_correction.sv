// ----------------------------------------------------------------------------
// swt_correction.sv  Mean-frequency correction of the slow-time phase
// ----------------------------------------------------------------------------

module swt_correction (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         clk_stage,
  input  logic [1:0]         recip_load,
  input  logic [15:0]        cfg_recip,
  input  logic signed [15:0] phi_s,
  input  logic signed [15:0] phi_a,
  output logic signed [22:0] v_upper
);

  logic [1:0]         clk_recip;
  logic [15:0]        recip_first;
  logic [15:0]        recip_second;
  logic signed [31:0] axial_product;
  logic signed [23:0] axial_scaled;
  logic signed [16:0] u;
  logic signed [16:0] not_u;
  logic signed [15:0] phi_s_first;
  logic signed [33:0] m_product;
  logic [15:0]        m;
  logic signed [15:0] phi_s_second;
  logic signed [31:0] v;

  // --------------------------------------------------------------------------
  // RECIP copies
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 2; k++) begin : g_recip_gate
    swt_clock_gate u_gate (
      .clk       (clk),
      .enable    (recip_load[k]),
      .scan_en   (scan_en),
      .clk_gated (clk_recip[k])
    );
  end

  always_ff @(posedge clk_recip[0] or negedge rst_n) begin
    if (!rst_n) begin
      recip_first <= '0;
    end else begin
      recip_first <= cfg_recip;
    end
  end

  always_ff @(posedge clk_recip[1] or negedge rst_n) begin
    if (!rst_n) begin
      recip_second <= '0;
    end else begin
      recip_second <= cfg_recip;
    end
  end

  // --------------------------------------------------------------------------
  // Axial term u
  // --------------------------------------------------------------------------

  assign axial_product = phi_a * $signed({1'b0, recip_first});
  assign axial_scaled  = axial_product[31:8];

  always_comb begin
    if (axial_scaled > 24'sd65535) begin
      u = 17'sd65535;
    end else if (axial_scaled < -24'sd65536) begin
      u = -17'sd65536;
    end else begin
      u = axial_scaled[16:0];
    end
  end

  // The next stage takes ~u, so it is stored inverted.
  always_ff @(posedge clk_stage[0] or negedge rst_n) begin
    if (!rst_n) begin
      not_u       <= '0;
      phi_s_first <= '0;
    end else begin
      not_u       <= ~u;
      phi_s_first <= phi_s;
    end
  end

  // --------------------------------------------------------------------------
  // Mean-frequency reciprocal m
  // --------------------------------------------------------------------------

  // RECIP - floor(RECIP u / 2^16) equals floor((RECIP (2^16 + ~u + 1) + 0xFFFF)
  // / 2^16), which needs one adder tree and no subtractor behind it. As u stays
  // below 2^16 the result is never negative, so only the top end is clamped.
  assign m_product = $signed({1'b0, recip_second}) * not_u
                   + $signed({2'b00, recip_second, recip_second})
                   + 34'sd65535;

  always_ff @(posedge clk_stage[1] or negedge rst_n) begin
    if (!rst_n) begin
      m            <= '0;
      phi_s_second <= '0;
    end else begin
      m            <= m_product[32] ? 16'hFFFF : m_product[31:16];
      phi_s_second <= phi_s_first;
    end
  end

  // --------------------------------------------------------------------------
  // Corrected phase v
  // --------------------------------------------------------------------------

  // GAIN leaves a shift of at least nine bits, so the low nine are dropped.
  assign v = phi_s_second * $signed({1'b0, m});

  always_ff @(posedge clk_stage[2] or negedge rst_n) begin
    if (!rst_n) begin
      v_upper <= '0;
    end else begin
      v_upper <= v[31:9];
    end
  end

endmodule
