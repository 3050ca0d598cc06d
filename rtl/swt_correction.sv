// ----------------------------------------------------------------------------
// swt_correction.sv  Mean-frequency correction of the slow-time phase
// ----------------------------------------------------------------------------

module swt_correction
  import swt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         clk_stage,
  input  logic [1:0]         recip_load,
  input  logic [15:0]        recip,
  input  logic signed [15:0] phi_s,
  input  logic signed [15:0] phi_a,
  output logic signed [22:0] v_upper
);

  // Each product leaves its stage as an unresolved carry-save pair, which
  // the next stage takes as its operand. The pairs are exact modulo these
  // widths, which is all that the later stages need.
  localparam int U_WIDTH = 41;
  localparam int T_WIDTH = 33;
  localparam int P_WIDTH = 32;

  // Radix-4 digit of a multiplier: magnitude one or two, and its sign
  typedef struct packed {
    logic one;
    logic two;
    logic neg;
  } digit_t;

  logic [1:0]               clk_recip;
  logic [15:0]              recip_u;
  logic [15:0]              recip_m;
  tree_rows_t               u_rows;
  tree_pair_t               u_pair;
  logic [15:0]              phi_a_offset;
  logic [U_WIDTH-9:0]       u_sum;
  logic [U_WIDTH-9:0]       u_carry;
  logic                     u_round;
  logic signed [15:0]       phi_s_u;
  logic signed [23:0]       u_wide;
  logic                     u_high;
  logic                     u_low_end;
  tree_rows_t               t_rows;
  tree_pair_t               t_pair;
  logic [16:0]              m_held;
  logic [T_WIDTH-1:0]       t_sum;
  logic [T_WIDTH-1:0]       t_carry;
  logic signed [15:0]       phi_s_m;
  logic [1:0]               m_top;
  logic                     m_round;
  tree_rows_t               p_rows;
  tree_pair_t               p_pair;
  logic [P_WIDTH-1:0]       p_sum;
  logic [P_WIDTH-1:0]       p_carry;
  logic                     wrap;
  logic                     clamp;
  logic [P_WIDTH-1:0]       phase_wide;
  logic [P_WIDTH-1:0]       p_first;
  logic [P_WIDTH-1:0]       p_second;
  logic [P_WIDTH-1:0]       p_third;

  // Digit from multiplier bits 2k + 1, 2k and 2k - 1
  function automatic digit_t digit(input logic [2:0] bits);
    digit_t d;

    d.one = bits[1] ^ bits[0];
    d.two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    d.neg = bits[2];
    return d;
  endfunction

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
      recip_u <= '0;
    end else begin
      recip_u <= recip;
    end
  end

  always_ff @(posedge clk_recip[1] or negedge rst_n) begin
    if (!rst_n) begin
      recip_m <= '0;
    end else begin
      recip_m <= recip;
    end
  end

  // --------------------------------------------------------------------------
  // Axial product phi_a RECIP
  // --------------------------------------------------------------------------

  // One row per RECIP bit. Each row holds phi_a with its sign bit inverted,
  // which adds 2^15 to it, and the last row takes all those offsets back.
  assign phi_a_offset = {~phi_a[15], phi_a[14:0]};

  always_comb begin
    logic [15:0] multiple;

    u_rows = '{default: '0};
    for (int i = 0; i < 16; i++) begin
      multiple  = recip_u[i] ? phi_a_offset : 16'h8000;
      u_rows[i] = tree_row_t'(multiple) << i;
    end
    u_rows[16] = -(tree_row_t'(1) << 15) * tree_row_t'(16'hFFFF);
  end

  assign u_pair = reduce(u_rows, 17);

  always_ff @(posedge clk_stage[0] or negedge rst_n) begin
    if (!rst_n) begin
      u_sum   <= '0;
      u_carry <= '0;
      u_round <= 1'b0;
      phi_s_u <= '0;
    end else begin
      u_sum   <= u_pair[0][U_WIDTH-1:8];
      u_carry <= u_pair[1][U_WIDTH-1:8];
      u_round <= 1'((9'(u_pair[0][7:0]) + 9'(u_pair[1][7:0])) >> 8);
      phi_s_u <= phi_s;
    end
  end

  // --------------------------------------------------------------------------
  // Mean-frequency reciprocal m
  // --------------------------------------------------------------------------

  // u is held only when it leaves 17 bits, and m is then known from RECIP:
  // 1 at the top end (0 for RECIP = 0) and min(2 RECIP, 65535) at the bottom.
  assign u_wide    = 24'(u_sum) + 24'(u_carry) + 24'(u_round);
  assign u_high    = u_wide > 24'sd65535;
  assign u_low_end = u_wide < -24'sd65536;

  // T = RECIP 2^16 + 0xFFFF - RECIP u, so that m = T >> 16. With -u taken as
  // ~sum + 1 + ~carry + 1 - round, T is RECIP times each inverted vector, by
  // radix-4 digits of RECIP, plus 2 RECIP + round. A negative digit's row is
  // ~row + 1, and the two vectors' +1 of digit k meet at bit 2k + 1.
  always_comb begin
    logic [T_WIDTH-1:0] sum_inverted;
    logic [T_WIDTH-1:0] carry_inverted;
    logic [T_WIDTH-1:0] recip_inverted;
    logic [T_WIDTH-1:0] sum_multiple;
    logic [T_WIDTH-1:0] carry_multiple;
    logic [T_WIDTH-1:0] negations;
    logic [18:0]        recip_bits;
    digit_t             d;

    sum_inverted   = ~u_sum;
    carry_inverted = ~u_carry;
    recip_inverted = ~T_WIDTH'(recip_m);
    recip_bits     = {2'b00, recip_m, 1'b0};
    negations      = '0;
    t_rows         = '{default: '0};
    for (int k = 0; k < 9; k++) begin
      d              = digit(recip_bits[2*k +: 3]);
      sum_multiple   = d.one ? sum_inverted : (d.two ? sum_inverted << 1 : '0);
      carry_multiple = d.one ? carry_inverted : (d.two ? carry_inverted << 1 : '0);
      t_rows[k]      = tree_row_t'(T_WIDTH'((d.neg ? ~sum_multiple : sum_multiple) << (2 * k)));
      t_rows[9 + k]  = tree_row_t'(T_WIDTH'((d.neg ? ~carry_multiple : carry_multiple) << (2 * k)));
      negations[2*k+1] = d.neg;
    end
    t_rows[18] = tree_row_t'(negations);
    t_rows[19] = u_round ? tree_row_t'(recip_inverted) : '0;
    t_rows[20] = tree_row_t'({recip_m, 16'hFFFF});
    t_rows[21] = tree_row_t'({recip_m, u_round});
  end

  assign t_pair = reduce(t_rows, 22);

  always_comb begin
    if (u_high) begin
      m_held = {16'd0, recip_m != 16'd0};
    end else begin
      m_held = recip_m[15] ? 17'h0FFFF : {recip_m, 1'b0};
    end
  end

  always_ff @(posedge clk_stage[1] or negedge rst_n) begin
    if (!rst_n) begin
      t_sum   <= '0;
      t_carry <= '0;
      phi_s_m <= '0;
    end else begin
      t_sum   <= (u_high || u_low_end) ? {m_held, 16'd0} : t_pair[0][T_WIDTH-1:0];
      t_carry <= (u_high || u_low_end) ? '0 : t_pair[1][T_WIDTH-1:0];
      phi_s_m <= phi_s_u;
    end
  end

  // --------------------------------------------------------------------------
  // Corrected phase phi_s m
  // --------------------------------------------------------------------------

  // m is t_sum[32:16] + t_carry[32:16] + the carry out of the low halves,
  // less 2^17 when that sum wraps. The wrap and the clamp at 65535 are found
  // beside the product.
  assign m_round = 1'((17'(t_sum[15:0]) + 17'(t_carry[15:0])) >> 16);
  assign m_top   = 2'((18'(t_sum[32:16]) + 18'(t_carry[32:16]) + 18'(m_round)) >> 16);

  // Radix-4 digits of phi_s times each 17-bit vector. Each row holds its
  // signed multiple with the sign bit inverted, which adds 2^18, and a
  // negative multiple is ~multiple + 1 with the two vectors' +1 of digit k
  // meeting at bit 2k + 1. The constant row takes the 2^18 offsets back.
  localparam tree_row_t P_OFFSET = -(tree_row_t'(1) << 18) * tree_row_t'(48'h5555) * 2;

  always_comb begin
    logic [18:0] sum_multiple;
    logic [18:0] carry_multiple;
    logic [18:0] sum_signed;
    logic [18:0] carry_signed;
    logic [16:0] negations;
    logic [16:0] phase_bits;
    digit_t      d;

    phase_bits = {phi_s_m, 1'b0};
    negations  = '0;
    p_rows     = '{default: '0};
    for (int k = 0; k < 8; k++) begin
      d              = digit(phase_bits[2*k +: 3]);
      sum_multiple   = d.one ? 19'(t_sum[32:16]) : (d.two ? 19'(t_sum[32:16]) << 1 : '0);
      carry_multiple = d.one ? 19'(t_carry[32:16]) : (d.two ? 19'(t_carry[32:16]) << 1 : '0);
      sum_signed     = d.neg ? ~sum_multiple : sum_multiple;
      carry_signed   = d.neg ? ~carry_multiple : carry_multiple;
      p_rows[k]      = tree_row_t'({~sum_signed[18], sum_signed[17:0]}) << (2 * k);
      p_rows[8 + k]  = tree_row_t'({~carry_signed[18], carry_signed[17:0]}) << (2 * k);
      negations[2*k+1] = d.neg;
    end
    p_rows[16] = tree_row_t'(negations);
    p_rows[17] = m_round ? tree_row_t'(P_WIDTH'(phi_s_m)) : '0;
    p_rows[18] = P_OFFSET;
  end

  assign p_pair = reduce(p_rows, 19);

  // A clamped m makes the product phi_s 2^16 - phi_s, and a wrapped one
  // takes phi_s 2^17 off it. Both flags settle before the tree, so the
  // choice and one more carry-save level fit behind it.
  assign wrap       = m_top[1];
  assign clamp      = m_top[0];
  assign phase_wide = P_WIDTH'(phi_s_m);
  assign p_first    = clamp ? phase_wide << 16 : p_pair[0][P_WIDTH-1:0];
  assign p_second   = clamp ? ~phase_wide : p_pair[1][P_WIDTH-1:0];
  assign p_third    = (wrap && !clamp) ? ~(phase_wide << 17) : '0;

  always_ff @(posedge clk_stage[2] or negedge rst_n) begin
    if (!rst_n) begin
      p_sum   <= '0;
      p_carry <= '0;
    end else begin
      p_sum   <= p_first ^ p_second ^ p_third;
      p_carry <= {(p_first[30:0] & p_second[30:0]) | (p_first[30:0] & p_third[30:0]) | (p_second[30:0] & p_third[30:0]),
                  clamp || wrap};
    end
  end

  // --------------------------------------------------------------------------
  // Resolved phase v
  // --------------------------------------------------------------------------

  // GAIN leaves a shift of at least nine bits, so the low nine only carry.
  always_ff @(posedge clk_stage[3] or negedge rst_n) begin
    if (!rst_n) begin
      v_upper <= '0;
    end else begin
      v_upper <= 23'((p_sum + p_carry) >> 9);
    end
  end

endmodule
