// ----------------------------------------------------------------------------
// swt_pkg.sv  Lane word formats and constants
// ----------------------------------------------------------------------------

package swt_pkg;

  // --------------------------------------------------------------------------
  // Word formats
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic signed [11:0] i;
    logic signed [11:0] q;
  } sample_t;

  typedef struct packed {
    logic signed [11:0] re;
    logic signed [11:0] im;
  } sum_t;

  typedef struct packed {
    sample_t            iq;
    sum_t               sum;
    logic signed [15:0] disp;
  } state_t;

  typedef struct packed {
    logic signed [16:0] re;
    logic signed [16:0] im;
  } product_t;

  // --------------------------------------------------------------------------
  // Pixel addressing
  // --------------------------------------------------------------------------

  localparam int ADDR_WIDTH = 9;

  // --------------------------------------------------------------------------
  // CORDIC angle table (2^15 stands for pi)
  // --------------------------------------------------------------------------

  localparam int CORDIC_ITER_MAX = 12;

  localparam logic [15:0] CORDIC_ANGLE [CORDIC_ITER_MAX] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5
  };

endpackage
