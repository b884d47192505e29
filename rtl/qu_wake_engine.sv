// Wake tickets of one direction: wakes the oldest parked request of a queue that has room for it.
module qu_wake_engine import qu_pkg::*; #(
  parameter int INITIAL_ROOM = 0         // 0 for pops (queues start empty), SLOTS for pushes
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [QUEUES-1:0][TICKET_W-1:0]  next_ticket,   // sequencer's next ticket per queue
  input  logic [QUEUES-1:0]                park,          // next_ticket advances this cycle
  input  logic [QUEUES-1:0]                gain,          // one more entry (pops) or free slot (pushes)
  input  logic [QUEUES-1:0]                take,          // one taken by a request that did not park
  output logic                             wake_valid,
  output logic [4:0]                       wake_queue,
  output logic [TICKET_W-1:0]              wake_ticket
);

  localparam int ROOM_W = $clog2(SLOTS) + 1;

  logic [QUEUES-1:0][TICKET_W-1:0] wake_next;        // next ticket to wake
  logic [QUEUES-1:0][TICKET_W-1:0] wake_plus_one;
  logic [QUEUES-1:0]               unwoken;          // next_ticket != wake_next
  logic [QUEUES-1:0]               unwoken_last;     // exactly one ticket left to wake
  logic [QUEUES-1:0][ROOM_W-1:0]   room;             // entries or free slots not promised to woken requests
  logic [QUEUES-1:0]               room_open;        // room != 0, kept beside room
  logic [QUEUES-1:0]               room_single;      // room == 1
  logic [QUEUES-1:0][ROOM_W-1:0]   room_up;
  logic [QUEUES-1:0][ROOM_W-1:0]   room_down;
  logic [QUEUES-1:0]               room_gain;
  logic [QUEUES-1:0]               room_loss;
  logic [QUEUES-1:0]               need;
  logic [QUEUES-1:0]               pick;
  logic [4:0]                      pick_queue;
  logic [TICKET_W-1:0]             pick_ticket;

  // WAKE CONDITION
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      wake_plus_one[q] = wake_next[q] + 1'b1;
      unwoken_last[q] = next_ticket[q] == wake_plus_one[q];
      need[q] = unwoken[q] && room_open[q];
      room_single[q] = room[q] == ROOM_W'(1);
      room_up[q] = room[q] + 1'b1;
      room_down[q] = room[q] - 1'b1;
    end
  end

  // The late pick only steers a choice between values prepared from the flops.
  assign room_gain = gain & ~take & ~pick;
  assign room_loss = ~gain & (take | pick);

  qu_round_robin #(
    .N(QUEUES)
  ) u_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(need),
    .advance(1'b1),
    .grant(pick)
  );

  always_comb begin
    pick_queue = '0;
    pick_ticket = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pick_queue = pick_queue | (q[4:0] & {5{pick[q]}});
      pick_ticket = pick_ticket | (wake_next[q] & {TICKET_W{pick[q]}});
    end
  end

  // PER-QUEUE STATE
  // A take and a wake never meet on one queue: a take needs no ticket outstanding,
  // and then nothing is left to wake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        wake_next[q] <= '0;
        unwoken[q] <= 1'b0;
        room[q] <= ROOM_W'(INITIAL_ROOM);
        room_open[q] <= INITIAL_ROOM != 0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (pick[q]) begin
          wake_next[q] <= wake_plus_one[q];
        end
        if (park[q]) begin
          unwoken[q] <= 1'b1;
        end else if (pick[q]) begin
          unwoken[q] <= !unwoken_last[q];
        end
        if (room_gain[q]) begin
          room[q] <= room_up[q];
          room_open[q] <= 1'b1;
        end else if (room_loss[q]) begin
          room[q] <= room_down[q];
          room_open[q] <= !room_single[q];
        end
      end
    end
  end

  // WAKE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= 1'b0;
      wake_queue <= '0;
    end else begin
      wake_valid <= |need;
      wake_queue <= pick_queue;
    end
  end

  always_ff @(posedge clk) begin
    wake_ticket <= pick_ticket;
  end

  // CHECKS
  // Checks start once the reset has acted, because the state before it is unknown.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_check
    take_without_wake: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !(take[q] && pick[q]));
    room_open_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) room_open[q] == (room[q] != '0));
    room_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) room[q] <= ROOM_W'(SLOTS));
    unwoken_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) unwoken[q] == (next_ticket[q] != wake_next[q]));
  end

endmodule
