// ----------------------------------------------------------------------
// txg_req_in.sv : request intake, slot allocation and tag return
// ----------------------------------------------------------------------

module txg_req_in (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_hold,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [4:0]        req_queue,
  input  logic [8:0]        req_addr,
  input  logic [9:0]        req_len,
  input  logic              req_first,
  input  logic              req_last,
  input  logic [15:0]       req_pkt_len,

  output logic              tag_valid,
  output logic [6:0]        tag_id,
  output logic              tag_free_valid,
  output logic [6:0]        tag_free_id,

  input  logic              cpl_port_last,
  input  logic [6:0]        cpl_port_tag,
  input  logic              discard_last_valid,
  input  logic [6:0]        discard_last_tag,

  input  logic              consume_valid,
  input  logic [4:0]        consume_queue,
  input  logic [3:0]        consume_mask,

  input  logic              flush_pulse,
  output logic              any_outstanding,
  output logic [127:0]      slot_allocated,

  output logic              ctx_wr_en,
  output logic [4:0]        ctx_wr_queue,
  output logic [1:0]        ctx_wr_slot,
  output logic [45:0]       ctx_wr_data,

  output logic              alloc_valid,
  output logic [6:0]        alloc_tag,
  output logic              alloc_last,
  output logic [1:0]        alloc_seq,
  output logic [2:0]        alloc_line,
  output logic [6:0]        alloc_delta
);

  // Bits below each position, log-depth prefix OR
  function automatic logic [15:0] below16(input logic [14:0] bits);
    logic [15:0] below;
    below = {bits, 1'b0};
    below = below | {below[14:0], 1'b0};
    below = below | {below[13:0], 2'b0};
    below = below | {below[11:0], 4'b0};
    below = below | {below[7:0], 8'b0};
    return below;
  endfunction

  function automatic logic [7:0] below8(input logic [6:0] bits);
    logic [7:0] below;
    below = {bits, 1'b0};
    below = below | {below[6:0], 1'b0};
    below = below | {below[5:0], 2'b0};
    below = below | {below[3:0], 4'b0};
    return below;
  endfunction

  // --------------------------------------------------------------------
  // Tag state
  // --------------------------------------------------------------------

  logic [127:0]    allocated;
  logic [127:0]    stale;
  logic [127:0]    outstanding;
  logic [127:0]    pending;
  logic [127:0]    free_slot;
  logic [31:0][3:0] first_free;
  logic [31:0][1:0] first_free_slot;
  logic [31:0]     queue_has_free;
  logic [31:0]     queue_hit;

  logic [127:0]    alloc_set;
  logic [127:0]    issue_set;
  logic            tag_returned;
  logic [127:0]    port_clear;
  logic [127:0]    consume_clear;
  logic [127:0]    discard_hit;
  logic [127:0]    outstanding_next;
  logic [127:0]    pending_add;
  logic [127:0]    pending_take;

  // A slot is free once its tag has left the pending set; the tag is on
  // tag_free_id in the cycle the slot first counts as free.
  assign free_slot = ~allocated & ~stale & ~pending;

  // Lowest free slot per queue
  always_comb begin
    for (int q = 0; q < 32; q++) begin
      first_free[q][0] = free_slot[4*q];
      first_free[q][1] = free_slot[4*q+1] & ~free_slot[4*q];
      first_free[q][2] = free_slot[4*q+2] & ~free_slot[4*q+1] & ~free_slot[4*q];
      first_free[q][3] = free_slot[4*q+3] & ~free_slot[4*q+2] & ~free_slot[4*q+1] & ~free_slot[4*q];
      first_free_slot[q][1] = ~free_slot[4*q] & ~free_slot[4*q+1];
      first_free_slot[q][0] = ~free_slot[4*q] & (free_slot[4*q+1] | ~free_slot[4*q+2]);
      queue_has_free[q] = |free_slot[4*q +: 4];
    end
  end

  // Port handshake
  // A request for a queue without a free slot breaks the credit rule; it
  // is taken off the port and gets no tag.
  assign req_ready = ~port_hold;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      queue_hit[q] = req_valid & req_ready & (req_queue == 5'(q));
      for (int s = 0; s < 4; s++) begin
        alloc_set[4*q+s] = queue_hit[q] & first_free[q][s];
      end
    end
  end

  // Event vectors
  always_comb begin
    for (int t = 0; t < 128; t++) begin
      issue_set[t] = tag_valid & (tag_id == 7'(t));
      port_clear[t] = cpl_port_last & (cpl_port_tag == 7'(t));
      consume_clear[t] = consume_valid & (consume_queue == 5'(t / 4)) & consume_mask[t % 4];
      discard_hit[t] = discard_last_valid & (discard_last_tag == 7'(t));
    end
  end

  // Tags shown just before a flush
  // The core cannot see at which ring_clk edge the ring took the FLUSH
  // write, so a flush keeps the bits of the tags shown in the three cycles
  // before its pulse, which span the whole crossing. No reset, because a
  // core reset may cut into that window.
  logic [2:0]      recent_valid;
  logic [2:0][6:0] recent_tag;
  logic [127:0]    flush_clear;

  always_ff @(posedge clk) begin
    recent_valid <= {recent_valid[1:0], tag_valid};
    recent_tag <= {recent_tag[1:0], tag_id};
  end

  always_comb begin
    for (int t = 0; t < 128; t++) begin
      logic recent;
      recent = 1'b0;
      for (int k = 0; k < 3; k++) begin
        recent = recent | (recent_valid[k] & (recent_tag[k] == 7'(t)));
      end
      flush_clear[t] = flush_pulse & ~recent;
    end
  end

  // Outstanding bits
  // No reset: the host's reads outlive both resets, so only FLUSH and the
  // last beat at the port clear them. A bit is set in the cycle its tag is
  // on tag_id, so a tag that a core reset cuts off never becomes outstanding.
  assign outstanding_next = (outstanding & ~port_clear & ~flush_clear) | issue_set;

  always_ff @(posedge clk) begin
    outstanding <= outstanding_next;
  end

  always_ff @(posedge clk) begin
    any_outstanding <= |outstanding;
  end

  // Allocated slots
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
    end else begin
      allocated <= (allocated & ~consume_clear) | alloc_set;
    end
  end

  assign slot_allocated = allocated;

  // Slots held by reads from before a core reset
  // A stale slot is released when the writer drops its last beat, not when
  // the port takes it, so no stale beat can reach a reallocated slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= outstanding_next;
    end else begin
      stale <= stale & ~discard_hit & ~flush_clear;
    end
  end

  // --------------------------------------------------------------------
  // Free-tag return
  // --------------------------------------------------------------------

  logic [7:0]        group_any;
  logic [7:0]        group_above;
  logic [7:0]        group_masked;
  logic [7:0]        group_pick;
  logic [3:0]        member_turn;
  logic [15:0]       member_above;
  logic [7:0][15:0]  member_masked;
  logic [7:0][15:0]  member_pick;
  logic [2:0]        group_index;
  logic [3:0]        member_index;

  assign pending_add = consume_clear | (stale & discard_hit) | (stale & flush_clear);

  // Round robin over eight groups of sixteen tags. Inside a group the
  // preferred position turns every cycle on its own, because a pointer
  // moved by each pick would not close in one cycle; any order is allowed.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |pending[16*g +: 16];
      member_masked[g] = pending[16*g +: 16] & member_above;
      if (|member_masked[g]) begin
        member_pick[g] = member_masked[g] & ~below16(member_masked[g][14:0]);
      end else begin
        member_pick[g] = pending[16*g +: 16] & ~below16(pending[16*g +: 15]);
      end
    end
    group_masked = group_any & group_above;
    if (|group_masked) begin
      group_pick = group_masked & ~below8(group_masked[6:0]);
    end else begin
      group_pick = group_any & ~below8(group_any[6:0]);
    end
    for (int g = 0; g < 8; g++) begin
      pending_take[16*g +: 16] = member_pick[g] & {16{group_pick[g]}};
    end
  end

  // Index of the picked tag
  always_comb begin
    group_index = '0;
    member_index = '0;
    for (int g = 0; g < 8; g++) begin
      if (group_pick[g]) begin
        group_index = group_index | 3'(g);
      end
      for (int i = 0; i < 16; i++) begin
        if (pending_take[16*g+i]) begin
          member_index = member_index | 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= ~outstanding_next;
      group_above <= '0;
      member_turn <= '0;
      member_above <= '1;
      tag_returned <= 1'b0;
      tag_free_id <= '0;
    end else begin
      pending <= (pending & ~pending_take) | pending_add;
      if (|group_any) begin
        group_above <= below8(group_pick[6:0]);
      end
      member_turn <= member_turn + 4'd1;
      for (int i = 0; i < 16; i++) begin
        member_above[i] <= 4'(i) >= member_turn + 4'd1;
      end
      tag_returned <= |group_any;
      tag_free_id <= {group_index, member_index};
    end
  end

  // Like the readies, the tag outputs are low in every reset cycle
  assign tag_free_valid = tag_returned & ~port_hold;

  // --------------------------------------------------------------------
  // Tag output and port register
  // --------------------------------------------------------------------

  logic        port_valid;
  logic [6:0]  port_tag;
  logic [8:0]  port_addr;
  logic [9:0]  port_len;
  logic        port_first;
  logic        port_last;
  logic [15:0] port_pkt_len;

  // The queue number arrives late from the port, so the free-slot choice
  // of every queue is ready beforehand and the queue bits only steer a
  // binary select tree.
  logic [31:0][2:0] queue_choice;
  logic [2:0]       port_choice;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      queue_choice[q] = {queue_has_free[q], first_free_slot[q]};
    end
  end

  always_comb begin
    logic [15:0][2:0] level1;
    logic [7:0][2:0]  level2;
    logic [3:0][2:0]  level3;
    logic [1:0][2:0]  level4;
    for (int i = 0; i < 16; i++) begin
      level1[i] = req_queue[0] ? queue_choice[2*i+1] : queue_choice[2*i];
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = req_queue[1] ? level1[2*i+1] : level1[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = req_queue[2] ? level2[2*i+1] : level2[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = req_queue[3] ? level3[2*i+1] : level3[2*i];
    end
    port_choice = req_queue[4] ? level4[1] : level4[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid & req_ready & port_choice[2];
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      port_tag <= {req_queue, port_choice[1:0]};
      port_addr <= req_addr;
      port_len <= req_len;
      port_first <= req_first;
      port_last <= req_last;
      port_pkt_len <= req_pkt_len;
    end
  end

  assign tag_valid = port_valid & ~port_hold;
  assign tag_id = port_tag;

  // --------------------------------------------------------------------
  // Fragment span
  // --------------------------------------------------------------------

  // The byte offset of the last byte inside its word is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  last_byte;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  word_count;

  logic        span_valid;
  logic [6:0]  span_tag;
  logic [8:0]  span_addr;
  logic [9:0]  span_len;
  logic        span_first;
  logic        span_last;
  logic [15:0] span_pkt_len;
  logic [5:0]  span_words;

  assign last_byte = port_addr + port_len[8:0] - 9'd1;
  assign word_count = {1'b0, last_byte[8:4]} - {1'b0, port_addr[8:4]} + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      span_tag <= port_tag;
      span_addr <= port_addr;
      span_len <= port_len;
      span_first <= port_first;
      span_last <= port_last;
      span_pkt_len <= port_pkt_len;
      span_words <= word_count;
    end
  end

  // --------------------------------------------------------------------
  // Per-queue placement
  // --------------------------------------------------------------------

  logic [31:0][6:0]  word_ptr;
  logic [31:0][1:0]  seq_count;
  logic [31:0][16:0] pos_count;

  logic [4:0]  span_queue;
  logic [6:0]  base;
  logic [1:0]  seq;
  logic [16:0] pos;
  logic [16:0] pos_sum;
  logic [16:0] pos_field;
  logic [8:0]  len_less_one;

  assign span_queue = span_tag[6:2];
  assign base = word_ptr[span_queue];
  assign seq = seq_count[span_queue];
  assign pos = pos_count[span_queue];
  assign pos_sum = {1'b0, pos[15:0]} + 17'(span_len);
  assign pos_field = span_first ? {1'b0, span_pkt_len} : pos;
  assign len_less_one = 9'(span_len - 10'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_ptr <= '0;
      seq_count <= '0;
      pos_count <= '0;
    end else if (span_valid) begin
      word_ptr[span_queue] <= base + 7'(span_words);
      seq_count[span_queue] <= seq + 2'd1;
      // Bit 16 of the position stays set once a packet passes 65,535
      // bytes, so its end can never match a 16-bit req_pkt_len again.
      if (span_first) begin
        pos_count[span_queue] <= 17'(span_len);
      end else begin
        pos_count[span_queue] <= {pos[16] | pos_sum[16], pos_sum[15:0]};
      end
    end
  end

  // Context write and allocation record
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_wr_en <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      ctx_wr_en <= span_valid;
      alloc_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (span_valid) begin
      ctx_wr_queue <= span_queue;
      ctx_wr_slot <= span_tag[1:0];
      ctx_wr_data <= {seq, base, pos_field, span_last, span_first, len_less_one, span_addr};
      alloc_tag <= span_tag;
      alloc_last <= span_last;
      alloc_seq <= seq;
      alloc_line <= span_addr[8:6];
      alloc_delta <= base - {2'b00, span_addr[8:4]};
    end
  end

endmodule
