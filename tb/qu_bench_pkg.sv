`timescale 1ns/1ps

package qu_bench_pkg;
  import qu_pkg::*;

  // TRANSACTIONS
  typedef struct {
    int          id;
    logic [1:0]  opcode;
    logic [4:0]  queue;
    logic [5:0]  warp;
    logic [7:0]  tag;
    logic [63:0] data;
    longint      not_before;            // first cycle in which it may be presented
  } request_t;

  typedef struct {
    int          core;
    request_t    request;
    longint      cycle;
  } accept_t;

  typedef struct {
    int          core;
    logic [1:0]  status;
    logic [5:0]  warp;
    logic [7:0]  tag;
    logic [63:0] data;
    longint      cycle;
  } response_t;

  typedef struct {
    logic [63:0] flit;
    longint      not_before;
  } flit_request_t;

  typedef struct {
    logic [63:0] flit;
    longint      cycle;
  } flit_t;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SENSOR_CODE = 12'h010;
  localparam logic [11:0] REG_SENSOR_CFG = 12'h014;
  localparam logic [11:0] REG_CLUSTER_ID = 12'h100;
  localparam logic [11:0] REG_PUSH_COUNT = 12'h104;
  localparam logic [11:0] REG_POP_COUNT = 12'h108;
  localparam logic [11:0] REG_PARK_COUNT = 12'h10C;
  localparam logic [11:0] REG_RETRY_COUNT = 12'h110;
  localparam logic [11:0] REG_REFUSE_COUNT = 12'h114;
  localparam logic [11:0] REG_EVENT_COUNT = 12'h118;
  localparam logic [11:0] REG_NET_DISCARDS = 12'h11C;
  localparam logic [11:0] REG_QUEUE_COUNT = 12'h200;

  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_ERROR = 2'd1;
  localparam logic [1:0] RING_BUSY = 2'd2;
  localparam logic [1:0] RING_DROPPED = 2'd3;   // no response left the node
  // SHARED STATE
  longint        cycle;                 // clk cycle being sampled at the current edge
  longint        ring_cycle;            // ring_clk cycle being sampled at the current edge
  int unsigned   errors;

  request_t      core_requests[CORES][$];
  accept_t       accept_log[$];
  response_t     response_log[$];
  int            rsp_ready_percent[CORES];
  bit            core_presenting[CORES];
  bit            key_in_use[int];
  longint        core_cycle_zero;       // first cycle out of the latest core-domain reset

  logic [31:0]   ring_schedule[longint];  // words to send, by ring cycle
  logic [31:0]   ring_out_seen[longint];  // words that left, by ring cycle

  flit_request_t net_requests[$];
  flit_t         net_sent_log[$];
  flit_t         net_received_log[$];
  longint        net_credit_cycles[$];  // cycles of net_in_credit pulses counted by the partner
  bit            net_out_hold;          // partner withholds net_out credits
  int            net_out_depth = 6;
  int            net_send_credits;

  // REPORTING
  function automatic void bench_fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic string opcode_name(logic [1:0] opcode);
    case (opcode)
      OP_PUSH:     return "PUSH";
      OP_POP:      return "POP";
      OP_TRY_PUSH: return "TRY_PUSH";
      default:     return "TRY_POP";
    endcase
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      ST_OK:    return "OK";
      ST_FULL:  return "FULL";
      ST_EMPTY: return "EMPTY";
      default:  return "RETRY";
    endcase
  endfunction

  // ENTRY VALUES
  // Every pushed value is unique and names its source (cores 0 to 7, remote clusters from 8 up),
  // its queue and its place in that source's stream to the queue. A value may also be pushed
  // complemented (see qu_stimulus), so that every data bit is also stored as 1; places stay
  // below 2**14, so bits 53:46 tell the two forms apart.
  function automatic logic [63:0] entry_value(int source, int queue, int position);
    logic [31:0] noise;
    noise = (position + 1) * 32'h9E37_79B9 ^ (source * 32'h0101_0101) ^ (queue << 11);
    return {source[4:0], queue[4:0], position[21:0], noise};
  endfunction

  function automatic logic [63:0] value_plain(logic [63:0] value);
    return value[53:46] == 8'hFF ? ~value : value;
  endfunction

  function automatic int value_source(logic [63:0] value);
    logic [63:0] plain = value_plain(value);
    return int'(plain[63:59]);
  endfunction

  function automatic int value_queue(logic [63:0] value);
    logic [63:0] plain = value_plain(value);
    return int'(plain[58:54]);
  endfunction

  function automatic int value_sequence(logic [63:0] value);
    logic [63:0] plain = value_plain(value);
    return int'(plain[53:32]);
  endfunction

  function automatic int request_key(int core, logic [5:0] warp, logic [7:0] tag);
    return (core << 14) | (int'(warp) << 8) | int'(tag);
  endfunction

  function automatic bit is_push(logic [1:0] opcode);
    return !opcode[0];
  endfunction

  // NETWORK FLITS
  function automatic logic [63:0] push_header(int source, int queue);
    return {FLIT_PUSH, source[4:0], queue[4:0], 50'd0};
  endfunction

endpackage
