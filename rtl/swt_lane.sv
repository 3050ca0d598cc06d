// ----------------------------------------------------------------------------
// swt_lane.sv  Displacement lane with its pixel state
// ----------------------------------------------------------------------------

module swt_lane
  import swt_pkg::*;
#(
  parameter int CORDIC_ITER = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [23:0]           in_data,
  input  logic [ADDR_WIDTH-1:0] seq_addr,
  input  logic                  seq_sof,
  input  logic                  seq_sol,
  input  logic                  seq_tail,
  input  logic                  seq_last,
  input  logic [1:0]            seq_hist,
  input  logic [15:0]           cfg_recip,
  input  logic [3:0]            cfg_gain,
  output logic                  out_valid,
  output logic [15:0]           out_disp,
  output logic                  out_sof,
  output logic                  out_last,
  output logic                  sts_sat,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // --------------------------------------------------------------------------
  // Schedule (edge 0 is the bank read)
  // --------------------------------------------------------------------------

  localparam int STAGES         = (CORDIC_ITER + 1) / 2;
  localparam int EDGE_STATE     = 2;
  localparam int EDGE_PRODUCT   = 4;
  localparam int EDGE_WINDOW    = 9;
  localparam int EDGE_SCALE     = 10;
  localparam int EDGE_FOLD      = 11;
  localparam int EDGE_PHASE     = 11 + STAGES;
  localparam int EDGE_CORRECT   = 12 + STAGES;
  localparam int EDGE_INTEGRATE = 15 + STAGES;
  localparam int EDGE_OUT       = 16 + STAGES;
  localparam int WRITE_LATENCY  = 17 + STAGES;
  localparam int WRITE_BOUND    = 28;

  if (CORDIC_ITER < 8 || CORDIC_ITER > CORDIC_ITER_MAX) begin : g_iter_check
    $error("CORDIC_ITER of %0d is outside 8 to %0d", CORDIC_ITER, CORDIC_ITER_MAX);
  end

  if (WRITE_LATENCY > WRITE_BOUND) begin : g_bound_check
    $error("write-back after %0d cycles exceeds the bound of %0d", WRITE_LATENCY, WRITE_BOUND);
  end

  typedef struct packed {
    sample_t               sample;
    logic [ADDR_WIDTH-1:0] addr;
    logic                  sof;
    logic                  last;
    logic [1:0]            hist;
  } pixel_t;

  typedef struct packed {
    logic sol;
    logic tail;
  } line_t;

  logic                     clk_input;
  logic                     clk_config;
  logic                     valid_in;
  pixel_t                   pixel_in;
  line_t                    line_in;
  logic [15:0]              recip_in;
  logic [3:0]               gain_in;
  logic [EDGE_OUT:0]        valid;
  logic [EDGE_OUT:0]        stage_enable;
  logic [EDGE_OUT:0]        clk_stage;
  pixel_t                   pixel [EDGE_INTEGRATE+1];
  line_t                    line [EDGE_PRODUCT+1];
  state_t                   state;
  sum_t                     sum_stored [EDGE_WINDOW-EDGE_STATE];
  logic [15:0]              disp_stored [EDGE_INTEGRATE-EDGE_STATE];
  product_t                 slow;
  product_t                 axial;
  logic signed [15:0]       slow_x;
  logic signed [15:0]       slow_y;
  logic signed [15:0]       axial_x;
  logic signed [15:0]       axial_y;
  sum_t                     sum_new;
  sum_t                     sum_carried [EDGE_INTEGRATE-EDGE_SCALE];
  logic signed [15:0]       phi_s;
  logic signed [15:0]       phi_a;
  logic signed [22:0]       v_upper;
  logic signed [15:0]       disp_next;
  logic                     saturated;
  state_t                   write_word;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  swt_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_input)
  );

  always_ff @(posedge clk_input or negedge rst_n) begin
    if (!rst_n) begin
      pixel_in <= '0;
      line_in  <= '0;
    end else begin
      pixel_in <= {in_data, seq_addr, seq_sof, seq_last, seq_hist};
      line_in  <= {seq_sol, seq_tail};
    end
  end

  // RECIP and GAIN travel with the frame: they are taken with its first
  // sample, and each stage that uses them copies them when that sample
  // reaches it.
  swt_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (in_valid & seq_sof),
    .scan_en   (scan_en),
    .clk_gated (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      recip_in <= '0;
      gain_in  <= '0;
    end else begin
      recip_in <= cfg_recip;
      gain_in  <= cfg_gain;
    end
  end

  // --------------------------------------------------------------------------
  // Valid chain and stage gates
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      valid    <= '0;
    end else begin
      valid_in <= in_valid;
      valid    <= {valid[EDGE_OUT-1:0], valid_in};
    end
  end

  assign stage_enable = {valid[EDGE_OUT-1:0], valid_in};

  for (genvar e = 0; e <= EDGE_OUT; e++) begin : g_stage_gate
    swt_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[e]),
      .scan_en   (scan_en),
      .clk_gated (clk_stage[e])
    );
  end

  // --------------------------------------------------------------------------
  // Pixel data along the pipeline
  // --------------------------------------------------------------------------

  swt_delay #(
    .WIDTH ($bits(pixel_t)),
    .DEPTH (EDGE_INTEGRATE + 1)
  ) u_pixel_delay (
    .clk_stage (clk_stage[EDGE_INTEGRATE:0]),
    .rst_n     (rst_n),
    .d         (pixel_in),
    .q         (pixel)
  );

  swt_delay #(
    .WIDTH ($bits(line_t)),
    .DEPTH (EDGE_PRODUCT + 1)
  ) u_line_delay (
    .clk_stage (clk_stage[EDGE_PRODUCT:0]),
    .rst_n     (rst_n),
    .d         (line_in),
    .q         (line)
  );

  // --------------------------------------------------------------------------
  // Pixel state
  // --------------------------------------------------------------------------

  swt_state_path u_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_strobe  (valid_in),
    .read_addr    (pixel_in.addr),
    .fetch_valid  (valid[0]),
    .fetch_half   (pixel[0].addr[8]),
    .clk_state    (clk_stage[EDGE_STATE]),
    .select_half  (pixel[1].addr[8]),
    .state        (state),
    .write_strobe (valid[EDGE_INTEGRATE]),
    .write_addr   (pixel[EDGE_INTEGRATE].addr),
    .write_data   (write_word)
  );

  swt_delay #(
    .WIDTH ($bits(sum_t)),
    .DEPTH (EDGE_WINDOW - EDGE_STATE)
  ) u_sum_delay (
    .clk_stage (clk_stage[EDGE_WINDOW:EDGE_STATE+1]),
    .rst_n     (rst_n),
    .d         (state.sum),
    .q         (sum_stored)
  );

  swt_delay #(
    .WIDTH (16),
    .DEPTH (EDGE_INTEGRATE - EDGE_STATE)
  ) u_disp_delay (
    .clk_stage (clk_stage[EDGE_INTEGRATE:EDGE_STATE+1]),
    .rst_n     (rst_n),
    .d         (state.disp),
    .q         (disp_stored)
  );

  // --------------------------------------------------------------------------
  // Products and window sums
  // --------------------------------------------------------------------------

  swt_products u_products (
    .clk_pair     (clk_stage[EDGE_STATE]),
    .clk_multiply (clk_stage[EDGE_STATE+1]),
    .clk_round    (clk_stage[EDGE_PRODUCT]),
    .rst_n        (rst_n),
    .line_start   (line[EDGE_STATE-1].sol),
    .x            (pixel[EDGE_STATE].sample),
    .y            (state.iq),
    .slow         (slow),
    .axial        (axial)
  );

  swt_kernel u_kernel (
    .clk        (clk),
    .clk_scale  (clk_stage[EDGE_SCALE]),
    .rst_n      (rst_n),
    .valid      (valid[EDGE_PRODUCT]),
    .line_start (line[EDGE_PRODUCT].sol),
    .line_tail  (line[EDGE_PRODUCT].tail),
    .slow       (slow),
    .axial      (axial),
    .hist       (pixel[EDGE_WINDOW].hist),
    .stored     (sum_stored[EDGE_WINDOW-EDGE_STATE-1]),
    .slow_x     (slow_x),
    .slow_y     (slow_y),
    .axial_x    (axial_x),
    .axial_y    (axial_y),
    .sum        (sum_new)
  );

  swt_delay #(
    .WIDTH ($bits(sum_t)),
    .DEPTH (EDGE_INTEGRATE - EDGE_SCALE)
  ) u_sum_new_delay (
    .clk_stage (clk_stage[EDGE_INTEGRATE:EDGE_SCALE+1]),
    .rst_n     (rst_n),
    .d         (sum_new),
    .q         (sum_carried)
  );

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  swt_cordic #(
    .ITERATIONS (CORDIC_ITER)
  ) u_cordic_s (
    .clk_stage (clk_stage[EDGE_PHASE:EDGE_FOLD]),
    .rst_n     (rst_n),
    .x         (slow_x),
    .y         (slow_y),
    .angle     (phi_s)
  );

  swt_cordic #(
    .ITERATIONS (CORDIC_ITER)
  ) u_cordic_a (
    .clk_stage (clk_stage[EDGE_PHASE:EDGE_FOLD]),
    .rst_n     (rst_n),
    .x         (axial_x),
    .y         (axial_y),
    .angle     (phi_a)
  );

  // --------------------------------------------------------------------------
  // Correction and integration
  // --------------------------------------------------------------------------

  swt_correction u_correction (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clk_stage  (clk_stage[EDGE_INTEGRATE:EDGE_CORRECT]),
    .recip_load ({valid[EDGE_CORRECT-1] & pixel[EDGE_CORRECT-1].sof,
                  valid[EDGE_CORRECT-2] & pixel[EDGE_CORRECT-2].sof}),
    .recip      (recip_in),
    .phi_s      (phi_s),
    .phi_a      (phi_a),
    .v_upper    (v_upper)
  );

  swt_integrator u_integrator (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gain_load (valid[EDGE_INTEGRATE-1] & pixel[EDGE_INTEGRATE-1].sof),
    .gain_in   (gain_in),
    .v_upper   (v_upper),
    .disp      (disp_stored[EDGE_INTEGRATE-EDGE_STATE-1]),
    .hist      (pixel[EDGE_INTEGRATE].hist),
    .disp_next (disp_next),
    .saturated (saturated)
  );

  // --------------------------------------------------------------------------
  // Write-back and results
  // --------------------------------------------------------------------------

  assign write_word.iq   = pixel[EDGE_INTEGRATE].sample;
  assign write_word.sum  = sum_carried[EDGE_INTEGRATE-EDGE_SCALE-1];
  assign write_word.disp = disp_next;

  always_ff @(posedge clk_stage[EDGE_OUT] or negedge rst_n) begin
    if (!rst_n) begin
      out_disp <= '0;
      out_sof  <= 1'b0;
      out_last <= 1'b0;
      sts_sat  <= 1'b0;
    end else begin
      out_disp <= disp_next;
      out_sof  <= pixel[EDGE_INTEGRATE].sof;
      out_last <= pixel[EDGE_INTEGRATE].last;
      sts_sat  <= saturated;
    end
  end

  assign out_valid = valid[EDGE_OUT];

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Write-back bound
  // --------------------------------------------------------------------------

  // A read whose pixel reaches the outputs has its bank write at that edge, in
  // both width halves of its depth half. A core reset cancels the reads that
  // are in flight, which is why the result valid qualifies the check.
  property write_back_in_time;
    @(posedge clk) disable iff (!rst_n)
      $past(valid_in, WRITE_LATENCY) && out_valid |->
        u_state.write_enable[$past(pixel_in.addr[8], WRITE_LATENCY)] == 2'b11 &&
        u_state.write_address[$past(pixel_in.addr[8], WRITE_LATENCY)] == {2{$past(pixel_in.addr[7:0], WRITE_LATENCY)}};
  endproperty

  assert property (write_back_in_time)
    else $error("state read not written back after %0d cycles", WRITE_LATENCY);

endmodule
