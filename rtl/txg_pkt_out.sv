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

  output logic                pipe_stop,
  output logic                pipe_hold,

  output logic                pkt_tvalid,
  input  logic                pkt_tready,
  output logic [511:0]        pkt_tdata,
  output logic [63:0]         pkt_tkeep,
  output logic                pkt_tlast,
  output logic [102:0]        pkt_tuser
);

  localparam int DEPTH = 3;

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
  logic [DEPTH-1:0][511:0]  slot_data;
  logic [DEPTH-1:0][63:0]   slot_keep;
  logic [DEPTH-1:0]         slot_last;
  logic [DEPTH-1:0][102:0]  slot_user;
  logic [1:0]               head;
  logic [1:0]               tail;
  logic                     buffer_empty;
  logic                     out_valid;
  logic                     out_free;
  logic                     out_load;
  logic                     bypass;
  logic                     buffer_push;
  logic                     buffer_pop;

  assign buffer_empty = ~|slot_full;
  assign out_free = ~out_valid | pkt_tready;
  assign bypass = buffer_empty & push;
  assign out_load = out_free & (~buffer_empty | push);
  assign buffer_pop = out_free & ~buffer_empty;
  assign buffer_push = push & ~(out_free & buffer_empty);

  buffer_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(buffer_push && slot_full[tail]));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (buffer_push) begin
        slot_full[tail] <= 1'b1;
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (buffer_pop) begin
        slot_full[head] <= 1'b0;
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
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
      .enable      (buffer_push & (tail == 2'(e))),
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
    if (bypass) begin
      pkt_tdata <= in_data;
    end else begin
      pkt_tdata <= slot_data[head];
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      pkt_tkeep <= '0;
      pkt_tlast <= 1'b0;
      pkt_tuser <= '0;
    end else if (bypass) begin
      pkt_tkeep <= in_keep;
      pkt_tlast <= in_last;
      pkt_tuser <= in_user;
    end else begin
      pkt_tkeep <= slot_keep[head];
      pkt_tlast <= slot_last[head];
      pkt_tuser <= slot_user[head];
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

  // The scheduler issues no read while pipe_stop is set, but the two
  // reads already in the RAMs still land in the read register, so the
  // stages behind it are held only from two cycles after pipe_stop
  // rises. They move again as soon as pipe_stop falls. With the output
  // register counted, four beats fit, which covers the three that can
  // still arrive once pipe_stop is decided.
  logic [2:0] count;
  logic [2:0] count_next;
  logic       stop_next;
  logic       stop_late;

  assign count_next = count + 3'(push) - 3'(out_valid & pkt_tready);
  assign stop_next = count_next >= 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      pipe_stop <= 1'b0;
      stop_late <= 1'b0;
      pipe_hold <= 1'b0;
    end else begin
      count <= count_next;
      pipe_stop <= stop_next;
      stop_late <= pipe_stop;
      pipe_hold <= stop_late & stop_next;
    end
  end

endmodule
