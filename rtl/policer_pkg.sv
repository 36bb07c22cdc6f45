package policer_pkg;

  // slice size, 512 children unless a design listing defines another
`ifndef POLICER_CHILDREN
`define POLICER_CHILDREN 512
`endif
  localparam int CHILDREN = `POLICER_CHILDREN;
  localparam int CHILD_BITS = $clog2(CHILDREN);
  localparam int CHILD_BANKS = CHILDREN / 128;
  localparam int PARENTS = 128;
  localparam int PARENT_BITS = 7;

  // pipes and descriptors
  localparam int PIPES = 8;
  localparam int LENGTH_BITS = 14;

  // time base
  localparam int TICK_RESET = 480;

  // access kinds in the slice pipeline
  typedef enum logic [1:0] {
    KIND_DESCRIPTOR = 2'd0,
    KIND_REFRESH = 2'd1,
    KIND_CHILD_CONFIG = 2'd2,
    KIND_PARENT_CONFIG = 2'd3
  } kind_t;

  // colors and actions
  localparam logic [1:0] COLOR_GREEN = 2'd0;
  localparam logic [1:0] COLOR_YELLOW = 2'd1;
  localparam logic [1:0] COLOR_RED = 2'd2;
  localparam logic [1:0] ACTION_PASS = 2'd0;
  localparam logic [1:0] ACTION_MARK = 2'd1;
  localparam logic [1:0] ACTION_DROP = 2'd2;
  localparam logic [1:0] ACTION_INDEX_ERROR = 2'd3;

  // configuration packets
  localparam logic [1:0] OPCODE_READ = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_READ_CLEAR = 2'd2;
  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_UNCLAIMED = 2'd1;
  localparam logic [1:0] STATUS_BAD_ACCESS = 2'd2;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  // slice tables
  localparam logic [3:0] TABLE_CHILD_CONFIG = 4'd0;
  localparam logic [3:0] TABLE_CHILD_STATE = 4'd1;
  localparam logic [3:0] TABLE_PARENT_CONFIG = 4'd2;
  localparam logic [3:0] TABLE_PARENT_STATE = 4'd3;
  localparam logic [3:0] TABLE_PARENT_MAP = 4'd4;

  // top tables
  localparam logic [3:0] TABLE_TIME_BASE = 4'd0;
  localparam logic [3:0] TABLE_COUNTERS = 4'd1;

  // dither
  localparam logic [15:0] DITHER_SEED = 16'hACE1;
  localparam logic [15:0] DITHER_TAPS = 16'hB400;

endpackage
