`timescale 1ns/1ps

module qu_core_agent
  import qu_pkg::*;
  import qu_bench_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [1:0]  req_opcode,
  output logic [4:0]  req_queue,
  output logic [5:0]  req_warp,
  output logic [7:0]  req_tag,
  output logic [63:0] req_data,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [1:0]  rsp_status,
  input  logic [5:0]  rsp_warp,
  input  logic [7:0]  rsp_tag,
  input  logic [63:0] rsp_data
);

  request_t current;
  bit       presenting;
  int       reset_hold = 2;
  bit       domain_reset;
  bit       previous_reset = 1;
  int       reset_edges;
  bit       judged;                      // reset has acted on the outputs

  initial begin
    req_valid = 0;
    req_opcode = 0;
    req_queue = 0;
    req_warp = 0;
    req_tag = 0;
    req_data = 0;
    rsp_ready = 1;
  end

  always @(posedge clk) begin
    // DOMAIN RESET AS SEEN AT THIS EDGE
    domain_reset = !rst_n || reset_hold != 0;
    if (!rst_n)
      reset_hold = 2;
    else if (reset_hold != 0)
      reset_hold--;

    // REQUEST HANDSHAKE
    if (judged && domain_reset && req_ready !== 1'b0)
      bench_fail($sformatf("core %0d: req_ready is %b (req_valid %b) while the core domain is in reset", CORE,
                           req_ready, req_valid));
    if (judged && !domain_reset && $isunknown(req_ready))
      bench_fail($sformatf("core %0d: req_ready is unknown", CORE));
    if (judged && presenting && req_valid && req_ready === 1'b1) begin
      accept_log.push_back('{core: CORE, request: current, cycle: cycle});
      presenting = 0;
    end

    // RESPONSE HANDSHAKE
    // A response at the first edge after rst_n falls still counts as delivered.
    if (judged && previous_reset && rsp_valid !== 1'b0) begin
      bench_fail($sformatf("core %0d: rsp_valid is %b during reset", CORE, rsp_valid));
    end else if (judged && $isunknown(rsp_valid)) begin
      bench_fail($sformatf("core %0d: rsp_valid is unknown", CORE));
    end else if (judged && rsp_valid && rsp_ready) begin
      if ($isunknown({rsp_status, rsp_warp, rsp_tag}))
        bench_fail($sformatf("core %0d: unknown response fields", CORE));
      response_log.push_back('{core: CORE, status: rsp_status, warp: rsp_warp, tag: rsp_tag,
                               data: rsp_data, cycle: cycle});
    end
    previous_reset = domain_reset;
    if (domain_reset && reset_edges < 3)
      reset_edges++;
    judged = reset_edges == 3;

    // NEXT REQUEST
    if (!presenting && core_requests[CORE].size() != 0 && core_requests[CORE][0].not_before <= cycle + 1) begin
      current = core_requests[CORE].pop_front();
      presenting = 1;
    end
    req_valid <= presenting;
    if (presenting) begin
      req_opcode <= current.opcode;
      req_queue <= current.queue;
      req_warp <= current.warp;
      req_tag <= current.tag;
      req_data <= current.data;
    end else begin
      req_opcode <= 2'($urandom);
      req_queue <= 5'($urandom);
      req_warp <= 6'($urandom);
      req_tag <= 8'($urandom);
      req_data <= {$urandom, $urandom};
    end
    core_presenting[CORE] = presenting;
    rsp_ready <= $urandom_range(99) < rsp_ready_percent[CORE];
  end

endmodule
