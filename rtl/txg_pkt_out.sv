// ----------------------------------------------------------------------
// txg_pkt_out.sv : packet output register and skid buffer
// ----------------------------------------------------------------------

module txg_pkt_out (
  input  logic                clk,
  input  logic                rst,
  input  logic                port_hold,
  input  logic                test_mode,

  input  logic                in_valid,
  input  logic [63:0][7:0]    in_data,
  input  logic [63:0]         in_keep,
  input  logic                in_last,
  input  logic [79:0]         in_fields,
  input  logic [4:0]          in_queue,
  input  logic                in_error,
  input  logic [15:0]         in_csum,

  input  logic                read_busy,
  input  logic                grp_valid,
  input  logic                grp_beat_end,
  input  logic                merge_valid,
  input  logic                decide_valid,

  output logic                pipe_stop,
  output logic                pipe_hold,

  output logic                pkt_tvalid,
  input  logic                pkt_tready,
  output logic [511:0]        pkt_tdata,
  output logic [63:0]         pkt_tkeep,
  output logic                pkt_tlast,
  output logic [102:0]        pkt_tuser
);

  localparam int DEPTH = 4;
  localparam int CAPACITY = DEPTH + 1;

  // --------------------------------------------------------------------
  // Incoming beat
  // --------------------------------------------------------------------

  logic         push;
  logic [102:0] in_user;

  assign push = in_valid & ~pipe_hold;

  // csum fields only on the last beat
  assign in_user = {in_last & in_fields[0], in_last ? in_csum : 16'd0, in_error, in_queue, in_fields};

  // --------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------

  logic [DEPTH-1:0]         slot_full;
  logic [DEPTH-1:0]         slot_full_next;
  logic [DEPTH-1:0][511:0]  slot_data;
  logic [DEPTH-1:0][63:0]   slot_keep;
  logic [DEPTH-1:0]         slot_last;
  logic [DEPTH-1:0][102:0]  slot_user;
  logic [DEPTH-1:0]         head;
  logic [DEPTH-1:0]         tail;
  logic                     buffer_empty;
  logic                     out_valid;
  logic                     out_free;
  logic                     out_load;
  logic                     buffer_push;
  logic                     buffer_pop;

  // Head and tail are one-hot, and buffer_empty is a flop of its own, so
  // the wide output mux is selected by flops alone.
  assign out_free = ~out_valid | pkt_tready;
  assign out_load = out_free & (~buffer_empty | push);
  assign buffer_pop = out_free & ~buffer_empty;
  assign buffer_push = push & ~(out_free & buffer_empty);

  buffer_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(buffer_push && |(slot_full & tail)));

  assign slot_full_next = (slot_full & ~(buffer_pop ? head : '0)) | (buffer_push ? tail : '0);

  // pkt_tready arrives late, so the next empty flag is formed for both
  // outcomes ahead of it
  logic empty_if_free;
  logic empty_if_held;

  assign empty_if_free = buffer_empty | ((slot_full == head) & ~push);
  assign empty_if_held = buffer_empty & ~push;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      buffer_empty <= 1'b1;
    end else begin
      slot_full <= slot_full_next;
      if (buffer_pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (buffer_push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      buffer_empty <= out_free ? empty_if_free : empty_if_held;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_slot
    logic         slot_clk;
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [102:0] user;

    txg_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_push & tail[e]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= in_data;
      keep <= in_keep;
      last <= in_last;
      user <= in_user;
    end

    assign slot_data[e] = data;
    assign slot_keep[e] = keep;
    assign slot_last[e] = last;
    assign slot_user[e] = user;
  end

  // --------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------

  // The head slot is chosen from flops alone, and the late incoming beat
  // passes one mux, which it takes only when the buffer is empty.
  logic [511:0] head_data;
  logic [63:0]  head_keep;
  logic         head_last;
  logic [102:0] head_user;

  always_comb begin
    head_data = '0;
    head_keep = '0;
    head_last = 1'b0;
    head_user = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | (head[e] ? slot_data[e] : '0);
      head_keep = head_keep | (head[e] ? slot_keep[e] : '0);
      head_last = head_last | (head[e] & slot_last[e]);
      head_user = head_user | (head[e] ? slot_user[e] : '0);
    end
  end

  // pkt_tready reaches only the gate enable and a few flops, so its
  // late arrival does not meet the wide register.
  logic out_clk;

  txg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pkt_tdata <= buffer_empty ? in_data : head_data;
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      pkt_tkeep <= '0;
      pkt_tlast <= 1'b0;
      pkt_tuser <= '0;
    end else begin
      pkt_tkeep <= buffer_empty ? in_keep : head_keep;
      pkt_tlast <= buffer_empty ? in_last : head_last;
      pkt_tuser <= buffer_empty ? in_user : head_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= ~buffer_empty | push;
    end
  end

  assign pkt_tvalid = out_valid & ~port_hold;

  // --------------------------------------------------------------------
  // Stop and hold
  // --------------------------------------------------------------------

  // A read cannot be held in the RAMs, so pipe_hold must never rise while
  // one lands, two cycles after its issue. A read may therefore issue only
  // if the buffer has room for every beat that can arrive in the next
  // three cycles, which are those of the merge, decision and delay stages.
  // The stages are then held only when the buffer is full, or when it has
  // a beat waiting and no read is in flight, so a stall keeps the stages
  // full and the drain restarts from the buffer and the stages together.
  // A late group waiting in stage 3 blocks the scheduler until it moves,
  // so it also keeps the stages moving.
  logic [2:0] count;
  logic [2:0] count_stay;
  logic [2:0] count_next;
  logic [1:0] near_beats;
  logic       in_valid_next;
  logic       pop;
  logic       stop_stay;
  logic       stop_pop;
  logic       hold_stay;
  logic       hold_pop;

  assign pop = out_valid & pkt_tready;
  assign count_stay = count + 3'(push);
  assign count_next = count_stay - 3'(pop);

  // Beats in the last three stages in the next cycle
  always_comb begin
    if (pipe_hold) begin
      near_beats = 2'(in_valid) + 2'(decide_valid) + 2'(merge_valid);
      in_valid_next = in_valid;
    end else begin
      near_beats = 2'(decide_valid) + 2'(merge_valid) + 2'(grp_valid & grp_beat_end);
      in_valid_next = decide_valid;
    end
  end

  // pkt_tready arrives late, so both outcomes are formed ahead of it
  assign stop_stay = 4'(count_stay) + 4'(near_beats) >= 4'(CAPACITY + 1);
  assign stop_pop = 4'(count_stay) + 4'(near_beats) >= 4'(CAPACITY + 2);
  assign hold_stay = in_valid_next & ((count_stay >= 3'(CAPACITY)) | ((count_stay >= 3'd2) & ~read_busy));
  assign hold_pop = in_valid_next & ((count_stay >= 3'(CAPACITY + 1)) | ((count_stay >= 3'd3) & ~read_busy));

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      pipe_stop <= 1'b0;
      pipe_hold <= 1'b0;
    end else begin
      count <= count_next;
      pipe_stop <= pop ? stop_pop : stop_stay;
      pipe_hold <= pop ? hold_pop : hold_stay;
    end
  end

endmodule
