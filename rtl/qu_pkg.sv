// Constants and encodings shared by the queue unit.
package qu_pkg;

  // SIZES
  localparam int CORES = 8;
  localparam int QUEUES = 32;
  localparam int SLOTS = 64;
  localparam int ROWS = 256;
  localparam int WAITERS = 80;
  localparam int TICKET_W = 10;
  localparam int RSP_DEPTH = 8;
  localparam int REQ_DEPTH = 4;
  localparam int NET_IN_DEPTH = 4;
  localparam int NET_GRANT_DELAY = 32;
  localparam int SCAN_CHAINS = 20;
  localparam int SLICE_SCAN_CHAINS = 2;
  localparam int CLUSTERS = 18;

  // REQUEST OPCODES
  localparam logic [1:0] OP_PUSH = 2'd0;
  localparam logic [1:0] OP_POP = 2'd1;
  localparam logic [1:0] OP_TRY_PUSH = 2'd2;
  localparam logic [1:0] OP_TRY_POP = 2'd3;

  // RESPONSE STATUS
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_FULL = 2'd1;
  localparam logic [1:0] ST_EMPTY = 2'd2;
  localparam logic [1:0] ST_RETRY = 2'd3;

  // RESULT KINDS
  localparam logic [1:0] RESULT_RESPONSE = 2'd0;
  localparam logic [1:0] RESULT_PARK = 2'd1;
  localparam logic [1:0] RESULT_BOUNCE = 2'd2;

  // FLIT TYPES
  localparam logic [3:0] FLIT_PUSH = 4'h1;
  localparam logic [3:0] FLIT_EVENT = 4'h2;
  localparam logic [3:0] FLIT_ANSWER = 4'h3;

endpackage
