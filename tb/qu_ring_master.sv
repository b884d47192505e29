`timescale 1ns/1ps

package qu_ring_master_pkg;
  import qu_pkg::*;
  import qu_bench_pkg::*;

  // Sends request packets on the register ring and collects the words that leave the node 8 ring
  // cycles later. The ring monitor in the testbench drives the scheduled words and records the
  // leaving ones.
  class qu_ring_master;

    function logic [31:0] header(bit write, logic [11:0] address, int hop = 0);
      return {1'b0, write, 6'(hop), address, 10'd0, 2'd0};
    endfunction

    function longint free_slot(longint earliest);
      longint at = earliest;
      while (ring_schedule.exists(at) || ring_schedule.exists(at + 1) || ring_schedule.exists(at - 1))
        at++;
      return at;
    endfunction

    function void schedule(logic [31:0] request_header, logic [31:0] payload, longint at);
      ring_schedule[at] = request_header;
      ring_schedule[at + 1] = payload;
    endfunction

    // The packet sent in ring cycles at and at + 1, as it left the node.
    function void collect(longint at, output logic [31:0] out_header, output logic [31:0] out_payload,
                          output bit delivered);
      delivered = ring_out_seen.exists(at + 8) && ring_out_seen.exists(at + 9);
      out_header = delivered ? ring_out_seen[at + 8] : '0;
      out_payload = delivered ? ring_out_seen[at + 9] : '0;
    endfunction

    task packet(input logic [31:0] request_header, input logic [31:0] payload, input longint at,
                output logic [31:0] out_header, output logic [31:0] out_payload, output bit delivered);
      schedule(request_header, payload, at);
      wait (ring_cycle >= at + 10);
      collect(at, out_header, out_payload, delivered);
    endtask

    // One request taken by this node; at = 0 picks the next free slot.
    task access(input bit write, input logic [11:0] address, input logic [31:0] payload,
                output logic [1:0] status, output logic [31:0] data, input longint at = 0);
      logic [31:0] out_header;
      bit delivered;
      if (at == 0)
        at = free_slot(ring_cycle + 2);
      packet(header(write, address), payload, at, out_header, data, delivered);
      if (!delivered) begin
        status = RING_DROPPED;
        return;
      end
      status = out_header[1:0];
      if (write && data !== payload)
        bench_fail($sformatf("ring write of %h answered with payload %h", address, data));
      if (!write && status != RING_OK && data !== 32'd0)
        bench_fail($sformatf("failed ring read of %h answered with payload %h", address, data));
    endtask

    task expect_access(input bit write, input logic [11:0] address, input logic [31:0] payload,
                       input logic [1:0] expect_status, input logic [31:0] expect_data = '0);
      logic [1:0] status;
      logic [31:0] data;
      access(write, address, payload, status, data);
      if (status !== expect_status)
        bench_fail($sformatf("ring %s of %h answered status %0d, expected %0d", write ? "write" : "read",
                             address, status, expect_status));
      else if (!write && status == RING_OK && data !== expect_data)
        bench_fail($sformatf("ring read of %h returned %h, expected %h", address, data, expect_data));
    endtask

    task read(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] status;
      access(0, address, '0, status, data);
      if (status !== RING_OK)
        bench_fail($sformatf("ring read of %h answered status %0d", address, status));
    endtask

  endclass

endpackage
