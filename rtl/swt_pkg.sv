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

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  localparam int TREE_ROWS  = 40;
  localparam int TREE_WIDTH = 48;

  typedef logic [TREE_WIDTH-1:0] tree_row_t;
  typedef tree_row_t             tree_rows_t [TREE_ROWS];
  typedef tree_row_t             tree_pair_t [2];

  // Reduces rows 0 to count - 1 to two rows with the same sum, modulo
  // 2^TREE_WIDTH, by full adders in groups of three. The pair leaves a stage
  // register unresolved, so that the carry chain falls in the next stage.
  function automatic tree_pair_t reduce(input tree_rows_t rows, input int count);
    tree_rows_t work;
    tree_rows_t next;
    tree_pair_t pair;
    int         live;
    int         groups;

    work = rows;
    live = count;
    for (int level = 0; level < 10; level++) begin
      groups = (live > 2) ? live / 3 : 0;
      next   = work;
      for (int g = 0; g < TREE_ROWS / 3; g++) begin
        if (g < groups) begin
          next[2*g]   = work[3*g] ^ work[3*g+1] ^ work[3*g+2];
          next[2*g+1] = ((work[3*g] & work[3*g+1]) | (work[3*g] & work[3*g+2]) | (work[3*g+1] & work[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < TREE_ROWS; r++) begin
        if (r >= 3 * groups && r < live) begin
          next[r-groups] = work[r];
        end
      end
      work = next;
      live = live - groups;
    end

    pair[0] = work[0];
    pair[1] = (count > 1) ? work[1] : '0;
    return pair;
  endfunction

endpackage
