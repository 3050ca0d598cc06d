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

  localparam int WIDTH = 26;

  // Real or imaginary part, unresolved
  typedef struct packed {
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
  } pair_t;

  typedef struct packed {
    pair_t re;
    pair_t im;
  } conjugate_t;

  sample_t    x_prior;
  sample_t    y_prior;
  conjugate_t slow_pairs;
  conjugate_t depth_x_pairs;
  conjugate_t depth_y_pairs;

  // Row j of a times b for signed 12-bit a and b, one row per bit of b.
  // Each row holds its multiple of a with the sign bit inverted, and the row
  // of b's sign bit is negated as ~row + 1. The offsets this leaves add up
  // to 2^12 - 2^23 for each product, which the caller puts in its constant row.
  function automatic tree_row_t product_row(input logic signed [11:0] a, input logic signed [11:0] b, input int j);
    logic [11:0] multiple;

    multiple = b[j] ? a : 12'sd0;
    if (j < 11) begin
      return tree_row_t'({~multiple[11], multiple[10:0]}) << j;
    end
    return tree_row_t'({multiple[11], ~multiple[10:0]}) << j;
  endfunction

  // re = a.i b.i + a.q b.q and im = a.q b.i - a.i b.q, with -a.i b.q taken
  // as ~a.i b.q + b.q. The rounding constant of the stage after rides in
  // the constant row of the real and imaginary parts.
  function automatic conjugate_t conjugate(input sample_t a, input sample_t b, input int round);
    localparam tree_row_t OFFSET = tree_row_t'(2 * ((1 << 12) - (1 << 23)));

    tree_rows_t rows;
    tree_pair_t pair;
    conjugate_t c;

    rows = '{default: '0};
    for (int j = 0; j < 12; j++) begin
      rows[j]      = product_row(a.i, b.i, j);
      rows[12 + j] = product_row(a.q, b.q, j);
    end
    rows[24] = OFFSET + tree_row_t'(round);
    pair     = reduce(rows, 25);
    c.re.sum   = pair[0][WIDTH-1:0];
    c.re.carry = pair[1][WIDTH-1:0];

    rows = '{default: '0};
    for (int j = 0; j < 12; j++) begin
      rows[j]      = product_row(a.q, b.i, j);
      rows[12 + j] = product_row(~a.i, b.q, j);
    end
    rows[24] = OFFSET + tree_row_t'(round);
    rows[25] = tree_row_t'(signed'(b.q));
    pair     = reduce(rows, 26);
    c.im.sum   = pair[0][WIDTH-1:0];
    c.im.carry = pair[1][WIDTH-1:0];
    return c;
  endfunction

  function automatic logic signed [WIDTH-1:0] resolve(input pair_t p);
    return p.sum + p.carry;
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
  // Conjugate products, unresolved
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_multiply or negedge rst_n) begin
    if (!rst_n) begin
      slow_pairs    <= '0;
      depth_x_pairs <= '0;
      depth_y_pairs <= '0;
    end else begin
      slow_pairs    <= conjugate(x, y, 1 << 6);
      depth_x_pairs <= conjugate(x, x_prior, 1 << 7);
      depth_y_pairs <= conjugate(y, y_prior, 0);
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
      slow.re  <= hold(18'(resolve(slow_pairs.re) >>> 7));
      slow.im  <= 17'(resolve(slow_pairs.im) >>> 7);
      axial.re <= hold(18'((resolve(depth_x_pairs.re) + resolve(depth_y_pairs.re)) >>> 8));
      axial.im <= 17'((resolve(depth_x_pairs.im) + resolve(depth_y_pairs.im)) >>> 8);
    end
  end

endmodule
