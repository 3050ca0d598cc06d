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
  vector_t            start;
  vector_t            held [1:STAGES-1];

  function automatic vector_t turn(input vector_t v, input int i, input logic down);
    vector_t r;
    if (!down) begin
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

  function automatic vector_t rotate(input vector_t v, input int i);
    return turn(v, i, v.y[19]);
  endfunction

  // --------------------------------------------------------------------------
  // Quadrant fold
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_stage[0] or negedge rst_n) begin
    if (!rst_n) begin
      x_fold    <= '0;
      y_fold    <= '0;
      half_turn <= 1'b0;
    end else begin
      x_fold    <= x[15] ? -17'(x) : 17'(x);
      y_fold    <= x[15] ? -17'(y) : 17'(y);
      half_turn <= x[15];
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
    vector_t result;

    if (k == 1) begin : g_from_fold
      assign source = start;
    end else begin : g_from_stage
      assign source = held[k-1];
    end

    if (FIRST + 1 < ITERATIONS) begin : g_two
      vector_t first;
      vector_t up;
      vector_t down;

      // The second iteration is formed for both signs of the first result
      // and chosen afterwards, so that its adders do not wait for that sign.
      assign first  = rotate(source, FIRST);
      assign up     = turn(first, FIRST + 1, 1'b0);
      assign down   = turn(first, FIRST + 1, 1'b1);
      assign result = first.y[19] ? down : up;
    end else begin : g_one
      assign result = rotate(source, FIRST);
    end

    if (k < STAGES) begin : g_vector
      vector_t vector;

      always_ff @(posedge clk_stage[k] or negedge rst_n) begin
        if (!rst_n) begin
          vector <= '0;
        end else begin
          vector <= result;
        end
      end

      assign held[k] = vector;
    end else begin : g_angle
      always_ff @(posedge clk_stage[k] or negedge rst_n) begin
        if (!rst_n) begin
          angle <= '0;
        end else begin
          angle <= result.z;
        end
      end
    end
  end

endmodule
