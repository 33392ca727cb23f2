// ----------------------------------------------------------------------
// txg_tracker.sv : reorder tracker and round-robin queue pick
// ----------------------------------------------------------------------

module txg_tracker (
  input  logic         clk,
  input  logic         rst,

  input  logic         alloc_valid,
  input  logic [6:0]   alloc_tag,
  input  logic         alloc_last,
  input  logic [1:0]   alloc_seq,

  input  logic         done_valid,
  input  logic [6:0]   done_tag,

  input  logic         consume_valid,
  input  logic [4:0]   consume_queue,
  input  logic [3:0]   consume_mask,
  input  logic         consume_pkt_end,

  output logic         pick_valid,
  output logic [4:0]   pick_queue,
  output logic [1:0]   pick_slot,
  input  logic         pick_ready,

  output logic [127:0] slot_valid,
  output logic [127:0] slot_done
);

  // Bits below each position, log-depth prefix OR
  function automatic logic [31:0] below32(input logic [30:0] bits);
    logic [31:0] below;
    below = {bits, 1'b0};
    below = below | {below[30:0], 1'b0};
    below = below | {below[29:0], 2'b0};
    below = below | {below[27:0], 4'b0};
    below = below | {below[23:0], 8'b0};
    below = below | {below[15:0], 16'b0};
    return below;
  endfunction

  // --------------------------------------------------------------------
  // Slot and queue state
  // --------------------------------------------------------------------

  // A slot is marked picked once the pick has handed its fragment to the
  // scheduler, and pick_seq is the sequence number of the first fragment
  // not picked, so the next packet of a queue can be picked while the one
  // before it streams. A packet whose end is not in the slots is picked
  // alone and holds the queue in long_busy until its end is consumed.
  logic [127:0]      slot_last;
  logic [127:0][1:0] slot_seq;
  logic [127:0]      slot_picked;
  logic [31:0][1:0]  head_seq;
  logic [31:0][1:0]  pick_seq;
  logic [31:0]       long_busy;

  logic [127:0]      alloc_hit;
  logic [127:0]      done_hit;
  logic [127:0]      consume_hit;
  logic [31:0]       consume_queue_hit;
  logic [1:0]        consume_count;
  logic              take;
  logic [2:0]        pick_count;
  logic              pick_long;
  logic [31:0]       taken;
  logic [31:0]       long_end;

  logic [127:0]      valid_next;
  logic [127:0]      done_next;
  logic [127:0]      last_next;
  logic [127:0][1:0] seq_next;
  logic [127:0]      picked_next;
  logic [31:0][1:0]  head_seq_next;
  logic [31:0][1:0]  pick_seq_next;
  logic [31:0][1:0]  pick_seq_load;
  logic [31:0]       long_busy_next;

  assign take = pick_valid & pick_ready;

  // Modulo 4, like the sequence numbers
  assign consume_count = 2'(consume_mask[0]) + 2'(consume_mask[1]) + 2'(consume_mask[2]) + 2'(consume_mask[3]);

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      consume_queue_hit[q] = consume_valid & (consume_queue == 5'(q));
      taken[q] = take & (pick_queue == 5'(q));
      long_end[q] = long_busy[q] & consume_queue_hit[q] & consume_pkt_end;
    end
    for (int t = 0; t < 128; t++) begin
      alloc_hit[t] = alloc_valid & (alloc_tag == 7'(t));
      done_hit[t] = done_valid & (done_tag == 7'(t));
      consume_hit[t] = consume_queue_hit[t / 4] & consume_mask[t % 4];
    end
  end

  // Next state
  always_comb begin
    for (int t = 0; t < 128; t++) begin
      logic [1:0] from_pick;
      from_pick = slot_seq[t] - pick_seq[t / 4];
      valid_next[t] = (slot_valid[t] & ~consume_hit[t]) | alloc_hit[t];
      done_next[t] = (slot_done[t] & ~consume_hit[t] & ~alloc_hit[t]) | done_hit[t];
      last_next[t] = alloc_hit[t] ? alloc_last : slot_last[t];
      seq_next[t] = alloc_hit[t] ? alloc_seq : slot_seq[t];
      picked_next[t] = (slot_picked[t] & ~consume_hit[t])
                     | (taken[t / 4] & ~pick_long & slot_valid[t] & (3'(from_pick) < pick_count));
    end
    for (int q = 0; q < 32; q++) begin
      head_seq_next[q] = consume_queue_hit[q] ? head_seq[q] + consume_count : head_seq[q];
      long_busy_next[q] = (long_busy[q] & ~long_end[q]) | (taken[q] & pick_long);
      pick_seq_next[q] = pick_seq[q] + ((taken[q] & ~pick_long) ? pick_count[1:0] : 2'd0);
      pick_seq_load[q] = long_end[q] ? head_seq_next[q] : pick_seq_next[q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_done <= '0;
      slot_picked <= '0;
      head_seq <= '0;
      pick_seq <= '0;
      long_busy <= '0;
    end else begin
      slot_valid <= valid_next;
      slot_done <= done_next;
      slot_picked <= picked_next;
      head_seq <= head_seq_next;
      pick_seq <= pick_seq_load;
      long_busy <= long_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_last <= last_next;
    slot_seq <= seq_next;
  end

  // The first fragment not picked follows the picked ones, and a long
  // packet is picked only with none before it.
  for (genvar q = 0; q < 32; q++) begin : g_picked
    picked_follow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      long_busy[q] ? (slot_picked[4*q +: 4] == 4'd0)
                   : (pick_seq[q] == head_seq[q] + 2'($countones(slot_picked[4*q +: 4]))));
  end

  // --------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------

  // Computed from the next state and registered, so the pick loop starts
  // from flops. The done event enters at the last gates. Positions count
  // in sequence order from the first fragment not picked. In the cycle in
  // which a long packet ends its queue is left out, so that the consume
  // count stays off these paths.
  logic [31:0]       eligible_next;
  logic [31:0]       waiting_next;
  logic [31:0][1:0]  head_slot_next;
  logic [31:0][2:0]  head_count_next;
  logic [31:0]       head_long_next;
  logic [31:0]       eligible;
  logic [31:0]       waiting;
  logic [31:0][1:0]  head_slot;
  logic [31:0][2:0]  head_count;
  logic [31:0]       head_long;

  // The packet behind it, offered in the cycle in which the first is taken
  logic [31:0]       after_ready_next;
  logic [31:0][1:0]  after_slot_next;
  logic [31:0][2:0]  after_count_next;
  logic [31:0]       after_ready;
  logic [31:0][1:0]  after_slot;
  logic [31:0][2:0]  after_count;

  function automatic logic [3:0] first_of(input logic [3:0] bits);
    return bits & ~{bits[2:0] | {bits[1:0], 1'b0} | {bits[0], 2'b0}, 1'b0};
  endfunction

  function automatic logic [1:0] index_of(input logic [3:0] one_hot);
    return {one_hot[2] | one_hot[3], one_hot[1] | one_hot[3]};
  endfunction

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic [3:0][3:0] at_order;
      logic [3:0][1:0] order_slot;
      logic [3:0]      order_valid;
      logic [3:0]      order_last;
      logic [3:0]      order_done;
      logic [3:0]      head_end;
      logic [3:0]      beyond_end;
      logic [3:0]      after_at;
      logic [3:0]      after_end;
      logic            free_to_pick;
      logic            head_known;
      logic            head_long_here;

      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 4; s++) begin
          at_order[k][s] = valid_next[4*q+s] & ~picked_next[4*q+s] & (seq_next[4*q+s] == pick_seq_next[q] + 2'(k));
        end
        order_slot[k] = {at_order[k][2] | at_order[k][3], at_order[k][1] | at_order[k][3]};
        order_valid[k] = |at_order[k];
        order_last[k] = |(at_order[k] & last_next[4*q +: 4]);
        order_done[k] = |(at_order[k] & done_next[4*q +: 4]);
      end

      head_end = first_of(order_last);
      beyond_end = {head_end[2] | head_end[1] | head_end[0], head_end[1] | head_end[0], head_end[0], 1'b0};
      after_at = {head_end[2:0], 1'b0};
      after_end = first_of(beyond_end & order_last);
      head_known = |head_end;
      head_long_here = (&order_valid) & ~(|order_last);
      free_to_pick = ~long_busy[q] & ~long_busy_next[q];

      waiting_next[q] = free_to_pick & order_valid[0] & (head_known | head_long_here);
      eligible_next[q] = waiting_next[q] & order_done[0];
      head_slot_next[q] = order_slot[0];
      head_count_next[q] = 3'(index_of(head_end)) + 3'd1;
      head_long_next[q] = head_long_here;
      after_slot_next[q] = '0;
      for (int k = 1; k < 4; k++) begin
        after_slot_next[q] = after_slot_next[q] | (after_at[k] ? order_slot[k] : 2'd0);
      end
      after_ready_next[q] = free_to_pick & head_known & (|(after_at & order_done)) & (|after_end);
      after_count_next[q] = 3'(index_of(after_end)) - 3'(index_of(after_at)) + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
      waiting <= '0;
      after_ready <= '0;
    end else begin
      eligible <= eligible_next;
      waiting <= waiting_next;
      after_ready <= after_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    head_slot <= head_slot_next;
    head_count <= head_count_next;
    head_long <= head_long_next;
    after_slot <= after_slot_next;
    after_count <= after_count_next;
  end

  // --------------------------------------------------------------------
  // Round-robin pick
  // --------------------------------------------------------------------

  // The offered queue is masked out: when it is taken, eligible still
  // shows it for one more cycle. It is kept one-hot in its own register so
  // that no decode of pick_queue sits in the pick loop.
  logic [31:0] offered;
  logic [31:0] candidate;
  logic [31:0] above;
  logic [31:0] masked;
  logic [31:0] grant;
  logic        load;
  logic [4:0]  grant_queue;
  logic [1:0]  grant_slot;
  logic [2:0]  grant_count;
  logic        grant_long;

  assign candidate = eligible & ~offered;
  assign masked = candidate & above;
  assign grant = (|masked) ? (masked & ~below32(masked[30:0])) : (candidate & ~below32(candidate[30:0]));
  assign load = ~pick_valid | pick_ready;

  always_comb begin
    grant_queue = '0;
    grant_slot = '0;
    grant_count = '0;
    grant_long = 1'b0;
    for (int q = 0; q < 32; q++) begin
      if (grant[q]) begin
        grant_queue = grant_queue | 5'(q);
        grant_slot = grant_slot | head_slot[q];
        grant_count = grant_count | head_count[q];
        grant_long = grant_long | head_long[q];
      end
    end
  end

  // Direct offer on a done event
  // When no queue is waiting, a done event that completes the first
  // packet not yet picked of its queue is offered at once, one cycle
  // before eligible shows it. The test uses only registered state, so it
  // can miss a case that the normal path then takes a cycle later.
  logic [4:0]   done_queue;
  logic [127:0] head_waiting;
  logic         direct;

  always_comb begin
    for (int t = 0; t < 128; t++) begin
      head_waiting[t] = waiting[t / 4] & (head_slot[t / 4] == 2'(t % 4)) & ~offered[t / 4];
    end
  end

  assign done_queue = done_tag[6:2];
  assign direct = done_valid & head_waiting[done_tag];

  // Offer of the next packet of the taken queue
  // When no queue is waiting, the packet behind the one taken in this
  // cycle is offered at once if it is eligible, so that the packets of
  // one queue are picked in consecutive cycles.
  logic [31:0] chain_grant;
  logic        chain;
  logic [1:0]  chain_slot;
  logic [2:0]  chain_count;

  always_comb begin
    chain_slot = '0;
    chain_count = '0;
    for (int q = 0; q < 32; q++) begin
      chain_grant[q] = offered[q] & after_ready[q];
      chain_slot = chain_slot | (chain_grant[q] ? after_slot[q] : 2'd0);
      chain_count = chain_count | (chain_grant[q] ? after_count[q] : 3'd0);
    end
  end

  assign chain = take & (|chain_grant);

  // The chained offer names the queue and slot that eligibility shows next.
  chain_eligible: assert property (@(posedge clk) disable iff (rst !== 1'b0) !chain || (eligible_next[pick_queue] && chain_slot == head_slot_next[pick_queue] && chain_count == head_count_next[pick_queue]));

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_queue <= '0;
      pick_slot <= '0;
      pick_count <= '0;
      pick_long <= 1'b0;
      above <= '0;
      offered <= '0;
    end else if (load) begin
      pick_valid <= (|candidate) | direct | chain;
      offered <= '0;
      if (|candidate) begin
        pick_queue <= grant_queue;
        pick_slot <= grant_slot;
        pick_count <= grant_count;
        pick_long <= grant_long;
        above <= below32(grant[30:0]);
        offered <= grant;
      end else if (direct) begin
        pick_queue <= done_queue;
        pick_slot <= done_tag[1:0];
        pick_count <= head_count[done_queue];
        pick_long <= head_long[done_queue];
        for (int q = 0; q < 32; q++) begin
          above[q] <= 5'(q) > done_queue;
          offered[q] <= done_queue == 5'(q);
        end
      end else if (chain) begin
        pick_slot <= chain_slot;
        pick_count <= chain_count;
        pick_long <= 1'b0;
        for (int q = 0; q < 32; q++) begin
          above[q] <= 5'(q) > pick_queue;
        end
        offered <= chain_grant;
      end
    end
  end

  // The one-hot copy always names the offered queue.
  offered_matches_pick: assert property (@(posedge clk) disable iff (rst !== 1'b0) offered == (pick_valid ? (32'd1 << pick_queue) : 32'd0));

endmodule
