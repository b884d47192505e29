`timescale 1ns/1ps

module qu_net_partner
  import qu_pkg::*;
  import qu_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,             // the unit's reset
  input  logic        partner_rst_n,     // this partner's own reset
  output logic        net_in_valid,
  output logic [63:0] net_in_flit,
  input  logic        net_in_credit,
  input  logic        net_out_valid,
  input  logic [63:0] net_out_flit,
  output logic        net_out_credit
);

  int     unit_hold = 2;
  bit     unit_reset;
  bit     previous_unit_reset = 1;
  int     reset_edges;
  bit     judged;                        // reset has acted on the outputs
  longint partner_cycle;
  int     credits_owed;                  // net_out credits still to be pulsed back
  int     credits_held;                  // net_out credits the unit holds

  initial begin
    net_in_valid = 0;
    net_in_flit = 0;
    net_out_credit = 0;
  end

  always @(posedge clk) begin
    // UNIT RESET AS SEEN AT THIS EDGE
    unit_reset = !rst_n || unit_hold != 0;
    if (!rst_n)
      unit_hold = 2;
    else if (unit_hold != 0)
      unit_hold--;

    if (judged && previous_unit_reset && net_in_credit !== 1'b0)
      bench_fail($sformatf("net_in_credit is %b during reset", net_in_credit));
    if (judged && previous_unit_reset && net_out_valid !== 1'b0)
      bench_fail($sformatf("net_out_valid is %b during reset", net_out_valid));
    if (judged && !previous_unit_reset && $isunknown({net_in_credit, net_out_valid}))
      bench_fail("unknown net_in_credit or net_out_valid");
    previous_unit_reset = unit_reset;
    if (unit_reset && reset_edges < 3)
      reset_edges++;
    judged = reset_edges == 3;

    if (!partner_rst_n) begin
      partner_cycle = -1;
      net_send_credits = 0;
      credits_owed = 0;
      credits_held = 0;
      net_in_valid <= 0;
      net_out_credit <= 0;
    end else begin
      partner_cycle++;

      // CREDITS FOR NET_IN
      if (net_in_credit === 1'b1) begin
        net_send_credits++;
        net_credit_cycles.push_back(cycle);
        if (net_send_credits > NET_IN_DEPTH)
          bench_fail($sformatf("net_in credits exceed the buffer depth: %0d", net_send_credits));
      end

      // FLITS FROM NET_OUT
      if (net_out_valid === 1'b1) begin
        if (credits_held == 0)
          bench_fail("net_out flit sent without a credit");
        else
          credits_held--;
        if ($isunknown(net_out_flit))
          bench_fail("unknown net_out flit");
        net_received_log.push_back('{flit: net_out_flit, cycle: cycle});
        credits_owed++;
      end

      // INITIAL GRANT AND CREDIT RETURN
      if (partner_cycle == NET_GRANT_DELAY - 1)
        credits_owed += net_out_depth;
      if (!net_out_hold && credits_owed != 0) begin
        net_out_credit <= 1;
        credits_owed--;
        credits_held++;
      end else begin
        net_out_credit <= 0;
      end

      // FLITS TO NET_IN
      if (net_send_credits != 0 && net_requests.size() != 0 && net_requests[0].not_before <= cycle + 1) begin
        flit_request_t next;
        next = net_requests.pop_front();
        net_send_credits--;
        net_in_valid <= 1;
        net_in_flit <= next.flit;
        net_sent_log.push_back('{flit: next.flit, cycle: cycle + 1});
      end else begin
        net_in_valid <= 0;
        net_in_flit <= {$urandom, $urandom};
      end
    end
  end

endmodule
