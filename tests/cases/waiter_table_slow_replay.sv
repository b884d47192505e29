// Deliberately broken waiter table: a replay is presented only after the table has shown none for two cycles.
module qu_waiter_table #(
  parameter int WAITERS = qu_pkg::WAITERS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,       // clock-gate test enable (scan_en)
  input  logic        park_valid,
  input  logic        park_dir,
  input  logic [4:0]  park_queue,
  input  logic [5:0]  park_warp,
  input  logic [7:0]  park_tag,
  input  logic [63:0] park_data,
  input  logic [9:0]  park_ticket,
  input  logic        wake_pop_valid,
  input  logic [4:0]  wake_pop_queue,
  input  logic [9:0]  wake_pop_ticket,
  input  logic        wake_push_valid,
  input  logic [4:0]  wake_push_queue,
  input  logic [9:0]  wake_push_ticket,
  output logic        replay_valid,
  output logic [$clog2(WAITERS)-1:0] replay_index,
  output logic        replay_dir,
  output logic [4:0]  replay_queue,
  output logic [5:0]  replay_warp,
  output logic [7:0]  replay_tag,
  output logic [63:0] replay_data,
  output logic [9:0]  replay_ticket,
  input  logic        replay_take,
  input  logic        done_valid,
  input  logic [$clog2(WAITERS)-1:0] done_index,
  input  logic        done_free
);

  localparam int INDEX_W = $clog2(WAITERS);
  localparam int ENTRY_W = 1 + 5 + 6 + 8 + 64 + 10;

  // Field positions in a stored entry
  localparam int TICKET_LSB = 0;
  localparam int DATA_LSB = 10;
  localparam int TAG_LSB = 74;
  localparam int WARP_LSB = 82;
  localparam int QUEUE_LSB = 88;
  localparam int DIR_BIT = 93;

  // ENTRY STATUS
  logic [WAITERS-1:0] entry_valid;       // holds a parked request
  logic [WAITERS-1:0] entry_woken;       // its ticket has been woken
  logic [WAITERS-1:0] entry_claimed;     // picked for replay, presented, or at the centre

  // ALLOCATION
  logic [WAITERS-1:0] free_first;
  logic [WAITERS-1:0] allocate;

  qu_find_first #(
    .WIDTH (WAITERS)
  ) u_free (
    .bits       (~entry_valid),
    .first      (free_first),
    .from_first ()
  );

  assign allocate = park_valid ? free_first : '0;

  // ENTRY STORAGE
  logic [ENTRY_W-1:0] park_word;
  logic [WAITERS-1:0][ENTRY_W-1:0] entry_word;

  assign park_word = {park_dir, park_queue, park_warp, park_tag, park_data, park_ticket};

  for (genvar i = 0; i < WAITERS; i++) begin : gen_entry
    logic write_clk;
    logic [ENTRY_W-1:0] stored;

    qu_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      stored <= park_word;
    end

    assign entry_word[i] = stored;
  end

  // WAKE INPUT REGISTERS
  logic       pop_wake_valid;
  logic [4:0] pop_wake_queue;
  logic [9:0] pop_wake_ticket;
  logic       push_wake_valid;
  logic [4:0] push_wake_queue;
  logic [9:0] push_wake_ticket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_wake_valid <= 1'b0;
      push_wake_valid <= 1'b0;
    end else begin
      pop_wake_valid <= wake_pop_valid;
      push_wake_valid <= wake_push_valid;
    end
  end

  always_ff @(posedge clk) begin
    pop_wake_queue <= wake_pop_queue;
    pop_wake_ticket <= wake_pop_ticket;
    push_wake_queue <= wake_push_queue;
    push_wake_ticket <= wake_push_ticket;
  end

  // WAKE COMPARE
  logic [WAITERS-1:0] wake_hit;

  always_comb begin
    for (int i = 0; i < WAITERS; i++) begin
      logic       dir;
      logic [4:0] queue;
      logic [9:0] ticket;
      dir = entry_word[i][DIR_BIT];
      queue = entry_word[i][QUEUE_LSB +: 5];
      ticket = entry_word[i][TICKET_LSB +: 10];
      wake_hit[i] = entry_valid[i] & ~entry_woken[i] & (dir ? pop_wake_valid : push_wake_valid)
                  & (queue == (dir ? pop_wake_queue : push_wake_queue))
                  & (ticket == (dir ? pop_wake_ticket : push_wake_ticket));
    end
  end

  // LATE WAKE COMPARE
  // A park written in the cycle in which a wake is compared is not yet in the table. Its
  // queue, direction and ticket are kept beside the table and compared in the next cycle with
  // the same wake, delayed, so that the slice inputs feed no comparator.
  logic [WAITERS-1:0] fresh_entry;       // entry written at the end of the last cycle
  logic       fresh_dir;
  logic [4:0] fresh_queue;
  logic [9:0] fresh_ticket;
  logic       pop_late_valid;
  logic [4:0] pop_late_queue;
  logic [9:0] pop_late_ticket;
  logic       push_late_valid;
  logic [4:0] push_late_queue;
  logic [9:0] push_late_ticket;
  logic       fresh_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_entry <= '0;
      pop_late_valid <= 1'b0;
      push_late_valid <= 1'b0;
    end else begin
      fresh_entry <= allocate;
      pop_late_valid <= pop_wake_valid;
      push_late_valid <= push_wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    fresh_dir <= park_dir;
    fresh_queue <= park_queue;
    fresh_ticket <= park_ticket;
    pop_late_queue <= pop_wake_queue;
    pop_late_ticket <= pop_wake_ticket;
    push_late_queue <= push_wake_queue;
    push_late_ticket <= push_wake_ticket;
  end

  always_comb begin
    if (fresh_dir) begin
      fresh_hit = pop_late_valid & (fresh_queue == pop_late_queue) & (fresh_ticket == pop_late_ticket);
    end else begin
      fresh_hit = push_late_valid & (fresh_queue == push_late_queue) & (fresh_ticket == push_late_ticket);
    end
  end

  // DONE INPUT REGISTERS
  logic               done_pending;
  logic [INDEX_W-1:0] done_entry;
  logic               done_release;
  logic [WAITERS-1:0] done_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_entry <= done_index;
    done_release <= done_free;
  end

  always_comb begin
    for (int i = 0; i < WAITERS; i++) begin
      done_hit[i] = done_pending & (done_entry == INDEX_W'(i));
    end
  end

  // REPLAY PICK
  // Round robin over woken entries that are not claimed. The search runs over the entries
  // above the last pick followed by all entries, so that one priority search and no wide
  // select give the next entry. The pick is registered, and the presentation register loads
  // from it a cycle later, to split the search from the wide mux. The rotation mask is derived
  // from the registered pick, so it trails the pick by a cycle.
  logic [WAITERS-1:0]   eligible;
  logic [WAITERS-1:0]   rotate_mask;     // entries above the last pick
  logic [2*WAITERS-1:0] search_first;
  logic [2*WAITERS-1:0] search_from_first;
  logic                 any_found;
  logic [WAITERS-1:0]   candidate;
  logic                 pick_load;
  logic [WAITERS-1:0]   pick;
  logic                 pick_valid;
  logic [WAITERS-1:0]   pick_entry;      // entry picked, or zero
  logic [WAITERS-1:0]   pick_from_entry;

  assign eligible = entry_woken & ~entry_claimed;

  qu_find_first #(
    .WIDTH (2 * WAITERS)
  ) u_search (
    .bits       ({eligible, eligible & rotate_mask}),
    .first      (search_first),
    .from_first (search_from_first)
  );

  assign any_found = search_from_first[2*WAITERS-1];
  assign candidate = search_first[WAITERS-1:0] | search_first[2*WAITERS-1:WAITERS];
  logic idle_first;
  logic idle_second;

  always_ff @(posedge clk) begin
    idle_first <= ~replay_valid;
    idle_second <= idle_first;
  end

  assign pick_load = ~pick_valid | (~replay_valid & idle_first & idle_second);
  assign pick = pick_load ? candidate : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
    end else if (pick_load) begin
      pick_valid <= any_found;
      pick_entry <= candidate;
    end
  end

  qu_find_first #(
    .WIDTH (WAITERS)
  ) u_rotate (
    .bits       (pick_entry),
    .first      (),
    .from_first (pick_from_entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_mask <= '0;
    end else if (pick_valid) begin
      rotate_mask <= pick_from_entry & ~pick_entry;
    end
  end

  // STATUS UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_woken <= '0;
      entry_claimed <= '0;
    end else begin
      entry_valid <= allocate | (entry_valid & ~(done_hit & {WAITERS{done_release}}));
      entry_woken <= (entry_woken | wake_hit | (fresh_entry & {WAITERS{fresh_hit}}))
                   & ~(done_hit & {WAITERS{done_release}});
      entry_claimed <= (entry_claimed | pick) & ~done_hit;
    end
  end

  // PRESENTATION
  logic               present_load;
  logic [ENTRY_W-1:0] pick_word;
  logic [INDEX_W-1:0] pick_index;

  for (genvar b = 0; b < ENTRY_W; b++) begin : gen_pick_bit
    logic [WAITERS-1:0] column;
    for (genvar i = 0; i < WAITERS; i++) begin : gen_row
      assign column[i] = entry_word[i][b] & pick_entry[i];
    end
    assign pick_word[b] = |column;
  end

  for (genvar b = 0; b < INDEX_W; b++) begin : gen_index_bit
    logic [WAITERS-1:0] column;
    for (genvar i = 0; i < WAITERS; i++) begin : gen_row
      assign column[i] = ((i >> b) & 1) == 1 ? pick_entry[i] : 1'b0;
    end
    assign pick_index[b] = |column;
  end

  assign present_load = pick_valid & ~replay_valid & idle_first & idle_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_valid) begin
      replay_valid <= ~replay_take;
    end else begin
      replay_valid <= pick_valid & idle_first & idle_second;
    end
  end

  always_ff @(posedge clk) begin
    if (present_load) begin
      replay_index <= pick_index;
      replay_dir <= pick_word[DIR_BIT];
      replay_queue <= pick_word[QUEUE_LSB +: 5];
      replay_warp <= pick_word[WARP_LSB +: 6];
      replay_tag <= pick_word[TAG_LSB +: 8];
      replay_data <= pick_word[DATA_LSB +: 64];
      replay_ticket <= pick_word[TICKET_LSB +: 10];
    end
  end

  // ASSERTIONS
  // Checks start once the reset has acted, because the state before it is unknown. They wait
  // for two low samples of rst_n in a row: from a random start, the slice's own reset register
  // can read low an edge before the reset has reached the top's flops that drive the slice.
  logic reset_seen = 1'b0;
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      reset_applied <= 1'b1;
    end
  end

  park_finds_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !park_valid || |free_first);

  take_follows_presentation : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !replay_take || replay_valid);

  done_names_claimed_entry : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !(|done_hit) || |(done_hit & entry_claimed & entry_valid));

endmodule
