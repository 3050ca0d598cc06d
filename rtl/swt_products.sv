// ----------------------------------------------------------------------------
// swt_products.sv  Lag-one products in slow time and depth
// ----------------------------------------------------------------------------

module swt_products
  import swt_pkg::*;
(
  input  logic     clk_pair,
  input  logic     clk_multiply,
  input  logic     clk_round,
  input  logic     rst_n,
  input  logic     line_start,
  input  sample_t  x,
  input  sample_t  y,
  output product_t slow,
  output product_t axial
);

  typedef struct packed {
    logic signed [23:0] ii;
    logic signed [23:0] qq;
    logic signed [23:0] qi;
    logic signed [23:0] iq;
  } terms_t;

  sample_t x_prior;
  sample_t y_prior;
  terms_t  slow_terms;
  terms_t  depth_x_terms;
  terms_t  depth_y_terms;

  function automatic terms_t multiply(input sample_t a, input sample_t b);
    terms_t t;
    t.ii = a.i * b.i;
    t.qq = a.q * b.q;
    t.qi = a.q * b.i;
    t.iq = a.i * b.q;
    return t;
  endfunction

  function automatic logic signed [25:0] conj_re(input terms_t t);
    return 26'(t.ii) + 26'(t.qq);
  endfunction

  function automatic logic signed [25:0] conj_im(input terms_t t);
    return 26'(t.qi) - 26'(t.iq);
  endfunction

  function automatic logic signed [17:0] rnd(input logic signed [25:0] value, input int k);
    return 18'((value + (26'sd1 <<< (k - 1))) >>> k);
  endfunction

  // Only a real part can round up to 2^16, at negative full scale on all
  // inputs, so the imaginary parts and the low end need no clamp.
  function automatic logic signed [16:0] hold(input logic signed [17:0] value);
    return (value > 18'sd65535) ? 17'sd65535 : value[16:0];
  endfunction

  // --------------------------------------------------------------------------
  // Line's previous pixel
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      x_prior <= '0;
      y_prior <= '0;
    end else begin
      x_prior <= line_start ? '0 : x;
      y_prior <= line_start ? '0 : y;
    end
  end

  // --------------------------------------------------------------------------
  // Real multiplies
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_multiply or negedge rst_n) begin
    if (!rst_n) begin
      slow_terms    <= '0;
      depth_x_terms <= '0;
      depth_y_terms <= '0;
    end else begin
      slow_terms    <= multiply(x, y);
      depth_x_terms <= multiply(x, x_prior);
      depth_y_terms <= multiply(y, y_prior);
    end
  end

  // --------------------------------------------------------------------------
  // Sums and rounding to 17 bits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_round or negedge rst_n) begin
    if (!rst_n) begin
      slow  <= '0;
      axial <= '0;
    end else begin
      slow.re  <= hold(rnd(conj_re(slow_terms), 7));
      slow.im  <= 17'(rnd(conj_im(slow_terms), 7));
      axial.re <= hold(rnd(conj_re(depth_x_terms) + conj_re(depth_y_terms), 8));
      axial.im <= 17'(rnd(conj_im(depth_x_terms) + conj_im(depth_y_terms), 8));
    end
  end

endmodule
