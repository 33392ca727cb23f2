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

  logic [127:0]      slot_last;
  logic [127:0][1:0] slot_seq;
  logic [31:0][1:0]  head_seq;
  logic [31:0]       busy;

  logic [127:0]      alloc_hit;
  logic [127:0]      done_hit;
  logic [127:0]      consume_hit;
  logic [31:0]       consume_queue_hit;
  logic [1:0]        consume_count;
  logic              take;

  logic [127:0]      valid_next;
  logic [127:0]      done_next;
  logic [127:0]      last_next;
  logic [127:0][1:0] seq_next;
  logic [31:0][1:0]  head_seq_next;
  logic [31:0]       busy_next;

  assign take = pick_valid & pick_ready;

  // Modulo 4, like the sequence numbers
  assign consume_count = 2'(consume_mask[0]) + 2'(consume_mask[1]) + 2'(consume_mask[2]) + 2'(consume_mask[3]);

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      consume_queue_hit[q] = consume_valid & (consume_queue == 5'(q));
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
      valid_next[t] = (slot_valid[t] & ~consume_hit[t]) | alloc_hit[t];
      done_next[t] = (slot_done[t] & ~consume_hit[t] & ~alloc_hit[t]) | done_hit[t];
      last_next[t] = alloc_hit[t] ? alloc_last : slot_last[t];
      seq_next[t] = alloc_hit[t] ? alloc_seq : slot_seq[t];
    end
    for (int q = 0; q < 32; q++) begin
      head_seq_next[q] = consume_queue_hit[q] ? head_seq[q] + consume_count : head_seq[q];
      busy_next[q] = busy[q] & ~(consume_queue_hit[q] & consume_pkt_end);
      if (take & (pick_queue == 5'(q))) begin
        busy_next[q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_done <= '0;
      head_seq <= '0;
      busy <= '0;
    end else begin
      slot_valid <= valid_next;
      slot_done <= done_next;
      head_seq <= head_seq_next;
      busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_last <= last_next;
    slot_seq <= seq_next;
  end

  // --------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------

  // Computed from the next state and registered, so the pick loop starts
  // from flops. The done event enters at the last gates.
  logic [31:0]       eligible_next;
  logic [31:0][1:0]  head_slot_next;
  logic [31:0]       eligible;
  logic [31:0][1:0]  head_slot;

  // Eligibility of the packet behind the head's packet, ready for the
  // cycle in which the head's packet ends.
  logic [31:0]       after_ready_next;
  logic [31:0][1:0]  after_slot_next;
  logic [31:0]       after_ready;
  logic [31:0][1:0]  after_slot;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic [3:0] at_head;
      logic       head_done;
      logic       has_end;
      for (int s = 0; s < 4; s++) begin
        at_head[s] = valid_next[4*q+s] & (seq_next[4*q+s] == head_seq_next[q]);
      end
      head_done = |(at_head & done_next[4*q +: 4]);
      has_end = |(valid_next[4*q +: 4] & last_next[4*q +: 4]) | (&valid_next[4*q +: 4]);
      eligible_next[q] = ~busy_next[q] & head_done & has_end;
      head_slot_next[q][1] = at_head[2] | at_head[3];
      head_slot_next[q][0] = at_head[1] | at_head[3];
    end
  end

  // The head's packet ends at the first last fragment in sequence order.
  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic [3:0][3:0] at_order;
      logic [3:0]      order_last;
      logic [3:0]      order_done;
      logic            found;
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 4; s++) begin
          at_order[k][s] = valid_next[4*q+s] & (seq_next[4*q+s] == head_seq_next[q] + 2'(k));
        end
        order_last[k] = |(at_order[k] & last_next[4*q +: 4]);
        order_done[k] = |(at_order[k] & done_next[4*q +: 4]);
      end
      after_ready_next[q] = 1'b0;
      after_slot_next[q] = '0;
      found = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (~found & order_last[k]) begin
          after_ready_next[q] = order_done[k+1] & (|(order_last >> (k + 1)));
          after_slot_next[q][1] = at_order[k+1][2] | at_order[k+1][3];
          after_slot_next[q][0] = at_order[k+1][1] | at_order[k+1][3];
        end
        found = found | order_last[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
      after_ready <= '0;
    end else begin
      eligible <= eligible_next;
      after_ready <= after_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    head_slot <= head_slot_next;
    after_slot <= after_slot_next;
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

  assign candidate = eligible & ~offered;
  assign masked = candidate & above;
  assign grant = (|masked) ? (masked & ~below32(masked[30:0])) : (candidate & ~below32(candidate[30:0]));
  assign load = ~pick_valid | pick_ready;

  always_comb begin
    grant_queue = '0;
    grant_slot = '0;
    for (int q = 0; q < 32; q++) begin
      if (grant[q]) begin
        grant_queue = grant_queue | 5'(q);
        grant_slot = grant_slot | head_slot[q];
      end
    end
  end

  // Direct offer on a done event
  // When no queue is waiting, a done event that completes an otherwise
  // eligible head is offered at once, one cycle before eligible shows it.
  // The test uses only registered state, so it can miss a case that the
  // normal path then takes a cycle later.
  logic [127:0] ready_but_done;
  logic         direct;

  always_comb begin
    for (int t = 0; t < 128; t++) begin
      logic [3:0] queue_valid;
      logic [3:0] queue_last;
      queue_valid = slot_valid[4*(t/4) +: 4];
      queue_last = slot_last[4*(t/4) +: 4];
      ready_but_done[t] = slot_valid[t] & ~slot_done[t] & (slot_seq[t] == head_seq[t/4]) & ~busy[t/4] & (|(queue_valid & queue_last) | (&queue_valid));
    end
  end

  assign direct = done_valid & ready_but_done[done_tag] & ~offered[done_tag[6:2]];

  // Offer at a packet end
  // When no queue is waiting, a queue whose packet ends in this cycle is
  // offered at once if the packet behind it is eligible, one cycle before
  // eligible shows it. Short packets of a few queues then follow without a
  // gap. Allocations and done events of this cycle are left to the normal
  // path, so the test only uses flops.
  logic [31:0] end_grant;
  logic        end_offer;
  logic [1:0]  end_slot;

  always_comb begin
    end_slot = '0;
    for (int q = 0; q < 32; q++) begin
      end_grant[q] = consume_queue_hit[q] & consume_pkt_end & after_ready[q];
      end_slot = end_slot | (end_grant[q] ? after_slot[q] : 2'd0);
    end
  end

  assign end_offer = |end_grant;

  // The early offer names the queue and slot that eligibility shows next.
  end_offer_eligible: assert property (@(posedge clk) disable iff (rst !== 1'b0) !end_offer || (eligible_next[consume_queue] && end_slot == head_slot_next[consume_queue]));

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_queue <= '0;
      pick_slot <= '0;
      above <= '0;
      offered <= '0;
    end else if (load) begin
      pick_valid <= (|candidate) | direct | end_offer;
      offered <= '0;
      if (|candidate) begin
        pick_queue <= grant_queue;
        pick_slot <= grant_slot;
        above <= below32(grant[30:0]);
        offered <= grant;
      end else if (direct) begin
        pick_queue <= done_tag[6:2];
        pick_slot <= done_tag[1:0];
        for (int q = 0; q < 32; q++) begin
          above[q] <= 5'(q) > done_tag[6:2];
          offered[q] <= done_tag[6:2] == 5'(q);
        end
      end else if (end_offer) begin
        pick_queue <= consume_queue;
        pick_slot <= end_slot;
        for (int q = 0; q < 32; q++) begin
          above[q] <= 5'(q) > consume_queue;
        end
        offered <= end_grant;
      end
    end
  end

  // The one-hot copy always names the offered queue.
  offered_matches_pick: assert property (@(posedge clk) disable iff (rst !== 1'b0) offered == (pick_valid ? (32'd1 << pick_queue) : 32'd0));

endmodule
