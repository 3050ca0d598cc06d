// ----------------------------------------------------------------------------
// swt_state_path.sv  Pixel state banks with read and write registers
// ----------------------------------------------------------------------------

module swt_state_path
  import swt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  read_strobe,
  input  logic [ADDR_WIDTH-1:0] read_addr,
  input  logic                  fetch_valid,
  input  logic                  fetch_half,
  input  logic                  clk_state,
  input  logic                  select_half,
  output state_t                state,
  input  logic                  write_strobe,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  state_t                write_data
);

  logic [1:0]             read_enable;
  logic [1:0][1:0][31:0]  read_data;
  logic [1:0][1:0][31:0]  fetched;
  logic [1:0][1:0]        write_enable;
  logic [1:0][1:0][7:0]   write_address;
  logic [1:0][1:0][31:0]  write_word;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  assign read_enable[0] = read_strobe & ~read_addr[8];
  assign read_enable[1] = read_strobe &  read_addr[8];

  swt_bank u_bank_d0_w0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[0][0]),
    .write_addr   (write_address[0][0]),
    .write_data   (write_word[0][0]),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[7:0]),
    .read_data    (read_data[0][0])
  );

  swt_bank u_bank_d0_w1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[0][1]),
    .write_addr   (write_address[0][1]),
    .write_data   (write_word[0][1]),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[7:0]),
    .read_data    (read_data[0][1])
  );

  swt_bank u_bank_d1_w0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[1][0]),
    .write_addr   (write_address[1][0]),
    .write_data   (write_word[1][0]),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[7:0]),
    .read_data    (read_data[1][0])
  );

  swt_bank u_bank_d1_w1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[1][1]),
    .write_addr   (write_address[1][1]),
    .write_data   (write_word[1][1]),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[7:0]),
    .read_data    (read_data[1][1])
  );

  // --------------------------------------------------------------------------
  // Registers beside each bank
  // --------------------------------------------------------------------------

  // Each bank has a gate of its own, so that the gate sits with its registers.
  for (genvar d = 0; d < 2; d++) begin : g_depth
    logic fetch_here;
    logic write_here;

    assign fetch_here = fetch_valid & (fetch_half == 1'(d));
    assign write_here = write_strobe & (write_addr[8] == 1'(d));

    for (genvar w = 0; w < 2; w++) begin : g_width
      logic        clk_fetch;
      logic        clk_write;
      logic [31:0] fetched_word;
      logic [7:0]  address;
      logic [31:0] word;
      logic        enable;

      swt_clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (fetch_here),
        .scan_en   (scan_en),
        .clk_gated (clk_fetch)
      );

      swt_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_here),
        .scan_en   (scan_en),
        .clk_gated (clk_write)
      );

      // Read register
      always_ff @(posedge clk_fetch or negedge rst_n) begin
        if (!rst_n) begin
          fetched_word <= '0;
        end else begin
          fetched_word <= read_data[d][w];
        end
      end

      // Write registers
      always_ff @(posedge clk_write or negedge rst_n) begin
        if (!rst_n) begin
          address <= '0;
          word    <= '0;
        end else begin
          address <= write_addr[7:0];
          word    <= write_data[32*w +: 32];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable <= 1'b0;
        end else begin
          enable <= write_here;
        end
      end

      assign fetched[d][w]       = fetched_word;
      assign write_address[d][w] = address;
      assign write_word[d][w]    = word;
      assign write_enable[d][w]  = enable;
    end
  end

  // --------------------------------------------------------------------------
  // Bank mux and state register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= select_half ? fetched[1] : fetched[0];
    end
  end

endmodule
