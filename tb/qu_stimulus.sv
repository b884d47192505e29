`timescale 1ns/1ps

package qu_stimulus_pkg;
  import qu_pkg::*;
  import qu_bench_pkg::*;

  // Builds requests with free warp and tag pairs and unique entry values, and queues them for the
  // core agents and the network partner.
  class qu_stimulus;
    int          next_id = 1;
    int          next_position[32][QUEUES];
    bit [7:0]    next_tag[CORES][64];
    logic [63:0] pushed_value[int];
    bit          invert_data;           // core pushes carry their entry values complemented

    function int issue(int core, logic [1:0] opcode, int queue, int warp = -1, longint at = 0);
      request_t request;
      int key;
      if (warp < 0)
        warp = $urandom_range(63);
      request.tag = next_tag[core][warp];
      key = request_key(core, 6'(warp), request.tag);
      while (key_in_use.exists(key)) begin
        request.tag++;
        key = request_key(core, 6'(warp), request.tag);
      end
      next_tag[core][warp] = request.tag + 1;
      key_in_use[key] = 1;
      request.id = next_id++;
      request.opcode = opcode;
      request.queue = 5'(queue);
      request.warp = 6'(warp);
      if (is_push(opcode)) begin
        request.data = entry_value(core, queue, next_position[core][queue]);
        if (invert_data)
          request.data = ~request.data;
        next_position[core][queue]++;
        pushed_value[request.id] = request.data;
      end else begin
        request.data = {$urandom, $urandom};
      end
      request.not_before = at;
      core_requests[core].push_back(request);
      return request.id;
    endfunction

    // Remote clusters are sources 8 and up of the entry values.
    function logic [63:0] remote_push(int source, int queue, longint at = 0);
      logic [63:0] value = entry_value(8 + source, queue, next_position[8 + source][queue]);
      next_position[8 + source][queue]++;
      net_requests.push_back('{flit: push_header(source, queue), not_before: at});
      net_requests.push_back('{flit: value, not_before: at});
      return value;
    endfunction

  endclass

endpackage
