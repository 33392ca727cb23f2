// ----------------------------------------------------------------------
// txg.sv : virtio-net transmit gather engine, top level
// ----------------------------------------------------------------------

module txg #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         cpl_tvalid,
  output logic         cpl_tready,
  input  logic [511:0] cpl_tdata,
  input  logic [63:0]  cpl_tkeep,
  input  logic [6:0]   cpl_tuser,
  input  logic         cpl_tlast,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [4:0]   req_queue,
  input  logic [8:0]   req_addr,
  input  logic [9:0]   req_len,
  input  logic         req_first,
  input  logic         req_last,
  input  logic [15:0]  req_pkt_len,

  output logic         tag_valid,
  output logic [6:0]   tag_id,
  output logic         tag_free_valid,
  output logic [6:0]   tag_free_id,

  output logic         pkt_tvalid,
  input  logic         pkt_tready,
  output logic [511:0] pkt_tdata,
  output logic [63:0]  pkt_tkeep,
  output logic         pkt_tlast,
  output logic [102:0] pkt_tuser,

  input  logic         ring_in_valid,
  input  logic [3:0]   ring_in_hop,
  input  logic         ring_in_write,
  input  logic [5:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [3:0]   ring_out_hop,
  output logic         ring_out_write,
  output logic [5:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  // Scan chains are stitched after placement, so the RTL leaves the
  // chain ports open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  logic rst;
  logic port_hold;
  logic ring_rst;

  txg_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst),
    .port_hold (port_hold)
  );

  txg_reset_sync #(
    .PORT_HOLD (1'b0)
  ) u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .rst       (ring_rst),
    .port_hold ()
  );

  // --------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------

  // Completion lines
  logic                line_valid;
  logic                line_ready;
  logic [511:0]        line_data;
  logic [63:0]         line_keep;
  logic [6:0]          line_tag;
  logic                line_last;
  logic                cpl_port_last;
  logic [6:0]          cpl_port_tag;
  logic                discard_last_valid;
  logic [6:0]          discard_last_tag;

  // Slots and tags
  logic                flush_pulse;
  logic                any_outstanding;
  logic [127:0]        slot_allocated;
  logic                alloc_valid;
  logic [6:0]          alloc_tag;
  logic                alloc_last;
  logic [1:0]          alloc_seq;
  logic [2:0]          alloc_line;
  logic [6:0]          alloc_delta;
  logic [127:0]        slot_valid;
  logic [127:0]        slot_done;
  logic                done_valid;
  logic [6:0]          done_tag;
  logic                last_line_valid;

  // Pick and consume
  logic                pick_valid;
  logic [4:0]          pick_queue;
  logic [1:0]          pick_slot;
  logic                pick_ready;
  logic                consume_valid;
  logic [4:0]          consume_queue;
  logic [3:0]          consume_mask;
  logic                consume_pkt_end;

  // Context store
  logic                ctx_wr_en;
  logic [4:0]          ctx_wr_queue;
  logic [1:0]          ctx_wr_slot;
  logic [45:0]         ctx_wr_data;
  logic                ctx_rd_en;
  logic [4:0]          ctx_rd_queue;
  logic [3:0][45:0]    ctx_rd_data;

  // Reorder buffer
  logic [15:0]         rd_en;
  logic [15:0][7:0]    rd_row;
  logic [15:0][127:0]  rd_data;
  logic [15:0]         wr_en;
  logic [15:0][7:0]    wr_row;
  logic [15:0][127:0]  wr_data;
  logic                wr_urgent;
  logic [255:0][7:0]   read_data;

  // Lanes
  logic [LANES-1:0]           lane_load;
  logic [LANES-1:0][3:0]      lane_coarse;
  logic [LANES-1:0][3:0]      lane_fine;
  logic [LANES-1:0][6:0]      lane_start;
  logic [LANES-1:0][6:0]      lane_end;
  logic [LANES-1:0]           lane_valid;
  logic [LANES-1:0][75:0][7:0] lane_data;
  logic [LANES-1:0][75:0]     lane_mask;

  // Beat group
  logic                grp_valid;
  logic                grp_beat_start;
  logic                grp_beat_end;
  logic                grp_pkt_first;
  logic                grp_pkt_last;
  logic                grp_error;
  logic [4:0]          grp_queue;
  logic [16:0]         grp_pay_len;

  // Merged beat
  logic                beat_valid;
  logic                beat_first;
  logic                beat_last;
  logic                beat_error;
  logic [75:0][7:0]    beat_data;
  logic [75:0]         beat_mask;
  logic [4:0]          beat_queue;
  logic [16:0]         beat_pay_len;

  // Checked beat
  logic                hdr_valid;
  logic                hdr_last;
  logic                hdr_error;
  logic [63:0][7:0]    hdr_data;
  logic [63:0]         hdr_keep;
  logic [79:0]         hdr_fields;
  logic [4:0]          hdr_queue;
  logic [15:0]         csum;
  logic                drop_event;
  logic                len_error_event;

  // Output back-pressure
  logic                read_busy;
  logic                decide_valid;
  logic                pipe_stop;
  logic                pipe_hold;

  // --------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------

  txg_cpl_in u_cpl_in (
    .clk           (clk),
    .rst           (rst),
    .port_hold     (port_hold),
    .cpl_tvalid    (cpl_tvalid),
    .cpl_tready    (cpl_tready),
    .cpl_tdata     (cpl_tdata),
    .cpl_tkeep     (cpl_tkeep),
    .cpl_tuser     (cpl_tuser),
    .cpl_tlast     (cpl_tlast),
    .beat_valid    (line_valid),
    .beat_ready    (line_ready),
    .beat_data     (line_data),
    .beat_keep     (line_keep),
    .beat_tag      (line_tag),
    .beat_last     (line_last),
    .cpl_port_last (cpl_port_last),
    .cpl_port_tag  (cpl_port_tag)
  );

  txg_req_in u_req_in (
    .clk                (clk),
    .rst                (rst),
    .port_hold          (port_hold),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_queue          (req_queue),
    .req_addr           (req_addr),
    .req_len            (req_len),
    .req_first          (req_first),
    .req_last           (req_last),
    .req_pkt_len        (req_pkt_len),
    .tag_valid          (tag_valid),
    .tag_id             (tag_id),
    .tag_free_valid     (tag_free_valid),
    .tag_free_id        (tag_free_id),
    .cpl_port_last      (cpl_port_last),
    .cpl_port_tag       (cpl_port_tag),
    .discard_last_valid (discard_last_valid),
    .discard_last_tag   (discard_last_tag),
    .consume_valid      (consume_valid),
    .consume_queue      (consume_queue),
    .consume_mask       (consume_mask),
    .flush_pulse        (flush_pulse),
    .any_outstanding    (any_outstanding),
    .slot_allocated     (slot_allocated),
    .ctx_wr_en          (ctx_wr_en),
    .ctx_wr_queue       (ctx_wr_queue),
    .ctx_wr_slot        (ctx_wr_slot),
    .ctx_wr_data        (ctx_wr_data),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_last         (alloc_last),
    .alloc_seq          (alloc_seq),
    .alloc_line         (alloc_line),
    .alloc_delta        (alloc_delta)
  );

  txg_writer u_writer (
    .clk                (clk),
    .rst                (rst),
    .beat_valid         (line_valid),
    .beat_ready         (line_ready),
    .beat_data          (line_data),
    .beat_keep          (line_keep),
    .beat_tag           (line_tag),
    .beat_last          (line_last),
    .slot_allocated     (slot_allocated),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_line         (alloc_line),
    .alloc_delta        (alloc_delta),
    .rd_en              (rd_en),
    .wr_en              (wr_en),
    .wr_row             (wr_row),
    .wr_data            (wr_data),
    .wr_urgent          (wr_urgent),
    .done_valid         (done_valid),
    .done_tag           (done_tag),
    .last_line_valid    (last_line_valid),
    .discard_last_valid (discard_last_valid),
    .discard_last_tag   (discard_last_tag)
  );

  txg_tracker u_tracker (
    .clk             (clk),
    .rst             (rst),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_last      (alloc_last),
    .alloc_seq       (alloc_seq),
    .done_valid      (done_valid),
    .done_tag        (done_tag),
    .consume_valid   (consume_valid),
    .consume_queue   (consume_queue),
    .consume_mask    (consume_mask),
    .consume_pkt_end (consume_pkt_end),
    .pick_valid      (pick_valid),
    .pick_queue      (pick_queue),
    .pick_slot       (pick_slot),
    .pick_ready      (pick_ready),
    .slot_valid      (slot_valid),
    .slot_done       (slot_done)
  );

  // --------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------

  txg_ctx u_ctx (
    .clk          (clk),
    .ctx_wr_en    (ctx_wr_en),
    .ctx_wr_queue (ctx_wr_queue),
    .ctx_wr_slot  (ctx_wr_slot),
    .ctx_wr_data  (ctx_wr_data),
    .ctx_rd_en    (ctx_rd_en),
    .ctx_rd_queue (ctx_rd_queue),
    .ctx_rd_data  (ctx_rd_data)
  );

  txg_rob u_rob (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_row  (rd_row),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_row  (wr_row),
    .wr_data (wr_data)
  );

  // --------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------

  txg_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .pick_valid      (pick_valid),
    .pick_queue      (pick_queue),
    .pick_slot       (pick_slot),
    .pick_ready      (pick_ready),
    .slot_valid      (slot_valid),
    .slot_done       (slot_done),
    .done_valid      (done_valid),
    .done_tag        (done_tag),
    .last_line_valid (last_line_valid),
    .last_line_tag   (done_tag),
    .consume_valid   (consume_valid),
    .consume_queue   (consume_queue),
    .consume_mask    (consume_mask),
    .consume_pkt_end (consume_pkt_end),
    .ctx_rd_en       (ctx_rd_en),
    .ctx_rd_queue    (ctx_rd_queue),
    .ctx_rd_data     (ctx_rd_data),
    .rd_en           (rd_en),
    .rd_row          (rd_row),
    .wr_urgent       (wr_urgent),
    .pipe_stop       (pipe_stop),
    .pipe_hold       (pipe_hold),
    .read_busy       (read_busy),
    .lane_load       (lane_load),
    .lane_coarse     (lane_coarse),
    .lane_fine       (lane_fine),
    .lane_start      (lane_start),
    .lane_end        (lane_end),
    .lane_valid      (lane_valid),
    .grp_valid       (grp_valid),
    .grp_beat_start  (grp_beat_start),
    .grp_beat_end    (grp_beat_end),
    .grp_pkt_first   (grp_pkt_first),
    .grp_pkt_last    (grp_pkt_last),
    .grp_error       (grp_error),
    .grp_queue       (grp_queue),
    .grp_pay_len     (grp_pay_len)
  );

  txg_xbar u_xbar (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .rd_en     (rd_en),
    .rd_data   (rd_data),
    .read_data (read_data)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    txg_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .test_mode   (test_mode),
      .read_data   (read_data),
      .load        (lane_load[j]),
      .coarse      (lane_coarse[j]),
      .fine        (lane_fine[j]),
      .byte_start  (lane_start[j]),
      .byte_end    (lane_end[j]),
      .piece_valid (lane_valid[j]),
      .lane_data   (lane_data[j]),
      .lane_mask   (lane_mask[j])
    );
  end

  txg_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .pipe_hold      (pipe_hold),
    .lane_data      (lane_data),
    .lane_mask      (lane_mask),
    .grp_valid      (grp_valid),
    .grp_beat_start (grp_beat_start),
    .grp_beat_end   (grp_beat_end),
    .grp_pkt_first  (grp_pkt_first),
    .grp_pkt_last   (grp_pkt_last),
    .grp_error      (grp_error),
    .grp_queue      (grp_queue),
    .grp_pay_len    (grp_pay_len),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_error     (beat_error),
    .beat_data      (beat_data),
    .beat_mask      (beat_mask),
    .beat_queue     (beat_queue),
    .beat_pay_len   (beat_pay_len)
  );

  txg_hdr u_hdr (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .pipe_hold       (pipe_hold),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .beat_data       (beat_data),
    .beat_mask       (beat_mask),
    .beat_queue      (beat_queue),
    .beat_pay_len    (beat_pay_len),
    .decide_valid    (decide_valid),
    .hdr_valid       (hdr_valid),
    .hdr_last        (hdr_last),
    .hdr_error       (hdr_error),
    .hdr_data        (hdr_data),
    .hdr_keep        (hdr_keep),
    .hdr_fields      (hdr_fields),
    .hdr_queue       (hdr_queue),
    .drop_event      (drop_event),
    .len_error_event (len_error_event)
  );

  txg_csum u_csum (
    .clk        (clk),
    .rst        (rst),
    .pipe_hold  (pipe_hold),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .csum       (csum)
  );

  txg_pkt_out u_pkt_out (
    .clk          (clk),
    .rst          (rst),
    .port_hold    (port_hold),
    .test_mode    (test_mode),
    .in_valid     (hdr_valid),
    .in_last      (hdr_last),
    .in_error     (hdr_error),
    .in_data      (hdr_data),
    .in_keep      (hdr_keep),
    .in_fields    (hdr_fields),
    .in_queue     (hdr_queue),
    .in_csum      (csum),
    .read_busy    (read_busy),
    .grp_valid    (grp_valid),
    .grp_beat_end (grp_beat_end),
    .merge_valid  (beat_valid),
    .decide_valid (decide_valid),
    .pipe_stop    (pipe_stop),
    .pipe_hold    (pipe_hold),
    .pkt_tvalid   (pkt_tvalid),
    .pkt_tready   (pkt_tready),
    .pkt_tdata    (pkt_tdata),
    .pkt_tkeep    (pkt_tkeep),
    .pkt_tlast    (pkt_tlast),
    .pkt_tuser    (pkt_tuser)
  );

  // --------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------

  txg_ring u_ring (
    .clk             (clk),
    .rst             (rst),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_hop     (ring_in_hop),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_hop    (ring_out_hop),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .flush_pulse     (flush_pulse),
    .any_outstanding (any_outstanding),
    .drop_event      (drop_event),
    .len_error_event (len_error_event)
  );

endmodule
