// ----------------------------------------------------------------------------
// swt_top_tb_pkg.sv  Types and records of the top-level bench
// ----------------------------------------------------------------------------

package swt_top_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [4:0] REG_CTRL      = 5'h00;
  localparam logic [4:0] REG_DEPTH     = 5'h01;
  localparam logic [4:0] REG_LINES     = 5'h02;
  localparam logic [4:0] REG_RECIP     = 5'h03;
  localparam logic [4:0] REG_GAIN      = 5'h04;
  localparam logic [4:0] REG_COMMIT    = 5'h05;
  localparam logic [4:0] REG_STATUS    = 5'h08;
  localparam logic [4:0] REG_DROPPED   = 5'h09;
  localparam logic [4:0] REG_GAPS      = 5'h0A;
  localparam logic [4:0] REG_FIFO      = 5'h0B;
  localparam logic [4:0] REG_ACT_DEPTH = 5'h0C;
  localparam logic [4:0] REG_ACT_LINES = 5'h0D;
  localparam logic [4:0] REG_ACT_RECIP = 5'h0E;
  localparam logic [4:0] REG_ACT_GAIN  = 5'h0F;

  localparam logic [15:0] CTRL_ENABLE  = 16'h0001;
  localparam logic [15:0] CTRL_RESTART = 16'h0002;
  localparam logic [15:0] CTRL_CLEAR   = 16'h0004;

  // status bits
  localparam int ST_REJECTED = 0;
  localparam int ST_DROPPED  = 1;
  localparam int ST_SHORT    = 2;
  localparam int ST_LONG     = 3;
  localparam int ST_GAP      = 4;
  localparam int ST_MARKER   = 5;
  localparam int ST_LOCKSTEP = 6;
  localparam int ST_OVERFLOW = 7;
  localparam int ST_SAT      = 8;

  // ==========================================================================
  // Pins, configuration and beats
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        sol;
    logic [23:0] data;
  } pin_t;

  typedef struct packed {
    pin_t [3:0] lane;
  } word_t;

  typedef struct packed {
    logic        enable;
    logic [9:0]  depth;
    logic [9:0]  lines;
    logic [15:0] recip;
    logic [3:0]  gain;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{enable: 1'b1, depth: 10'd64, lines: 10'd8, recip: 16'h1000, gain: 4'd8};

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  care;
    logic [3:0]  zero;
    logic        user;
    logic        last;
    logic        sat;
    logic        sat_maybe;
    int          arrival;
    int          backlog;
    int          frame;
    int          pixel;
  } beat_t;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  localparam int MODE_WAVE    = 0;
  localparam int MODE_RANDOM  = 1;
  localparam int MODE_NEG     = 2;
  localparam int MODE_POS     = 3;
  localparam int MODE_CORNERS = 4;
  localparam int MODE_SPIN    = 5;
  localparam int MODE_ZERO    = 6;
  localparam int MODE_FAINT   = 7;

  typedef struct packed {
    int depth;
    int lines;
    int count;
    int line_gap;
    int frame_gap;
    int gap_at;
    int gap_length;
    int marker_at;
    int skew_lane;
    int mode;
  } frame_options_t;

  function automatic frame_options_t plain_frame(input int depth, input int lines, input int mode = MODE_WAVE);
    frame_options_t options;
    options.depth      = depth;
    options.lines      = lines;
    options.count      = depth * lines;
    options.line_gap   = 0;
    options.frame_gap  = 0;
    options.gap_at     = -1;
    options.gap_length = 0;
    options.marker_at  = -1;
    options.skew_lane  = -1;
    options.mode       = mode;
    return options;
  endfunction

  // ==========================================================================
  // Register value history
  // ==========================================================================

  // Each entry is a register value that took effect at some time between
  // early and late. A read at time t may return the newest value settled by t
  // or any later value that had begun.
  class value_history;
    realtime     early [$];
    realtime     late  [$];
    logic [15:0] value [$];

    function void push(input logic [15:0] new_value, input realtime t_early, input realtime t_late);
      if (value.size() > 0 && value[$] === new_value)
        return;
      early.push_back(t_early);
      late.push_back(t_late);
      value.push_back(new_value);
      if (value.size() > 256)
        prune(t_early - 20000.0);
    endfunction

    function void prune(input realtime horizon);
      int keep;
      keep = 0;
      for (int i = 0; i < value.size(); i++)
        if (late[i] < horizon)
          keep = i;
      repeat (keep) begin
        void'(early.pop_front());
        void'(late.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function logic [15:0] current();
      return value[$];
    endfunction

    function bit accepts(input logic [15:0] seen, input logic [15:0] mask, input realtime t, input realtime slack);
      int settled;
      settled = 0;
      for (int i = 0; i < value.size(); i++)
        if (late[i] <= t)
          settled = i;
      for (int i = settled; i < value.size(); i++)
        if ((i == settled || early[i] <= t + slack) && ((value[i] ^ seen) & mask) == 16'h0000)
          return 1'b1;
      return 1'b0;
    endfunction

    function string describe(input realtime t, input realtime slack);
      string text;
      int    settled;
      settled = 0;
      for (int i = 0; i < value.size(); i++)
        if (late[i] <= t)
          settled = i;
      text = $sformatf("0x%04h", value[settled]);
      for (int i = settled + 1; i < value.size(); i++)
        if (early[i] <= t + slack)
          text = {text, $sformatf(" or 0x%04h", value[i])};
      return text;
    endfunction
  endclass

  // ==========================================================================
  // Ring transaction
  // ==========================================================================

  class ring_transfer;
    logic [27:0]  word;
    int           bits;
    int           first_edge;
    bit           taken;
    logic [27:0]  expected;
    logic [27:0]  care;
    value_history history;
    logic [15:0]  data_mask;
    realtime      read_time;
    int           reply_edge;
    bit           done;
    bit           lost;
    logic [27:0]  reply;

    function new(input logic [27:0] frame_word, input int frame_bits);
      word       = frame_word;
      bits       = frame_bits;
      first_edge = -1;
      taken      = 1'b0;
      expected   = '0;
      care       = '0;
      history    = null;
      data_mask  = '0;
      read_time  = 0.0;
      reply_edge = -1;
      done       = 1'b0;
      lost       = 1'b0;
      reply      = '0;
    endfunction
  endclass

endpackage
