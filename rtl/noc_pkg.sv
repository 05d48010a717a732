package noc_pkg;

  localparam int LANES = 5;
  localparam int PORTS = 4 * LANES + 2;
  localparam int WORD_WIDTH = 32;
  localparam int SELECT_WIDTH = 5;
  localparam int SELECT_SPAN = 2 ** SELECT_WIDTH;
  localparam int COUNT_WIDTH = 10;
  localparam int INGRESS_LANES = 2;
  localparam int INGRESS_DEPTH = 8;

  // first crossbar index of each link, then the ingress and egress lanes
  localparam int OUTER_Y_BASE = 0;
  localparam int OUTER_X_BASE = LANES;
  localparam int INNER_X_BASE = 2 * LANES;
  localparam int INNER_Y_BASE = 3 * LANES;
  localparam int INGRESS_BASE = 4 * LANES;

  // result codes of a configuration access
  localparam logic [15:0] RESULT_OK = 16'd0;
  localparam logic [15:0] RESULT_CONFLICT = 16'd1;
  localparam logic [15:0] RESULT_NO_INPUT = 16'd2;
  localparam logic [15:0] RESULT_BUSY = 16'd3;
  localparam logic [15:0] RESULT_SELECTED = 16'd4;
  localparam logic [15:0] RESULT_READ_ONLY = 16'd5;
  localparam logic [15:0] RESULT_UNMAPPED = 16'd6;
  localparam logic [31:0] RESULT_ABORTED = 32'hFFFF_FFFF;

endpackage
