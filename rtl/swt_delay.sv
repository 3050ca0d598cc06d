// ----------------------------------------------------------------------------
// swt_delay.sv  Register chain with one clock per stage
// ----------------------------------------------------------------------------

module swt_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic [DEPTH-1:0] clk_stage,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q [DEPTH]
);

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic [WIDTH-1:0] source;
    logic [WIDTH-1:0] held;

    if (k == 0) begin : g_first
      assign source = d;
    end else begin : g_next
      assign source = q[k-1];
    end

    always_ff @(posedge clk_stage[k] or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= source;
      end
    end

    assign q[k] = held;
  end

endmodule
