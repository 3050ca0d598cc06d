// ----------------------------------------------------------------------------
// swt_cordic.sv  Pipelined CORDIC vectoring to a phase
// ----------------------------------------------------------------------------

module swt_cordic
  import swt_pkg::*;
#(
  parameter  int ITERATIONS = 10,
  localparam int STAGES     = (ITERATIONS + 1) / 2
) (
  input  logic [STAGES:0]    clk_stage,
  input  logic               rst_n,
  input  logic signed [15:0] x,
  input  logic signed [15:0] y,
  output logic signed [15:0] angle
);

  typedef struct packed {
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic [15:0]        z;
  } vector_t;

  logic signed [16:0] x_fold;
  logic signed [16:0] y_fold;
  logic               half_turn;
  logic               zero_fold;
  vector_t            start;
  vector_t            held [1:STAGES-1];
  logic               zero_held [1:STAGES-1];

  function automatic vector_t rotate(input vector_t v, input int i);
    vector_t r;
    if (!v.y[19]) begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
      r.z = v.z + CORDIC_ANGLE[i];
    end else begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
      r.z = v.z - CORDIC_ANGLE[i];
    end
    return r;
  endfunction

  // Two iterations i and i + 1 without the first one's carry chain in the
  // path of the second. The second iteration's shifted terms are split as
  // (a + b + c) >>> k = (a >>> k) + (b >>> k) + carry of the low k bits, and
  // each result is a single multi-operand sum for each sign of the first
  // result's Y, chosen at the end.
  function automatic vector_t rotate_twice(input vector_t v, input int i);
    vector_t            r;
    logic               up;
    logic signed [19:0] x_term;
    logic signed [19:0] y_term;
    logic               x_carry_in;
    logic               y_carry_in;
    logic               y_first_negative;
    logic [20:0]        x_low;
    logic [20:0]        y_low;
    logic               x_carry;
    logic               y_carry;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic signed [19:0] x_term_shifted;
    logic signed [19:0] y_term_shifted;
    logic [15:0]        z_up;
    logic [15:0]        z_down;
    int                 k;

    k = i + 1;

    // First iteration as x + x_term + carry and y + y_term + carry
    up         = ~v.y[19];
    x_term     = up ? (v.y >>> i) : ~(v.y >>> i);
    y_term     = up ? ~(v.x >>> i) : (v.x >>> i);
    x_carry_in = ~up;
    y_carry_in = up;
    y_first_negative = 1'((v.y + y_term + 20'(y_carry_in)) >> 19);

    // Carries out of the bits that the second shift drops
    x_low   = ((21'(v.x) & ((21'd1 << k) - 21'd1)) + (21'(x_term) & ((21'd1 << k) - 21'd1)) + 21'(x_carry_in));
    y_low   = ((21'(v.y) & ((21'd1 << k) - 21'd1)) + (21'(y_term) & ((21'd1 << k) - 21'd1)) + 21'(y_carry_in));
    x_carry = x_low[k];
    y_carry = y_low[k];

    x_shifted      = v.x >>> k;
    y_shifted      = v.y >>> k;
    x_term_shifted = x_term >>> k;
    y_term_shifted = y_term >>> k;

    // Both angle updates of the pair in one add each
    z_up   = v.z + (up ? CORDIC_ANGLE[i] + CORDIC_ANGLE[k] : CORDIC_ANGLE[k] - CORDIC_ANGLE[i]);
    z_down = v.z + (up ? CORDIC_ANGLE[i] - CORDIC_ANGLE[k] : -(CORDIC_ANGLE[i] + CORDIC_ANGLE[k]));

    // Second iteration for both signs of the first result
    if (!y_first_negative) begin
      r.x = v.x + x_term + y_shifted + y_term_shifted + 20'(x_carry_in) + 20'(y_carry);
      r.y = v.y + y_term + ~x_shifted + ~x_term_shifted + 20'(y_carry_in) + 20'(!x_carry) + 20'sd1;
      r.z = z_up;
    end else begin
      r.x = v.x + x_term + ~y_shifted + ~y_term_shifted + 20'(x_carry_in) + 20'(!y_carry) + 20'sd1;
      r.y = v.y + y_term + x_shifted + x_term_shifted + 20'(y_carry_in) + 20'(x_carry);
      r.z = z_down;
    end
    return r;
  endfunction

  // --------------------------------------------------------------------------
  // Quadrant fold
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_stage[0] or negedge rst_n) begin
    if (!rst_n) begin
      x_fold    <= '0;
      y_fold    <= '0;
      half_turn <= 1'b0;
      zero_fold <= 1'b0;
    end else begin
      x_fold    <= x[15] ? -17'(x) : 17'(x);
      y_fold    <= x[15] ? -17'(y) : 17'(y);
      half_turn <= x[15];
      zero_fold <= (x == 16'sd0) && (y == 16'sd0);
    end
  end

  assign start.x = 20'(x_fold) <<< 2;
  assign start.y = 20'(y_fold) <<< 2;
  assign start.z = {half_turn, 15'd0};

  // --------------------------------------------------------------------------
  // Iterations, two per stage
  // --------------------------------------------------------------------------

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    localparam int FIRST = 2 * (k - 1);

    vector_t source;
    logic    source_zero;
    vector_t result;

    if (k == 1) begin : g_from_fold
      assign source      = start;
      assign source_zero = zero_fold;
    end else begin : g_from_stage
      assign source      = held[k-1];
      assign source_zero = zero_held[k-1];
    end

    if (FIRST + 1 < ITERATIONS) begin : g_two
      assign result = rotate_twice(source, FIRST);
    end else begin : g_one
      assign result = rotate(source, FIRST);
    end

    if (k < STAGES) begin : g_vector
      vector_t vector;
      logic    zero;

      always_ff @(posedge clk_stage[k] or negedge rst_n) begin
        if (!rst_n) begin
          vector <= '0;
          zero   <= 1'b0;
        end else begin
          vector <= result;
          zero   <= source_zero;
        end
      end

      assign held[k]      = vector;
      assign zero_held[k] = zero;
    end else begin : g_angle
      // A zero input has no angle, and the iterations alone would leave the
      // sum of the table there.
      always_ff @(posedge clk_stage[k] or negedge rst_n) begin
        if (!rst_n) begin
          angle <= '0;
        end else begin
          angle <= source_zero ? 16'sd0 : result.z;
        end
      end
    end
  end

endmodule
