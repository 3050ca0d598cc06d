// ----------------------------------------------------------------------------
// swt_kernel.sv  Axial window sums and frame-pair scaling
// ----------------------------------------------------------------------------

module swt_kernel
  import swt_pkg::*;
(
  input  logic               clk,
  input  logic               clk_scale,
  input  logic               rst_n,
  input  logic               valid,
  input  logic               line_start,
  input  logic               line_tail,
  input  product_t           slow,
  input  product_t           axial,
  input  logic [1:0]         hist,
  input  sum_t               stored,
  output logic signed [15:0] slow_x,
  output logic signed [15:0] slow_y,
  output logic signed [15:0] axial_x,
  output logic signed [15:0] axial_y,
  output sum_t               sum
);

  localparam int TAPS = 8;

  logic [3:0][16:0]   product;
  logic [3:0][16:0]   tap [TAPS];
  logic [7:5]         tail_stage;
  logic [11:5]        start_stage;
  logic               lead;
  logic [3:0][19:0]   window;
  logic signed [20:0] slow_re;
  logic signed [20:0] slow_im;

  // Only the high end of the rounded sum can leave 12 bits, so only it is held.
  function automatic logic signed [11:0] store(input logic signed [19:0] value);
    logic signed [20:0] rounded;
    rounded = (21'(value) + 21'sd128) >>> 8;
    return (rounded > 21'sd2047) ? 12'sd2047 : rounded[11:0];
  endfunction

  assign product = {slow, axial};

  // --------------------------------------------------------------------------
  // Product delay
  // --------------------------------------------------------------------------

  swt_delay #(
    .WIDTH ($bits(product)),
    .DEPTH (TAPS)
  ) u_taps (
    .clk_stage ({TAPS{clk}}),
    .rst_n     (rst_n),
    .d         (product),
    .q         (tap)
  );

  // --------------------------------------------------------------------------
  // Line flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_stage  <= '0;
      start_stage <= '0;
    end else begin
      tail_stage  <= {tail_stage[6:5], line_tail};
      start_stage <= {start_stage[10:5], valid & line_start};
    end
  end

  assign lead = |start_stage[11:7];

  // --------------------------------------------------------------------------
  // Window recurrence
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_component
    logic signed [16:0] entering;
    logic signed [16:0] leaving;
    logic signed [17:0] difference;
    logic signed [18:0] side;
    logic signed [19:0] sum_loop;
    logic signed [19:0] restart;
    logic signed [19:0] continued;

    // The window of pixel d spans d - 4 to d + 3, so the product that leaves
    // it is p(d - 5), eight slots behind p(d + 3), and a line's first five
    // pixels have none.
    assign entering = tail_stage[7] ? '0 : product[c];
    assign leaving  = lead ? '0 : tap[TAPS-1][c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        difference <= '0;
        side       <= '0;
      end else begin
        difference <= 18'(entering) - 18'(leaving);
        side       <= 19'(signed'(tap[0][c])) + 19'(signed'(tap[1][c])) + 19'(signed'(tap[2][c]));
      end
    end

    // A line's first pixel restarts from the side sum, while the last
    // windows of the line before are still leaving the loop. The restart
    // flag chooses after both adders, and as gates, since Yosys would move a
    // multiplexer back in front of one shared adder.
    assign restart   = 20'(side) + 20'(difference);
    assign continued = sum_loop + 20'(difference);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_loop <= '0;
      end else begin
        sum_loop <= (restart & {20{start_stage[8]}}) | (continued & {20{~start_stage[8]}});
      end
    end

    assign window[c] = sum_loop;
  end

  // --------------------------------------------------------------------------
  // Frame-pair add and scaling
  // --------------------------------------------------------------------------

  assign slow_re = 21'(signed'(window[3])) + ((hist == 2'd2) ? 21'(stored.re) <<< 8 : 21'sd0);
  assign slow_im = 21'(signed'(window[2])) + ((hist == 2'd2) ? 21'(stored.im) <<< 8 : 21'sd0);

  always_ff @(posedge clk_scale or negedge rst_n) begin
    if (!rst_n) begin
      slow_x  <= '0;
      slow_y  <= '0;
      axial_x <= '0;
      axial_y <= '0;
      sum     <= '0;
    end else begin
      slow_x  <= slow_re[20:5];
      slow_y  <= slow_im[20:5];
      axial_x <= window[1][19:4];
      axial_y <= window[0][19:4];
      sum.re  <= (hist == 2'd0) ? 12'sd0 : store(window[3]);
      sum.im  <= (hist == 2'd0) ? 12'sd0 : store(window[2]);
    end
  end

endmodule
