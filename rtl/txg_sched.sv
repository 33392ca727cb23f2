// ----------------------------------------------------------------------
// txg_sched.sv : read scheduler, packet walk and lane control
// ----------------------------------------------------------------------

module txg_sched #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,

  input  logic                         pick_valid,
  input  logic [4:0]                   pick_queue,
  input  logic [1:0]                   pick_slot,
  output logic                         pick_ready,

  input  logic [127:0]                 slot_valid,
  input  logic [127:0]                 slot_done,
  input  logic                         done_valid,
  input  logic [6:0]                   done_tag,

  input  logic                         last_line_valid,
  input  logic [6:0]                   last_line_tag,

  output logic                         consume_valid,
  output logic [4:0]                   consume_queue,
  output logic [3:0]                   consume_mask,
  output logic                         consume_pkt_end,

  output logic                         ctx_rd_en,
  output logic [4:0]                   ctx_rd_queue,
  input  logic [3:0][45:0]             ctx_rd_data,

  output logic [15:0]                  rd_en,
  output logic [15:0][7:0]             rd_row,
  input  logic                         wr_urgent,

  input  logic                         pipe_stop,
  input  logic                         pipe_hold,
  output logic                         read_busy,

  output logic [LANES-1:0]             lane_load,
  output logic [LANES-1:0][3:0]        lane_coarse,
  output logic [LANES-1:0][3:0]        lane_fine,
  output logic [LANES-1:0][6:0]        lane_start,
  output logic [LANES-1:0][6:0]        lane_end,
  output logic [LANES-1:0]             lane_valid,

  output logic                         grp_valid,
  output logic                         grp_beat_start,
  output logic                         grp_beat_end,
  output logic                         grp_pkt_first,
  output logic                         grp_pkt_last,
  output logic [4:0]                   grp_queue,
  output logic [16:0]                  grp_pay_len,
  output logic                         grp_error
);

  localparam int NEXT_DEPTH = 4;

  // Row of RAM m for a 16-word read starting at word number first
  function automatic logic [2:0] row_of(input logic [6:0] first, input logic [3:0] m);
    row_of = first[6:4] + 3'(m < first[3:0]);
  endfunction

  // RAMs holding words first..last, modulo 16
  function automatic logic [15:0] span_of(input logic [3:0] first, input logic [3:0] last);
    logic [3:0] length;
    length = last - first;
    for (int m = 0; m < 16; m++) begin
      span_of[m] = (4'(m) - first) <= length;
    end
  endfunction

  // --------------------------------------------------------------------
  // Cursor and window state
  // --------------------------------------------------------------------

  // The window holds the contexts of the current queue by sequence
  // number, so consuming a fragment never moves an entry.
  logic        active;
  logic [4:0]  queue;
  logic [1:0]  head;
  logic [9:0]  beat;
  logic        beat_zero;
  logic        cont;
  logic        fresh;
  logic [15:0] pkt_len;
  logic [16:0] pay_len;
  logic [1:0]  epoch;
  logic [3:0]  held;
  logic        late_busy;

  logic [3:0]       win_loaded;
  logic [3:0]       win_ready;
  logic [3:0][1:0]  win_slot;
  logic [3:0]       win_last;
  logic [3:0][7:0]  win_align;
  logic [3:0][6:0]  win_base;
  logic [3:0][6:0]  win_cont_word;
  logic [3:0][6:0]  win_edge_word;
  logic [3:0][6:0]  win_last_word;
  logic [3:0][9:0]  win_end_beat;
  logic [3:0]       win_at_edge;
  logic [3:0]       win_ends_here;
  logic [3:0][6:0]  win_lo;
  logic [3:0][6:0]  win_hi;
  logic [3:0]       win_error;

  // --------------------------------------------------------------------
  // Slots of the current queue
  // --------------------------------------------------------------------

  logic [3:0] cur_valid;
  logic [3:0] cur_done;
  logic [3:0] cur_done_next;
  logic [3:0] fresh_slots;

  // A fragment's last line is in the RAMs at the edge that sets its done
  // bit, so readiness registers are loaded from the done event itself.
  // Loading them from the done bit would hold every late fragment back
  // by one cycle.
  function automatic logic [3:0] done_event(input logic [4:0] event_queue);
    for (int s = 0; s < 4; s++) begin
      done_event[s] = done_valid & (done_tag == {event_queue, 2'(s)});
    end
  endfunction

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cur_valid[s] = slot_valid[{queue, 2'(s)}];
      cur_done[s] = slot_done[{queue, 2'(s)}];
    end
    cur_done_next = cur_done | done_event(queue);
  end

  // Contexts are read as soon as a slot is allocated; done is tracked
  // live, so a completion needs no second context read.
  assign fresh_slots = cur_valid & ~held;

  // The packet needs no further context once its last fragment is in
  // the window behind an unbroken run from the head.
  logic [3:0] run_loaded;
  logic [3:0] run_ready;
  logic [3:0] run_last;
  logic       have_last;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      run_loaded[j] = win_loaded[2'(head + 2'(j))];
      run_ready[j] = win_ready[2'(head + 2'(j))];
      run_last[j] = win_last[2'(head + 2'(j))];
    end
  end

  assign have_last = (run_loaded[0] & run_last[0])
                   | (&run_loaded[1:0] & run_last[1])
                   | (&run_loaded[2:0] & run_last[2])
                   | (&run_loaded[3:0] & run_last[3]);

  // --------------------------------------------------------------------
  // Context reads
  // --------------------------------------------------------------------

  logic       reread;
  logic [3:0] reread_mask;
  logic [4:0] reread_queue;
  logic [1:0] reread_epoch;
  logic       reread_next;

  assign reread_next = active & ~have_last & (|fresh_slots);

  always_ff @(posedge clk) begin
    if (rst) begin
      reread <= 1'b0;
      reread_mask <= '0;
      reread_queue <= '0;
      reread_epoch <= '0;
    end else begin
      reread <= reread_next;
      reread_mask <= fresh_slots;
      reread_queue <= queue;
      reread_epoch <= epoch;
    end
  end

  // Picks in flight or waiting, counted from flops only
  logic                  request_valid;
  logic                  request_pick;
  logic                  request_prefetch;
  logic [4:0]            request_queue;
  logic [1:0]            request_slot;
  logic [3:0]            request_mask;
  logic [3:0]            request_done;
  logic [1:0]            request_epoch;
  logic                  raw_valid;
  logic                  raw_pick;
  logic [4:0]            raw_queue;
  logic [1:0]            raw_slot;
  logic [3:0]            raw_mask;
  logic [3:0]            raw_done;
  logic [1:0]            raw_epoch;
  logic [3:0][45:0]      raw_ctx;
  logic [2:0]            next_count;
  logic [2:0]            pending;
  logic                  pick_take;
  logic                  pick_fetch;
  logic [3:0]            pick_mask;
  logic [3:0]            pick_done;
  logic                  prefetch;
  logic                  prefetch_hit;
  logic [3:0]            prefetch_mask;

  // Late reads of the packets behind a late packet
  // A packet that its late read serves alone ends its late groups at a
  // known cycle. While such packets are in flight, the packet behind them
  // is read straight from its contexts too, timed so that its data reaches
  // the read register in the cycle after their last group. late_tail counts
  // the cycles until that group is planned, and a stalled late group stops
  // it.
  logic                  late_issue;
  logic                  raw_issued;
  logic                  raw_kept;
  logic                  raw_wait;
  logic                  raw_relabel;
  logic [3:0]            raw_live;
  logic                  raw_closed;
  logic [2:0]            raw_group_count;
  logic [2:0]            late_pending;
  logic [3:0]            late_tail;
  logic                  tail_fresh;
  logic                  fresh_one;
  logic                  tail_ok;
  logic                  active_closed;
  logic [NEXT_DEPTH-1:0] next_closed;
  logic [NEXT_DEPTH-1:0] next_late;
  logic                  buffer_closed;
  logic                  follow_base;
  logic                  follow_request;
  logic                  follow_pick;
  logic                  follow_raw;
  logic                  late_any;
  logic [4:0]            late_queue;
  logic [6:0]            late_word;

  // A packet read late takes one group when its head and up to LANES - 1
  // fragments behind it are in the mask, done and within beat 0, and the
  // last of them ends within the sixteen words read. It gives the raw
  // stage's count one cycle early, and never one group where that stage
  // counts more or finds the packet open.
  function automatic logic one_group(input logic [3:0][45:0] ctx, input logic [1:0] head,
                                     input logic [3:0] mask, input logic [3:0] done);
    logic [1:0] head_seq;
    logic [3:0] last;
    logic [3:0] in_beat;
    logic [3:0] in_read;
    logic       run;

    head_seq = ctx[head][45:44];
    for (int t = 0; t < 4; t++) begin
      logic [8:0] pos;
      logic [9:0] last_rel;
      logic [9:0] last_offset;
      logic [6:0] distance;
      pos = ctx[t][18] ? 9'd0 : ctx[t][28:20];
      last_rel = 10'(pos) + 10'(ctx[t][17:9]) - 10'd12;
      last[t] = ctx[t][19];
      in_beat[t] = last_rel[9] | (last_rel[8:6] == 3'd0);
      last_offset = 10'(ctx[t][3:0]) + 10'(ctx[t][17:9]);
      distance = ctx[t][43:37] + 7'(last_offset[9:4]) - ctx[head][43:37];
      in_read[t] = distance[6:4] == 3'd0;
    end

    one_group = ctx[head][18] & ctx[head][19] & (ctx[head][17:9] < 9'd76);
    run = mask[head] & done[head] & in_beat[head] & ~last[head];
    for (int k = 1; k < LANES; k++) begin
      logic [3:0] at;
      for (int t = 0; t < 4; t++) begin
        at[t] = mask[t] & (ctx[t][45:44] == head_seq + 2'(k));
      end
      one_group = one_group | (run & (|(at & done & in_beat & last & in_read)));
      run = run & (|(at & done & in_beat)) & ~(|(at & last));
    end
  endfunction

  assign pending = next_count + 3'(request_valid & request_pick) + 3'(raw_valid & raw_pick);
  assign pick_ready = ~reread & (pending < 3'(NEXT_DEPTH)) & ~raw_kept & ~(late_busy & request_valid & request_pick);
  assign pick_take = pick_valid & pick_ready;

  // A slot consumed in the cycle of a read still shows valid, and may be
  // returned and reused while its old context is held, so it is left out
  // of the read's mask.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pick_mask[s] = slot_valid[{pick_queue, 2'(s)}]
                   & ~(consume_valid & (consume_queue == pick_queue) & consume_mask[s]);
      pick_done[s] = slot_done[{pick_queue, 2'(s)}];
      prefetch_mask[s] = slot_valid[{last_line_tag[6:2], 2'(s)}]
                       & ~(consume_valid & (consume_queue == last_line_tag[6:2]) & consume_mask[s]);
    end
  end

  // Context prefetch
  // While the scheduler is idle, the contexts of a queue whose fragment
  // writes its last line are read on the free port. The tracker offers
  // that queue at the same edge when the line completes its head, and the
  // pick then finds its contexts already read, one cycle earlier. A
  // prefetch that the next pick does not name is dropped. Its slot mask is
  // taken at the read, because a slot allocated at that edge is written
  // too late for it.
  assign prefetch = last_line_valid & ~reread & ~pick_take & ~active & (next_count == 3'd0);
  assign prefetch_hit = request_valid & request_prefetch & pick_take
                      & (pick_queue == request_queue) & (pick_slot == request_slot);
  assign pick_fetch = pick_take & ~prefetch_hit & ~raw_relabel;

  assign ctx_rd_en = reread | pick_fetch | prefetch;

  always_comb begin
    if (reread) begin
      ctx_rd_queue = reread_queue;
    end else if (pick_take) begin
      ctx_rd_queue = pick_queue;
    end else begin
      ctx_rd_queue = last_line_tag[6:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_pick <= 1'b0;
      request_prefetch <= 1'b0;
    end else begin
      request_valid <= ctx_rd_en;
      request_pick <= pick_fetch;
      request_prefetch <= prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (reread) begin
      request_queue <= reread_queue;
      request_mask <= reread_mask;
      request_done <= '0;
      request_epoch <= reread_epoch;
    end else if (pick_take) begin
      request_queue <= pick_queue;
      request_mask <= pick_mask;
      request_done <= pick_done;
      request_epoch <= epoch;
    end else begin
      request_queue <= last_line_tag[6:2];
      request_mask <= prefetch_mask;
      request_done <= '0;
      request_epoch <= epoch;
    end
    request_slot <= pick_take ? pick_slot : last_line_tag[1:0];
  end

  // Raw contexts
  // A picked packet stays here while it waits for its late read. A pick
  // of the queue whose contexts are held here takes them without a new
  // read, from slots that were allocated at that read and not consumed
  // since.
  logic [3:0] consumed_raw;
  logic [3:0] consumed_request;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      consumed_raw[s] = consume_valid & (consume_queue == raw_queue) & consume_mask[s];
      consumed_request[s] = consume_valid & (consume_queue == request_queue) & consume_mask[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
      raw_pick <= 1'b0;
      raw_issued <= 1'b0;
      raw_kept <= 1'b0;
    end else begin
      raw_valid <= (request_valid & (~request_prefetch | prefetch_hit)) | raw_relabel | raw_wait | follow_raw;
      raw_pick <= (request_valid & (request_pick | prefetch_hit)) | raw_relabel | raw_wait | follow_raw;
      raw_issued <= (request_valid & (late_issue | follow_request)) | follow_pick | follow_raw;
      raw_kept <= raw_wait;
    end
  end

  logic raw_clk;
  logic label_clk;

  txg_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (test_mode),
    .gated_clk   (raw_clk)
  );

  txg_clock_gate u_label_gate (
    .clk         (clk),
    .enable      (request_valid | raw_relabel),
    .test_enable (test_mode),
    .gated_clk   (label_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_ctx <= ctx_rd_data;
  end

  always_ff @(posedge label_clk) begin
    if (raw_relabel) begin
      raw_slot <= pick_slot;
      raw_mask <= raw_live & ~consumed_raw;
      raw_done <= pick_done;
      raw_epoch <= epoch;
    end else begin
      raw_queue <= request_queue;
      raw_slot <= request_slot;
      raw_mask <= request_mask;
      raw_done <= request_done;
      raw_epoch <= request_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_live <= '0;
    end else if (request_valid) begin
      raw_live <= request_mask & ~consumed_request;
    end else if (|raw_live) begin
      raw_live <= raw_live & ~consumed_raw;
    end
  end

  // --------------------------------------------------------------------
  // Context fields
  // --------------------------------------------------------------------

  // align is the fragment's start in its queue's byte ring less its
  // packet position, so a lane rotates it by align + 64 * beat. A first
  // fragment's position field holds req_pkt_len; its position is 0. The
  // context holds the length less one, and only the length check reads
  // bit 16 of the position.
  logic [3:0][1:0]  new_seq;
  logic [3:0]       new_last;
  logic [3:0][7:0]  new_align;
  logic [3:0][6:0]  new_base;
  logic [3:0][6:0]  new_cont_word;
  logic [3:0][6:0]  new_edge_word;
  logic [3:0][6:0]  new_last_word;
  logic [3:0][9:0]  new_end_beat;
  logic [3:0]       new_at_edge;
  logic [3:0][6:0]  new_lo;
  logic [3:0][6:0]  new_hi;
  logic [3:0]       new_error;
  logic [15:0]      new_pkt_len;
  logic [16:0]      new_end_match;
  logic [1:0]       new_head;
  logic [3:0]       new_within;
  logic             new_fits;

  assign new_pkt_len = raw_pick ? raw_ctx[raw_slot][35:20] : pkt_len;
  assign new_head = raw_ctx[raw_slot][45:44];

  // The length check matches position plus length less one against
  // req_pkt_len - 1, to keep a carry-in off the adder. A req_pkt_len of
  // 0 gives all ones, which no end can reach.
  assign new_end_match = {1'b0, new_pkt_len} - 17'd1;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [3:0]  addr;
      logic [8:0]  len_less_one;
      logic [16:0] pos;
      logic [6:0]  base;
      logic [10:0] align;
      logic [10:0] cont_byte;
      logic [10:0] edge_byte;
      logic [9:0]  last_offset;
      logic [17:0] last_rel;
      logic [16:0] end_sum;

      addr = raw_ctx[s][3:0];
      len_less_one = raw_ctx[s][17:9];
      pos = raw_ctx[s][18] ? 17'd0 : raw_ctx[s][36:20];
      base = raw_ctx[s][43:37];

      align = {base, addr} - pos[10:0];
      cont_byte = align + 11'd12;
      edge_byte = align + 11'd75;
      last_offset = 10'(addr) + 10'(len_less_one);
      last_rel = 18'(pos[15:0]) + 18'(len_less_one) - 18'd12;
      end_sum = 17'(pos[15:0]) + 17'(len_less_one);

      new_seq[s] = raw_ctx[s][45:44];
      new_last[s] = raw_ctx[s][19];
      new_align[s] = align[7:0];
      new_base[s] = base;
      new_cont_word[s] = cont_byte[10:4];
      new_edge_word[s] = edge_byte[10:4];
      new_last_word[s] = base + 7'(last_offset[9:4]);
      new_end_beat[s] = last_rel[17] ? 10'd0 : last_rel[15:6];
      new_at_edge[s] = ~last_rel[17] & (&last_rel[5:0]);
      new_lo[s] = pos[6:0];
      new_hi[s] = pos[6:0] + len_less_one[6:0];
      new_error[s] = raw_ctx[s][19] & (pos[16] | (end_sum != new_end_match));
    end
  end

  // A last fragment within 16 words of the picked head puts the whole
  // packet into one read of all sixteen RAMs.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [6:0] distance;
      distance = new_last_word[s] - new_base[raw_slot];
      new_within[s] = raw_mask[s] & new_last[s] & (distance[6:4] == 3'd0);
    end
  end

  assign new_fits = |new_within;

  // --------------------------------------------------------------------
  // Next-packet buffer and re-read register
  // --------------------------------------------------------------------

  logic [NEXT_DEPTH-1:0][4:0]        next_queue;
  logic [NEXT_DEPTH-1:0][1:0]        next_head;
  logic [NEXT_DEPTH-1:0][15:0]       next_pkt_len;
  logic [NEXT_DEPTH-1:0][3:0]        next_mask;
  logic [NEXT_DEPTH-1:0][3:0]        next_done;
  logic [NEXT_DEPTH-1:0][3:0][1:0]   next_seq;
  logic [NEXT_DEPTH-1:0][3:0]        next_last;
  logic [NEXT_DEPTH-1:0][3:0][7:0]   next_align;
  logic [NEXT_DEPTH-1:0][3:0][6:0]   next_base;
  logic [NEXT_DEPTH-1:0][3:0][6:0]   next_cont_word;
  logic [NEXT_DEPTH-1:0][3:0][6:0]   next_edge_word;
  logic [NEXT_DEPTH-1:0][3:0][6:0]   next_last_word;
  logic [NEXT_DEPTH-1:0][3:0][9:0]   next_end_beat;
  logic [NEXT_DEPTH-1:0][3:0]        next_at_edge;
  logic [NEXT_DEPTH-1:0][3:0][6:0]   next_lo;
  logic [NEXT_DEPTH-1:0][3:0][6:0]   next_hi;
  logic [NEXT_DEPTH-1:0][3:0]        next_error;
  logic [NEXT_DEPTH-1:0]             next_fits;
  logic [1:0]                        next_read;
  logic [1:0]                        next_write;
  logic                              next_push;
  logic                              next_pop;

  assign next_push = raw_valid & raw_pick & ~raw_wait & ~follow_raw;

  for (genvar i = 0; i < NEXT_DEPTH; i++) begin : g_next
    logic             entry_clk;
    logic [4:0]       entry_queue;
    logic [1:0]       entry_head;
    logic [15:0]      entry_pkt_len;
    logic [3:0]       entry_mask;
    logic [3:0][1:0]  entry_seq;
    logic [3:0]       entry_last;
    logic [3:0][7:0]  entry_align;
    logic [3:0][6:0]  entry_base;
    logic [3:0][6:0]  entry_cont_word;
    logic [3:0][6:0]  entry_edge_word;
    logic [3:0][6:0]  entry_last_word;
    logic [3:0][9:0]  entry_end_beat;
    logic [3:0]       entry_at_edge;
    logic [3:0][6:0]  entry_lo;
    logic [3:0][6:0]  entry_hi;
    logic [3:0]       entry_error;
    logic             entry_fits;

    txg_clock_gate u_gate (
      .clk         (clk),
      .enable      (next_push & (next_write == 2'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_queue <= raw_queue;
      entry_head <= new_head;
      entry_pkt_len <= new_pkt_len;
      entry_mask <= raw_mask;
      entry_seq <= new_seq;
      entry_last <= new_last;
      entry_align <= new_align;
      entry_base <= new_base;
      entry_cont_word <= new_cont_word;
      entry_edge_word <= new_edge_word;
      entry_last_word <= new_last_word;
      entry_end_beat <= new_end_beat;
      entry_at_edge <= new_at_edge;
      entry_lo <= new_lo;
      entry_hi <= new_hi;
      entry_error <= new_error;
      entry_fits <= new_fits;
    end

    assign next_queue[i] = entry_queue;
    assign next_head[i] = entry_head;
    assign next_pkt_len[i] = entry_pkt_len;
    assign next_mask[i] = entry_mask;
    assign next_seq[i] = entry_seq;
    assign next_last[i] = entry_last;
    assign next_align[i] = entry_align;
    assign next_base[i] = entry_base;
    assign next_cont_word[i] = entry_cont_word;
    assign next_edge_word[i] = entry_edge_word;
    assign next_last_word[i] = entry_last_word;
    assign next_end_beat[i] = entry_end_beat;
    assign next_at_edge[i] = entry_at_edge;
    assign next_lo[i] = entry_lo;
    assign next_hi[i] = entry_hi;
    assign next_error[i] = entry_error;
    assign next_fits[i] = entry_fits;
  end

  // Done bits of a waiting packet follow the tracker
  // A late read takes the RAMs at the edge that pushes its packet, so
  // done bits as of that cycle name exactly the fragments that it holds.
  logic [3:0] raw_done_now;
  logic [3:0] request_done_now;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      raw_done_now[s] = raw_done[s] | (raw_mask[s] & slot_done[{raw_queue, 2'(s)}]);
      request_done_now[s] = request_done[s] | (request_mask[s] & slot_done[{request_queue, 2'(s)}]);
    end
  end

  // Groups of the packet at the raw stage
  // Its late read serves it alone when every fragment up to its last was
  // allocated and done at the read and its last word is among the sixteen
  // read. Each beat of k pieces then takes ceil(k / LANES) groups.
  always_comb begin
    logic [1:0]      head_seq;
    logic [3:0][3:0] at_rel;
    logic [3:0]      rel_present;
    logic [3:0]      rel_last;
    logic [3:0]      rel_end;
    logic [3:0]      rel_upto;
    logic [3:0]      in_packet;
    logic [3:0][2:0] first_beat;
    logic [3:0][2:0] last_beat;
    logic [3:0][2:0] beat_pieces;
    logic [3:0][2:0] beat_groups;
    logic            all_done;
    logic            last_read;

    head_seq = raw_ctx[raw_slot][45:44];
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 4; t++) begin
        at_rel[k][t] = raw_mask[t] & (raw_ctx[t][45:44] == head_seq + 2'(k));
      end
      rel_present[k] = |at_rel[k];
      rel_last[k] = |(at_rel[k] & new_last);
    end
    rel_end = rel_last & ~{rel_last[2:0] | {rel_last[1:0], 1'b0} | {rel_last[0], 2'b0}, 1'b0};
    rel_upto = {rel_end[3], rel_end[3] | rel_end[2], rel_end[3] | rel_end[2] | rel_end[1],
                rel_end[3] | rel_end[2] | rel_end[1] | rel_end[0]};
    in_packet = '0;
    for (int k = 0; k < 4; k++) begin
      if (rel_upto[k]) begin
        in_packet = in_packet | at_rel[k];
      end
    end
    all_done = &(~in_packet | raw_done_now);
    last_read = |(in_packet & new_within);

    // Only the low bits matter for a packet within the sixteen words
    for (int t = 0; t < 4; t++) begin
      logic [8:0] pos;
      logic [9:0] first_rel;
      logic [9:0] last_rel;
      pos = raw_ctx[t][18] ? 9'd0 : raw_ctx[t][28:20];
      first_rel = 10'(pos) - 10'd12;
      last_rel = 10'(pos) + 10'(raw_ctx[t][17:9]) - 10'd12;
      first_beat[t] = first_rel[9] ? 3'd0 : first_rel[8:6];
      last_beat[t] = last_rel[9] ? 3'd0 : last_rel[8:6];
    end
    raw_group_count = '0;
    for (int j = 0; j < 4; j++) begin
      beat_pieces[j] = '0;
      for (int t = 0; t < 4; t++) begin
        beat_pieces[j] = beat_pieces[j] + {2'd0, in_packet[t] & (first_beat[t] <= 3'(j)) & (3'(j) <= last_beat[t])};
      end
      beat_groups[j] = 3'((4'(beat_pieces[j]) + 4'(LANES - 1)) / 4'(LANES));
      raw_group_count = raw_group_count + beat_groups[j];
    end
    raw_closed = (|rel_end) & ((rel_present | ~rel_upto) == 4'hf) & all_done & last_read;
  end

  // Done events of the waiting packets
  logic [NEXT_DEPTH-1:0][3:0] next_event;
  logic [3:0]                 switch_done;

  always_comb begin
    for (int i = 0; i < NEXT_DEPTH; i++) begin
      next_event[i] = done_event(next_queue[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NEXT_DEPTH; i++) begin
      if (next_push & (next_write == 2'(i))) begin
        next_done[i] <= raw_done_now | (raw_issued ? 4'd0 : raw_mask & done_event(raw_queue));
      end else if (~next_late[i]) begin
        for (int s = 0; s < 4; s++) begin
          next_done[i][s] <= next_done[i][s] | slot_done[{next_queue[i], 2'(s)}] | next_event[i][s];
        end
      end
    end
  end

  // A late entry keeps the done bits of its read
  assign switch_done = next_done[next_read] | (next_late[next_read] ? 4'd0 : next_event[next_read]);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_closed <= '0;
      next_late <= '0;
    end else if (next_push) begin
      next_closed[next_write] <= raw_issued & raw_closed;
      next_late[next_write] <= raw_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_read <= '0;
      next_write <= '0;
      next_count <= '0;
    end else begin
      if (next_push) begin
        next_write <= next_write + 2'd1;
      end
      if (next_pop) begin
        next_read <= next_read + 2'd1;
      end
      next_count <= next_count + 3'(next_push) - 3'(next_pop);
    end
  end

  // Re-read contexts for the current packet
  logic             extra_valid;
  logic [3:0]       extra_mask;
  logic [1:0]       extra_epoch;
  logic [3:0][1:0]  extra_seq;
  logic [3:0]       extra_last;
  logic [3:0][7:0]  extra_align;
  logic [3:0][6:0]  extra_base;
  logic [3:0][6:0]  extra_cont_word;
  logic [3:0][6:0]  extra_edge_word;
  logic [3:0][6:0]  extra_last_word;
  logic [3:0][9:0]  extra_end_beat;
  logic [3:0]       extra_at_edge;
  logic [3:0][6:0]  extra_lo;
  logic [3:0][6:0]  extra_hi;
  logic [3:0]       extra_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      extra_valid <= 1'b0;
    end else begin
      extra_valid <= raw_valid & ~raw_pick;
    end
  end

  logic extra_clk;

  txg_clock_gate u_extra_gate (
    .clk         (clk),
    .enable      (raw_valid & ~raw_pick),
    .test_enable (test_mode),
    .gated_clk   (extra_clk)
  );

  always_ff @(posedge extra_clk) begin
    extra_mask <= raw_mask;
    extra_epoch <= raw_epoch;
    extra_seq <= new_seq;
    extra_last <= new_last;
    extra_align <= new_align;
    extra_base <= new_base;
    extra_cont_word <= new_cont_word;
    extra_edge_word <= new_edge_word;
    extra_last_word <= new_last_word;
    extra_end_beat <= new_end_beat;
    extra_at_edge <= new_at_edge;
    extra_lo <= new_lo;
    extra_hi <= new_hi;
    extra_error <= new_error;
  end

  // --------------------------------------------------------------------
  // Packet walk
  // --------------------------------------------------------------------

  // Window entries in walk order from the head
  logic [3:0]       run_ends_here;
  logic [3:0]       run_at_edge;
  logic [3:0]       run_stop;
  logic [3:0]       served;
  logic [3:0]       tail;
  logic [3:0]       consumed;
  logic             complete;
  logic             pkt_done;
  logic             advance;
  logic             cont_next;
  logic [1:0]       consumed_count;
  logic             issue_ok;
  logic             walk;
  logic             late_walk;
  logic             step;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      run_ends_here[j] = win_ends_here[2'(head + 2'(j))];
      run_at_edge[j] = win_at_edge[2'(head + 2'(j))];
    end
  end

  // A piece is the last of its beat when its fragment runs past the beat,
  // ends exactly on the beat's last byte, or ends the packet.
  assign run_stop = ~run_ends_here | run_at_edge | run_last;

  always_comb begin
    logic chain;
    chain = run_ready[0];
    served[0] = chain;
    for (int j = 1; j < 4; j++) begin
      chain = (j < LANES) & chain & ~run_stop[j - 1] & run_ready[j];
      served[j] = chain;
    end
  end

  assign tail = served & ~{1'b0, served[3:1]};

  assign consumed = served & run_ends_here;
  assign complete = |(tail & run_stop);
  assign pkt_done = |(tail & run_last & run_ends_here);
  assign advance = complete & ~pkt_done;
  assign cont_next = |(tail & ~run_ends_here);

  // Modulo 4, like the sequence numbers
  assign consumed_count = 2'(consumed[0]) + 2'(consumed[1]) + 2'(consumed[2]) + 2'(consumed[3]);

  // Normal groups read in the cycle they are planned. A late group was
  // read straight from the context data while its window was still
  // loading, and is planned when its data reaches the lane register.
  logic       c2_valid;
  logic       c2_late;
  logic       chain_next;

  assign issue_ok = ~pipe_stop & ~wr_urgent;
  assign walk = active & ~late_busy & issue_ok & served[0];
  assign late_walk = c2_valid & c2_late & ~pipe_hold;
  assign late_busy = late_pending != 3'd0;
  assign step = walk | late_walk;

  // --------------------------------------------------------------------
  // Group control
  // --------------------------------------------------------------------

  logic [3:0][7:0]  rotate;
  logic [3:0][6:0]  piece_start;
  logic [3:0][6:0]  piece_end;
  logic [3:0][7:0]  run_align;
  logic [3:0][6:0]  run_lo;
  logic [3:0][6:0]  run_hi;
  logic [3:0][1:0]  run_slot;
  logic [3:0]       run_error;
  logic             group_error;
  logic [3:0]       consumed_slots;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      run_align[j] = win_align[2'(head + 2'(j))];
      run_lo[j] = win_lo[2'(head + 2'(j))];
      run_hi[j] = win_hi[2'(head + 2'(j))];
      run_slot[j] = win_slot[2'(head + 2'(j))];
      run_error[j] = win_error[2'(head + 2'(j))];
    end
    for (int j = 0; j < 4; j++) begin
      rotate[j] = run_align[j] + {beat[1:0], 6'd0};
      if ((j == 0) & cont) begin
        piece_start[j] = 7'd12;
      end else begin
        piece_start[j] = {run_lo[j][6] ^ beat[0], run_lo[j][5:0]};
      end
      if (run_ends_here[j]) begin
        piece_end[j] = {run_hi[j][6] ^ beat[0], run_hi[j][5:0]};
      end else begin
        piece_end[j] = 7'd75;
      end
    end
    consumed_slots = '0;
    for (int j = 0; j < 4; j++) begin
      if (consumed[j]) begin
        consumed_slots[run_slot[j]] = 1'b1;
      end
    end
  end

  assign group_error = |(tail & run_last & run_ends_here & run_error);

  // --------------------------------------------------------------------
  // RAM reads
  // --------------------------------------------------------------------

  // Words of a normal group run from its first byte to the last byte of
  // its last piece; each candidate end is decoded ahead of the walk.
  logic [6:0]       first_word;
  logic [3:0][15:0] span;

  assign first_word = cont ? win_cont_word[head] : win_base[head];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] entry;
      logic [3:0] last_word;
      entry = 2'(head + 2'(j));
      last_word = win_ends_here[entry] ? win_last_word[entry][3:0] : win_edge_word[entry][3:0];
      span[j] = span_of(first_word[3:0], last_word);
    end
  end

  // A packet picked while the scheduler is idle is read straight from
  // its context data, all sixteen RAMs from its first word, two cycles
  // before its window is loaded.
  assign late_issue = request_valid & (request_pick | prefetch_hit) & ~active & (next_count == 3'd0) & ~(raw_valid & raw_pick)
                    & issue_ok & ~late_busy;

  // A packet behind late packets only takes its late read when every
  // packet ahead of it is served by a late read alone and their last group
  // is planned within two cycles. It is read from the context data at its
  // request, from the held contexts at its pick, or from the raw register
  // where it waits; the three cannot meet in one cycle.
  always_comb begin
    buffer_closed = 1'b1;
    for (int i = 0; i < NEXT_DEPTH; i++) begin
      if (3'(i) < next_count) begin
        buffer_closed = buffer_closed & next_closed[2'(next_read + 2'(i))];
      end
    end
  end

  assign tail_ok = tail_fresh ? fresh_one : (late_tail <= 4'd3);
  assign follow_base = (~active | active_closed) & buffer_closed & tail_ok & issue_ok;

  assign follow_request = request_valid & (request_pick | prefetch_hit) & ~late_issue & late_busy & follow_base
                        & (~(raw_valid & raw_pick) | (raw_issued & fresh_one));

  assign raw_relabel = pick_take & ~prefetch_hit & late_busy & ~request_valid & (raw_queue == pick_queue) & raw_live[pick_slot]
                     & (~(raw_valid & raw_pick) | (raw_issued & fresh_one))
                     & (~active | active_closed) & buffer_closed;

  assign follow_pick = raw_relabel & follow_base;

  assign follow_raw = raw_valid & raw_pick & ~raw_issued & late_busy & ~request_valid & follow_base;

  // A stall ends the wait, so that picks fill the next-packet buffer for
  // the restart.
  assign raw_wait = raw_valid & raw_pick & ~raw_issued & late_busy & ~request_valid & ~follow_raw & ~pipe_stop
                  & (~active | active_closed) & buffer_closed;

  assign late_any = late_issue | follow_request | follow_pick | follow_raw;

  always_comb begin
    if (follow_pick) begin
      late_queue = pick_queue;
      late_word = raw_ctx[pick_slot][43:37];
    end else if (follow_raw) begin
      late_queue = raw_queue;
      late_word = raw_ctx[raw_slot][43:37];
    end else begin
      late_queue = request_queue;
      late_word = ctx_rd_data[request_slot][43:37];
    end
  end

  // A late read's packet is at the raw stage in the next cycle, where its
  // group count is known. Until then only a packet of one group counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      late_tail <= '0;
      tail_fresh <= 1'b0;
      fresh_one <= 1'b0;
    end else if (late_any) begin
      late_tail <= '0;
      tail_fresh <= 1'b1;
      if (follow_pick) begin
        fresh_one <= one_group(raw_ctx, pick_slot, raw_live & ~consumed_raw, pick_done);
      end else if (follow_raw) begin
        fresh_one <= one_group(raw_ctx, raw_slot, raw_mask, raw_done_now);
      end else begin
        fresh_one <= one_group(ctx_rd_data, request_slot, request_mask, request_done_now);
      end
    end else if (tail_fresh) begin
      late_tail <= raw_closed ? 4'(raw_group_count) + 4'd1 : 4'd0;
      tail_fresh <= 1'b0;
    end else if ((late_tail != 4'd0) & ~(c2_valid & c2_late & pipe_hold)) begin
      late_tail <= late_tail - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= '0;
    end else if (late_any) begin
      rd_en <= '1;
    end else if (walk) begin
      rd_en <= (tail[0] ? span[0] : 16'd0)
             | (tail[1] ? span[1] : 16'd0)
             | (tail[2] ? span[2] : 16'd0)
             | (tail[3] ? span[3] : 16'd0);
    end else begin
      rd_en <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (late_any) begin
      for (int m = 0; m < 16; m++) begin
        rd_row[m] <= {late_queue, row_of(late_word, 4'(m))};
      end
    end else if (walk) begin
      for (int m = 0; m < 16; m++) begin
        rd_row[m] <= {queue, row_of(first_word, 4'(m))};
      end
    end
  end

  // --------------------------------------------------------------------
  // Consume report
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      consume_valid <= 1'b0;
      consume_queue <= '0;
      consume_mask <= '0;
      consume_pkt_end <= 1'b0;
    end else begin
      consume_valid <= step & (|consumed);
      consume_queue <= queue;
      consume_mask <= consumed_slots;
      consume_pkt_end <= step & pkt_done;
    end
  end

  // --------------------------------------------------------------------
  // Window loads
  // --------------------------------------------------------------------

  logic       switch_now;
  logic       extra_load;
  logic [9:0] beat_plus;

  assign switch_now = (next_count != 3'd0) & (~active | (step & pkt_done));
  assign next_pop = switch_now;
  assign extra_load = extra_valid & (extra_epoch == epoch) & active;
  assign beat_plus = beat + 10'd1;

  // Entry e of the window from a slot holding sequence number e
  logic [3:0][3:0]  next_pick_hit;
  logic [3:0][3:0]  extra_hit;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 4; s++) begin
        next_pick_hit[e][s] = next_mask[next_read][s] & (next_seq[next_read][s] == 2'(e));
        extra_hit[e][s] = extra_mask[s] & (extra_seq[s] == 2'(e));
      end
    end
  end

  // Lane rotate for a late group. Its packet enters the window from the
  // next-packet buffer in the cycle its data enters the read register.
  logic [3:0][3:0] late_coarse;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] entry;
      entry = 2'(next_head[next_read] + 2'(j));
      late_coarse[j] = '0;
      for (int s = 0; s < 4; s++) begin
        late_coarse[j] = late_coarse[j] | (next_pick_hit[entry][s] ? next_align[next_read][s][7:4] : 4'd0);
      end
    end
  end

  // Chained late groups
  // The late read fills the read register from the packet's first word,
  // so it holds every piece of beat 0, and the whole packet when its last
  // word is within 16 words of its first. The group after a late group is
  // then served from that register in the next cycle, planned as the late
  // group is. A normal read after a chain reaches the lanes three cycles
  // after its last group, so a chain that cannot reach the packet's end
  // stops inside beat 0, where that gap does not delay a later beat.
  logic                  late_fits;
  logic [1:0]            chain_from;
  logic [1:0]            chain_beat;
  logic [LANES-1:0]      chain_served;
  logic                  chain_open;
  logic [LANES-1:0][3:0] chain_coarse;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_fits <= 1'b0;
    end else if (switch_now) begin
      late_fits <= next_fits[next_read];
    end
  end

  // The next group starts at the first piece left in the window, in the
  // beat after this one if this group completes its beat.
  assign chain_from = consumed_count;
  assign chain_beat = beat[1:0] + 2'(advance);

  always_comb begin
    logic link;
    link = 1'b1;
    chain_open = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] index;
      index = 3'(chain_from) + 3'(i);
      if (index > 3'd3) begin
        link = 1'b0;
      end else if (i == 0) begin
        link = run_ready[index[1:0]];
      end else begin
        link = link & ~run_stop[2'(index - 3'd1)] & run_ready[index[1:0]];
      end
      chain_served[i] = link;
      if (link & run_stop[index[1:0]]) begin
        chain_open = 1'b0;
      end
      chain_coarse[i] = 4'(8'(run_align[index[1:0]] + {chain_beat, 6'd0}) >> 4);
    end
  end

  assign chain_next = ((LANES < 4) | late_fits) & late_walk & ~pkt_done & chain_served[0] & (late_fits | (~complete & chain_open));

  // --------------------------------------------------------------------
  // Cursor update
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      queue <= '0;
      head <= '0;
      beat <= '0;
      beat_zero <= 1'b0;
      cont <= 1'b0;
      fresh <= 1'b0;
      pkt_len <= '0;
      pay_len <= '0;
      epoch <= '0;
      held <= '0;
      late_pending <= '0;
      active_closed <= 1'b0;
    end else begin
      if (switch_now) begin
        active <= 1'b1;
        queue <= next_queue[next_read];
        head <= next_head[next_read];
        beat <= '0;
        beat_zero <= 1'b1;
        cont <= 1'b0;
        fresh <= 1'b1;
        pkt_len <= next_pkt_len[next_read];
        pay_len <= 17'(next_pkt_len[next_read]) - 17'd12;
        epoch <= epoch + 2'd1;
        held <= next_mask[next_read];
        active_closed <= next_closed[next_read];
      end else begin
        if (step & pkt_done) begin
          active <= 1'b0;
        end
        if (step) begin
          head <= head + consumed_count;
          cont <= cont_next;
          fresh <= complete;
        end
        if (step & advance) begin
          beat <= beat_plus;
          beat_zero <= 1'b0;
        end
        held <= (held & cur_valid) | (reread_next ? fresh_slots : 4'd0);
      end
      late_pending <= late_pending + {2'd0, late_any} - {2'd0, late_walk & ~chain_next};
    end
  end

  // Window entries
  logic [9:0] load_beat;

  assign load_beat = (step & advance) ? beat_plus : beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_ready <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (switch_now) begin
          win_ready[e] <= |(next_pick_hit[e] & switch_done);
        end else if (step & pkt_done) begin
          win_ready[e] <= 1'b0;
        end else if (late_busy & ~late_walk) begin
          // A late group read its words when the window loaded, and a
          // stall can hold it or a chained group in stage 3 for many
          // cycles. Readiness stays as loaded, less the pieces served,
          // until the last of them is planned, so that the register is
          // never taken for a fragment written after its read.
          win_ready[e] <= win_ready[e];
        end else if (chain_next) begin
          win_ready[e] <= win_ready[e] & ~consumed[2'(2'(e) - head)];
        end else if (extra_load & (|extra_hit[e])) begin
          win_ready[e] <= |(extra_hit[e] & cur_done_next);
        end else if (step & consumed[2'(2'(e) - head)]) begin
          win_ready[e] <= 1'b0;
        end else begin
          win_ready[e] <= win_loaded[e] & cur_done_next[win_slot[e]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_loaded <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (switch_now) begin
          win_loaded[e] <= |next_pick_hit[e];
        end else if (step & pkt_done) begin
          win_loaded[e] <= 1'b0;
        end else if (extra_load & (|extra_hit[e])) begin
          win_loaded[e] <= 1'b1;
        end else if (step & consumed[2'(2'(e) - head)]) begin
          win_loaded[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (switch_now) begin
        for (int s = 0; s < 4; s++) begin
          if (next_pick_hit[e][s]) begin
            win_slot[e] <= 2'(s);
            win_last[e] <= next_last[next_read][s];
            win_align[e] <= next_align[next_read][s];
            win_base[e] <= next_base[next_read][s];
            win_cont_word[e] <= next_cont_word[next_read][s];
            win_edge_word[e] <= next_edge_word[next_read][s];
            win_last_word[e] <= next_last_word[next_read][s];
            win_end_beat[e] <= next_end_beat[next_read][s];
            win_at_edge[e] <= next_at_edge[next_read][s];
            win_ends_here[e] <= next_end_beat[next_read][s] == 10'd0;
            win_lo[e] <= next_lo[next_read][s];
            win_hi[e] <= next_hi[next_read][s];
            win_error[e] <= next_error[next_read][s];
          end
        end
      end else if (extra_load & (|extra_hit[e])) begin
        for (int s = 0; s < 4; s++) begin
          if (extra_hit[e][s]) begin
            win_slot[e] <= 2'(s);
            win_last[e] <= extra_last[s];
            win_align[e] <= extra_align[s];
            win_base[e] <= extra_base[s];
            win_cont_word[e] <= extra_cont_word[s] + {load_beat[4:0], 2'b00};
            win_edge_word[e] <= extra_edge_word[s] + {load_beat[4:0], 2'b00};
            win_last_word[e] <= extra_last_word[s];
            win_end_beat[e] <= extra_end_beat[s];
            win_at_edge[e] <= extra_at_edge[s];
            win_ends_here[e] <= extra_end_beat[s] == load_beat;
            win_lo[e] <= extra_lo[s];
            win_hi[e] <= extra_hi[s];
            win_error[e] <= extra_error[s];
          end
        end
      end else if (step & advance) begin
        win_cont_word[e] <= win_cont_word[e] + 7'd4;
        win_edge_word[e] <= win_edge_word[e] + 7'd4;
        win_ends_here[e] <= win_end_beat[e] == beat_plus;
      end
    end
  end

  // --------------------------------------------------------------------
  // Control pipeline to the lanes and the merge
  // --------------------------------------------------------------------

  // Stage 1 and 2 follow the read through the RAM, stage 3 sits beside
  // the read register and stage 4 beside the lane registers.
  logic                   c1_valid;
  logic                   c1_late;
  logic [LANES-1:0]       c1_use;
  logic [LANES-1:0][7:0]  c1_rotate;
  logic [LANES-1:0][6:0]  c1_start;
  logic [LANES-1:0][6:0]  c1_end;
  logic                   c1_beat_start;
  logic                   c1_beat_end;
  logic                   c1_pkt_first;
  logic                   c1_pkt_last;
  logic [4:0]             c1_queue;
  logic [16:0]            c1_pay_len;
  logic                   c1_error;

  logic                   b1_valid;
  logic                   b1_late;
  logic [LANES-1:0]       b1_use;
  logic [LANES-1:0][7:0]  b1_rotate;
  logic [LANES-1:0][6:0]  b1_start;
  logic [LANES-1:0][6:0]  b1_end;
  logic                   b1_beat_start;
  logic                   b1_beat_end;
  logic                   b1_pkt_first;
  logic                   b1_pkt_last;
  logic [4:0]             b1_queue;
  logic [16:0]            b1_pay_len;
  logic                   b1_error;

  logic [LANES-1:0]       c2_use;
  logic [LANES-1:0][7:0]  c2_rotate;
  logic [LANES-1:0][6:0]  c2_start;
  logic [LANES-1:0][6:0]  c2_end;
  logic                   c2_beat_start;
  logic                   c2_beat_end;
  logic                   c2_pkt_first;
  logic                   c2_pkt_last;
  logic [4:0]             c2_queue;
  logic [16:0]            c2_pay_len;
  logic                   c2_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_late <= 1'b0;
      b1_valid <= 1'b0;
      b1_late <= 1'b0;
    end else begin
      c1_valid <= walk | late_any;
      c1_late <= late_any;
      b1_valid <= c1_valid;
      b1_late <= c1_late;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      c1_use[j] <= served[j];
      c1_rotate[j] <= rotate[j];
      c1_start[j] <= piece_start[j];
      c1_end[j] <= piece_end[j];
    end
    c1_beat_start <= fresh;
    c1_beat_end <= complete;
    c1_pkt_first <= beat_zero;
    c1_pkt_last <= pkt_done;
    c1_queue <= queue;
    c1_pay_len <= pay_len;
    c1_error <= group_error;
    b1_use <= c1_use;
    b1_rotate <= c1_rotate;
    b1_start <= c1_start;
    b1_end <= c1_end;
    b1_beat_start <= c1_beat_start;
    b1_beat_end <= c1_beat_end;
    b1_pkt_first <= c1_pkt_first;
    b1_pkt_last <= c1_pkt_last;
    b1_queue <= c1_queue;
    b1_pay_len <= c1_pay_len;
    b1_error <= c1_error;
  end

  // A read in the RAMs, or a late group that is not planned yet
  assign read_busy = c1_valid | late_busy;

  // Stage 3 takes a read in the cycle its data enters the read register,
  // which is never a held cycle. A chained group follows its late group
  // there, with no read in flight.
  read_lands_unheld: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(b1_valid && pipe_hold));
  chain_without_read: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(chain_next && b1_valid));
  late_group_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(b1_valid && c2_valid && c2_late && !late_walk));
  late_count_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) late_pending <= 3'd3);
  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c2_late <= 1'b0;
    end else if (b1_valid) begin
      c2_valid <= 1'b1;
      c2_late <= b1_late;
    end else if (~pipe_hold) begin
      c2_valid <= chain_next;
      c2_late <= chain_next;
    end
  end

  logic c2_clk;

  txg_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (b1_valid | chain_next),
    .test_enable (test_mode),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    for (int j = 0; j < LANES; j++) begin
      c2_use[j] <= ~b1_valid | b1_late | b1_use[j];
      if (b1_late) begin
        c2_rotate[j] <= {late_coarse[j], 4'd0};
      end else if (b1_valid) begin
        c2_rotate[j] <= b1_rotate[j];
      end else begin
        c2_rotate[j] <= {chain_coarse[j], 4'd0};
      end
    end
    c2_start <= b1_start;
    c2_end <= b1_end;
    c2_beat_start <= b1_beat_start;
    c2_beat_end <= b1_beat_end;
    c2_pkt_first <= b1_pkt_first;
    c2_pkt_last <= b1_pkt_last;
    c2_queue <= b1_queue;
    c2_pay_len <= b1_pay_len;
    c2_error <= b1_error;
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_load[j] = c2_valid & c2_use[j] & ~pipe_hold;
      lane_coarse[j] = c2_rotate[j][7:4];
    end
  end

  // Stage 4 moves with the lane registers; a late group takes its plan
  // from this cycle's walk.
  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
    end else if (~pipe_hold) begin
      grp_valid <= c2_valid;
    end
  end

  logic c3_clk;

  txg_clock_gate u_c3_gate (
    .clk         (clk),
    .enable      (c2_valid & ~pipe_hold),
    .test_enable (test_mode),
    .gated_clk   (c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    if (c2_late) begin
      for (int j = 0; j < LANES; j++) begin
        lane_fine[j] <= rotate[j][3:0];
        lane_start[j] <= piece_start[j];
        lane_end[j] <= piece_end[j];
        lane_valid[j] <= served[j];
      end
      grp_beat_start <= fresh;
      grp_beat_end <= complete;
      grp_pkt_first <= beat_zero;
      grp_pkt_last <= pkt_done;
      grp_queue <= queue;
      grp_pay_len <= pay_len;
      grp_error <= group_error;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        lane_fine[j] <= c2_rotate[j][3:0];
        lane_start[j] <= c2_start[j];
        lane_end[j] <= c2_end[j];
        lane_valid[j] <= c2_use[j];
      end
      grp_beat_start <= c2_beat_start;
      grp_beat_end <= c2_beat_end;
      grp_pkt_first <= c2_pkt_first;
      grp_pkt_last <= c2_pkt_last;
      grp_queue <= c2_queue;
      grp_pay_len <= c2_pay_len;
      grp_error <= c2_error;
    end
  end

endmodule
