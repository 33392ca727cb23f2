// ----------------------------------------------------------------------
// txg_tb.sv : self-checking top-level testbench of txg
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module txg_tb;

  import txg_ref_pkg::*;

  localparam int REG_ID         = 0;
  localparam int REG_CONTROL    = 1;
  localparam int REG_DROPPED    = 2;
  localparam int REG_LEN_ERRORS = 3;
  localparam int REG_STATUS     = 4;
  localparam int ID_VALUE       = 32'h5458_4701;

  localparam int CORE_RESET_MIN = 8;
  localparam int RING_RESET_MIN = 4;
  localparam int RATE_WARMUP    = 16;
  localparam int CPL_LOW_MAX    = 4;
  localparam int RESTART_LOSS   = 3;

  // A netlist has no LANES parameter, so the instance takes an override
  // only when TXG_TB_LANES is defined.
`ifdef TXG_TB_LANES
  localparam int DUT_LANES      = `TXG_TB_LANES;
`else
  localparam int DUT_LANES      = 1;
`endif

  // ----------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------

  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;

  logic         cpl_tvalid     = 1'b0;
  wire          cpl_tready;
  logic [511:0] cpl_tdata      = '0;
  logic [63:0]  cpl_tkeep      = '0;
  logic [6:0]   cpl_tuser      = '0;
  logic         cpl_tlast      = 1'b0;

  logic         req_valid      = 1'b0;
  wire          req_ready;
  logic [4:0]   req_queue      = '0;
  logic [8:0]   req_addr       = '0;
  logic [9:0]   req_len        = '0;
  logic         req_first      = 1'b0;
  logic         req_last       = 1'b0;
  logic [15:0]  req_pkt_len    = '0;

  wire          tag_valid;
  wire  [6:0]   tag_id;
  wire          tag_free_valid;
  wire  [6:0]   tag_free_id;

  wire          pkt_tvalid;
  logic         pkt_tready     = 1'b0;
  wire  [511:0] pkt_tdata;
  wire  [63:0]  pkt_tkeep;
  wire          pkt_tlast;
  wire  [102:0] pkt_tuser;

  logic         ring_in_valid  = 1'b0;
  logic [3:0]   ring_in_hop    = '0;
  logic         ring_in_write  = 1'b0;
  logic [5:0]   ring_in_addr   = '0;
  logic [31:0]  ring_in_data   = '0;
  wire          ring_out_valid;
  wire  [3:0]   ring_out_hop;
  wire          ring_out_write;
  wire  [5:0]   ring_out_addr;
  wire  [31:0]  ring_out_data;

  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [15:0]  scan_in        = '0;
  wire  [15:0]  scan_out;

`ifdef TXG_TB_LANES
  txg #(.LANES(DUT_LANES)) dut (
`else
  txg dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cpl_tvalid     (cpl_tvalid),
    .cpl_tready     (cpl_tready),
    .cpl_tdata      (cpl_tdata),
    .cpl_tkeep      (cpl_tkeep),
    .cpl_tuser      (cpl_tuser),
    .cpl_tlast      (cpl_tlast),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_queue      (req_queue),
    .req_addr       (req_addr),
    .req_len        (req_len),
    .req_first      (req_first),
    .req_last       (req_last),
    .req_pkt_len    (req_pkt_len),
    .tag_valid      (tag_valid),
    .tag_id         (tag_id),
    .tag_free_valid (tag_free_valid),
    .tag_free_id    (tag_free_id),
    .pkt_tvalid     (pkt_tvalid),
    .pkt_tready     (pkt_tready),
    .pkt_tdata      (pkt_tdata),
    .pkt_tkeep      (pkt_tkeep),
    .pkt_tlast      (pkt_tlast),
    .pkt_tuser      (pkt_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_hop    (ring_in_hop),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_hop   (ring_out_hop),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Run selection and clocks
  // ----------------------------------------------------------------------

  string     test_name  = "workload";
  int        seed       = 1;
  real       period_ns  = 0.7111;
  int        high_ps    = 356;
  int        low_ps     = 355;
  int        ring_phase = 3217;
  txg_random rng        = new(1);
  txg_ref    model      = new();

  int        cycle      = 0;
  int        ring_cycle = 0;
  int        errors     = 0;
  bit        finished   = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng        = new(seed);
    high_ps    = int'(period_ns * 500.0);
    low_ps     = int'(period_ns * 1000.0) - high_ps;
    ring_phase = 1000 + rng.range(0, 8000);
  end

  initial begin
    #1ps;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #(low_ps * 1ps) clk = 1'b0;
    end
  end

  // The ring clock starts at a seed-dependent phase, so its edges drift
  // against the core clock differently in each run.
  initial begin
    #2ps;
    #(ring_phase * 1ps);
    forever begin
      #5ns ring_clk = 1'b1;
      #5ns ring_clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Bench state shared by the models and the sequences
  // ----------------------------------------------------------------------

  class host_read;
    int           tag;
    int           addr;
    int           len;
    int           line;
    int           last_line;
    int           ready_cycle;
    bit           hold;
    bit           lost;
    bit           stale;
    byte unsigned data[$];
  endclass

  class ring_frame;
    bit        write;
    bit [3:0]  hop;
    bit [5:0]  addr;
    bit [31:0] data;
    bit [31:0] result;
    bit        done;
    bit        lost;
    int        ring_reset_after;
    int        core_reset_after;
    int        drive_cycle;
    int        ring_drive_cycle;
  endclass

  // core side
  bit           core_active        = 1'b0;
  bit           core_judge         = 1'b0;
  bit           core_xjudge        = 1'b0;
  bit [2:0]     core_hist          = 3'b000;
  int           core_reset_left    = CORE_RESET_MIN;
  int           core_release_edge  = 0;
  bit           core_down          = 1'b1;
  int           core_reset_request = 0;
  int           core_reset_at      = -1;
  int           core_resets        = 0;
  bit           reset_on_last_beat = 1'b0;
  bit           reset_on_request   = 1'b0;
  int           cpl_low_run        = 0;
  int           cpl_low_most       = 0;
  bit           offer_in_reset     = 1'b0;

  // ring engine
  txg_fragment  req_lists[QUEUES][$];
  txg_fragment  req_order[$];
  bit           req_ordered        = 1'b0;
  int           req_idle_pct       = 0;
  txg_fragment  req_current        = null;
  txg_fragment  tag_due            = null;

  // Other processes read these flags, never the handles: Verilator was seen
  // to give a stale value of a module-level class handle to another process.
  bit           req_busy           = 1'b0;
  int           tag_due_queue      = -1;
  bit           host_busy          = 1'b0;
  bit           seg_busy           = 1'b0;
  int           tag_due_slot       = -1;
  int           tag_due_before     = -1;
  int           tags_lost          = 0;
  int           same_cycle_pct     = 0;
  int           same_cycle_requests = 0;
  int           core_assert_edge   = -100;
  int           model_reset_cycle  = -1;
  bit           return_tracking    = 1'b0;
  bit           return_started     = 1'b1;
  bit           return_seen        = 1'b0;
  bit           return_set[TAGS];
  int           return_first       = 0;
  int           return_left        = 0;
  int           return_extra       = 0;
  int           requests_accepted  = 0;
  int           tag_shown[TAGS];
  bit           return_audit       = 1'b0;
  int           early_tags[$];
  int           early_shown[$];
  int           early_cycles[$];

  // host
  host_read     host_reads[$];
  host_read     host_current       = null;
  bit           host_hold          = 1'b0;
  int           host_hold_next     = 0;
  bit           host_in_order      = 1'b0;
  bit           host_lose          = 1'b0;
  int           host_latency_min   = 2;
  int           host_latency_max   = 20;
  int           host_idle_pct      = 10;

  // segmentation block
  int           seg_ready_pct      = 100;
  int           seg_stall_pct      = 0;
  int           seg_stall_min      = 50;
  int           seg_stall_max      = 400;
  int           seg_stall_left     = 0;
  txg_received  seg_current        = null;
  bit           seg_was_stalled    = 1'b0;
  bit [511:0]   seg_last_data      = '0;
  bit [63:0]    seg_last_keep      = '0;
  bit           seg_last_last      = 1'b0;
  bit [102:0]   seg_last_user      = '0;
  int           seg_beat_limit     = 80;

  // measurements
  bit           rate_armed         = 1'b0;
  int           rate_batch         = -1;
  int           rate_remaining     = 0;
  int           rate_first         = -1;
  int           rate_last          = -1;
  int           rate_beats         = 0;
  int           rate_steady_beats  = 0;
  int           rate_previous      = 0;
  int           rate_previous_queue = 0;
  string        rate_gaps[$];
  bit           latency_armed      = 1'b0;
  int           latency_cpl        = -1;
  int           latency_valid      = -1;

  // lane rule: a beat drawing on k fragments is allowed ceil(k / lanes) cycles
  class packet_layout;
    int           lens[$];
    byte unsigned bytes[$];
  endclass

  localparam int LANES_DEFAULT = DUT_LANES;

  int           lanes              = LANES_DEFAULT;
  packet_layout layouts[QUEUES][$];
  int           beat_cycles[$];
  bit           beat_counted[$];
  int           window_first       = -1;
  int           window_previous    = -1;
  int           window_previous_queue = -1;
  int           window_first_cost  = 0;
  int           window_allowed     = 0;
  int           window_beats       = 0;
  int           window_most_fragments = 0;
  int           window_lost        = 0;
  int           window_gained      = 0;
  int           window_late        = 0;
  int           window_late_most   = 0;
  string        window_gaps[$];
  bit           lanes_strict       = 1'b0;
  int           lanes_judged[6]    = '{default: 0};

  // ring side
  ring_frame    ring_tx[$];
  ring_frame    ring_d1            = null;
  ring_frame    ring_d2            = null;
  bit [3:0]     ring_hist          = 4'b0000;
  int           ring_reset_left    = RING_RESET_MIN;
  int           ring_release_edge  = 0;
  bit           ring_down          = 1'b1;
  int           ring_reset_request = 0;
  int           ring_reset_at      = -1;
  bit           ring_junk          = 1'b1;
  bit           ring_feed_in_reset = 1'b0;

  // ----------------------------------------------------------------------
  // Fairness between queues
  // ----------------------------------------------------------------------

  // A head packet may start once its first fragment is complete, its last
  // or fourth fragment is requested and the packet before it in its queue
  // has left. The tracker sees this up to FAIR_LAG cycles later, because a
  // write can wait behind reads. Up to FAIR_IN_FLIGHT packets picked before
  // then can still be ahead of it in the pipeline, so those first beats are
  // not held against it.
  localparam int FAIR_LAG       = 32;
  localparam int FAIR_IN_FLIGHT = 16;

  int           fair_head_from[QUEUES];
  int           fair_seen[QUEUES];
  int           fair_starts[QUEUES][QUEUES];
  int           fair_checked       = 0;

  function automatic void fair_clear(int queue, int from);
    fair_seen[queue] = 0;
    for (int other = 0; other < QUEUES; other++)
      fair_starts[queue][other] = 0;
    if (from >= 0)
      fair_head_from[queue] = from;
  endfunction

  // head packet of a queue, null while a drop or a started packet is ahead
  function automatic txg_packet fair_head(int queue);
    if (model.expected[queue].size() == 0)
      return null;
    if (model.expected[queue][0].started >= 0)
      return null;
    if (model.expected[queue][0].complete && model.expected[queue][0].drop)
      return null;
    return model.expected[queue][0];
  endfunction

  function automatic int fair_ready(int queue, txg_packet packet);
    if (packet == null || packet.first_done < 0 || packet.requested < 0)
      return -1;
    return fair_max(fair_max(packet.first_done, packet.requested), fair_head_from[queue]);
  endfunction

  function automatic int fair_max(int a, int b);
    return a > b ? a : b;
  endfunction

  // first beat of a packet of the given queue
  function automatic void fair_start(int queue);
    txg_packet packet;
    int        ready;

    for (int other = 0; other < QUEUES; other++) begin
      if (other == queue)
        continue;
      packet = fair_head(other);
      ready  = fair_ready(other, packet);
      if (ready < 0 || cycle <= ready + FAIR_LAG)
        continue;
      fair_seen[other]++;
      if (fair_seen[other] <= FAIR_IN_FLIGHT)
        continue;
      fair_starts[other][queue]++;
      fair_checked++;
      if (fair_starts[other][queue] == 2)
        fail($sformatf("queue %0d started a second packet while the head packet of queue %0d could start from cycle %0d (%s)",
                       queue, other, ready, packet.describe()));
    end

    fair_clear(queue, -1);
    foreach (model.expected[queue][i])
      if (!(model.expected[queue][i].complete && model.expected[queue][i].drop)) begin
        model.expected[queue][i].started = cycle;
        break;
      end
  endfunction

  function automatic void fair_request(txg_fragment fragment);
    txg_packet packet;
    if (model.expected[fragment.queue].size() == 0)
      return;
    packet = model.expected[fragment.queue][$];
    if (packet.parts.size() == 0 || packet.parts[$] != fragment)
      return;
    if (packet.requested < 0 && (fragment.last || packet.fragments >= SLOTS))
      packet.requested = cycle;
  endfunction

  function automatic void fair_completion(int tag);
    txg_fragment fragment;
    fragment = model.live[tag];
    if (fragment == null || !fragment.first)
      return;
    foreach (model.expected[fragment.queue][i])
      if (model.expected[fragment.queue][i].parts.size() > 0 && model.expected[fragment.queue][i].parts[0] == fragment) begin
        if (model.expected[fragment.queue][i].first_done < 0)
          model.expected[fragment.queue][i].first_done = cycle;
        break;
      end
  endfunction

  function automatic void fair_reset();
    for (int q = 0; q < QUEUES; q++)
      fair_clear(q, cycle);
  endfunction

  // ----------------------------------------------------------------------
  // Errors and end of run
  // ----------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("fairness starts_judged=%0d", fair_checked);
    $display("cpl_tready longest low run %0d cycles", cpl_low_most);
    $display("summary test=%s seed=%0d packets=%0d beats=%0d requests=%0d same_cycle_credits=%0d tags_lost=%0d core_resets=%0d cycles=%0d errors=%0d",
             test_name, seed, model.packets_sent, model.beats_sent, requests_accepted, same_cycle_requests, tags_lost,
             core_resets, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish(0);
  endtask

  always @(posedge clk)
    if (errors >= 20 && !finished)
      finish_run();

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  function automatic int credit(int queue);
    int count;
    count = model.free_count(queue);
    if (tag_due_queue == queue)
      count--;
    return count;
  endfunction

  function automatic bit [511:0] junk512();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = rng.next();
    return value;
  endfunction

  function automatic int host_active_reads();
    int count;
    count = 0;
    foreach (host_reads[i])
      if (!host_reads[i].lost)
        count++;
    return count;
  endfunction

  // A neighbour that has not seen the core reset yet keeps offering
  // transfers, which the block must refuse while its logic is in reset.
  function automatic bit offering();
    return offer_in_reset && core_down && core_reset_left > 0 && cycle >= core_assert_edge + 2;
  endfunction

  function automatic int pending_requests();
    int count;
    count = req_busy + (tag_due_queue >= 0);
    for (int q = 0; q < QUEUES; q++)
      count += req_lists[q].size();
    return count;
  endfunction

  // ----------------------------------------------------------------------
  // Core clock models: ring engine, host, segmentation block
  // ----------------------------------------------------------------------

  always @(posedge clk) begin : core_models
    bit        accepted;
    bit        beat_done;
    bit        in_reset;
    int        lowest_before;
    string     message;
    host_read  read;

    cycle++;
    if (core_down && core_reset_left == 0 && cycle >= core_release_edge + 4)
      core_down = 1'b0;
    in_reset = cycle >= 3 && !core_hist[1];

    // reset seen at the logic through the two-flop synchronizer
    if (in_reset) begin
      if (cpl_tready !== 1'b0)
        fail("cpl_tready high while the core is in reset");
      if (req_ready !== 1'b0)
        fail("req_ready high while the core is in reset");
      if (pkt_tvalid !== 1'b0)
        fail("pkt_tvalid high while the core is in reset");
      if (core_judge && tag_valid !== 1'b0)
        fail("tag_valid high while the core is in reset");
      if (core_judge && tag_free_valid !== 1'b0)
        fail("tag_free_valid high while the core is in reset");
    end
    // The logic leaves a reset two or three edges after the port rises.
    if (core_judge && core_hist == 3'b111 && rst_n && req_ready !== 1'b1)
      fail("req_ready low outside reset");

    // completion back-pressure outside a reset
    if (core_judge && !core_down && cpl_tready === 1'b0) begin
      cpl_low_run++;
      if (cpl_low_run > cpl_low_most)
        cpl_low_most = cpl_low_run;
      if (cpl_low_run == CPL_LOW_MAX + 1)
        fail($sformatf("cpl_tready low for more than %0d cycles in a row outside a reset", CPL_LOW_MAX));
    end else begin
      cpl_low_run = 0;
    end

    // unknown outputs
    if (core_xjudge) begin
      if ($isunknown({cpl_tready, req_ready, tag_valid, tag_free_valid, pkt_tvalid, scan_out}))
        fail("unknown value on a core control output");
      if (tag_valid === 1'b1 && $isunknown(tag_id))
        fail("unknown tag_id with tag_valid");
      if (tag_free_valid === 1'b1 && $isunknown(tag_free_id))
        fail("unknown tag_free_id with tag_free_valid");
      if (pkt_tvalid === 1'b1 && $isunknown({pkt_tdata, pkt_tkeep, pkt_tlast, pkt_tuser}))
        fail("unknown value on pkt_* with pkt_tvalid");
    end

    // tag one cycle after the request, unless the reset took the logic in between
    if (tag_due != null && in_reset) begin
      tags_lost++;
      tag_due       = null;
      tag_due_queue = -1;
    end else if (tag_due != null) begin
      int tag;
      tag = tag_due_slot;
      if (tag_valid !== 1'b1) begin
        fail($sformatf("no tag for the request on queue %0d accepted in the previous cycle", tag_due.queue));
      end else begin
        tag = tag_id;
        if (tag != tag_due_slot)
          fail($sformatf("tag 0x%02h issued for queue %0d, expected the lowest free slot 0x%02h (0x%02h before returns of that cycle)",
                         tag, tag_due.queue, tag_due_slot, tag_due_before));
      end
      message = model.accept(tag_due, tag);
      if (message != "")
        fail(message);
      if (tag_due.tag >= 0)
        tag_shown[tag_due.tag] = cycle;
      fair_request(tag_due);
      read             = new();
      read.tag         = tag_due.tag;
      read.addr        = tag_due.addr;
      read.len         = tag_due.len;
      read.line        = tag_due.addr / 64;
      read.last_line   = (tag_due.addr + tag_due.len - 1) / 64;
      read.ready_cycle = cycle + rng.range(host_latency_min, host_latency_max);
      read.hold        = host_hold || host_hold_next > 0;
      if (host_hold_next > 0)
        host_hold_next--;
      read.lost        = host_lose;
      read.stale       = 1'b0;
      read.data        = tag_due.data;
      host_reads.push_back(read);
      tag_due       = null;
      tag_due_queue = -1;
    end else if (core_judge && tag_valid === 1'b1) begin
      fail($sformatf("tag 0x%02h issued without a request", tag_id));
    end

    // The model, the ring engine and the segmentation block take the reset
    // once the last tag of an accepted request has had its cycle.
    if (cycle == model_reset_cycle) begin
      model.core_reset();
      fair_reset();
      foreach (host_reads[i])
        host_reads[i].stale = 1'b1;
      seg_current     = null;
      seg_busy        = 1'b0;
      seg_was_stalled = 1'b0;
      for (int q = 0; q < QUEUES; q++)
        while (req_lists[q].size() > 0 && !req_lists[q][0].first)
          void'(req_lists[q].pop_front());
      req_order.delete();
      req_ordered     = 1'b0;
      return_tracking = 1'b0;
      return_started  = 1'b0;
    end

    // Returns after a core reset
    // Counted from the edge that drives rst_n high. The logic leaves the
    // reset by the third edge after it, so the fourth cycle after the reset
    // is seen seven edges on. An idle block has then returned every due slot
    // by the 132nd cycle after the release, and each other return in the
    // window takes one cycle more.
    if (core_judge && !return_started && core_reset_left == 0 && cycle > core_release_edge) begin
      return_started = 1'b1;
      return_first   = core_release_edge;
      return_left    = 0;
      return_extra   = 0;
      return_seen    = 1'b0;
      for (int t = 0; t < TAGS; t++) begin
        return_set[t] = model.state[t] == TAG_RETURN && model.outstanding[t] == OUT_CLEAR;
        return_left += return_set[t];
      end
      model.reset_waits(return_first + 4);
      return_tracking = return_left > 0;
    end

    // returned tags; a slot is free in the cycle in which its tag is shown
    model.clock(cycle);
    lowest_before = (req_valid && req_busy) ? model.lowest_free(req_current.queue) : -1;
    if (core_judge && tag_free_valid === 1'b1) begin
      // An audited early return is noted and then taken as the block's
      // view, so that the run goes on and names every such slot once.
      if (return_audit && model.outstanding[tag_free_id] == OUT_SET) begin
        early_tags.push_back(tag_free_id);
        early_shown.push_back(tag_shown[tag_free_id]);
        early_cycles.push_back(cycle);
        model.outstanding[tag_free_id] = OUT_CLEAR;
      end
      message = model.tag_free(tag_free_id);
      if (message != "")
        fail(message);
      if (return_tracking) begin
        return_seen = 1'b1;
        if (return_set[tag_free_id]) begin
          return_set[tag_free_id] = 1'b0;
          return_left--;
        end else begin
          return_extra++;
        end
      end
    end
    if (return_tracking) begin
      if (!return_seen && cycle >= return_first + 7) begin
        fail("no free slot returned by the fourth cycle after a core reset");
        return_seen = 1'b1;
      end
      if (return_left == 0) begin
        return_tracking = 1'b0;
      end else if (cycle >= return_first + 132 + return_extra) begin
        fail($sformatf("%0d free slots not returned within 132 cycles of the release of a core reset", return_left));
        return_tracking = 1'b0;
      end
    end

    // request handshake
    accepted = req_valid && req_ready === 1'b1;
    if (accepted) begin
      if (!req_busy) begin
        fail("request accepted with no request presented");
      end else begin
        if (credit(req_current.queue) <= 0)
          fail("bench fault: request presented without credit");
        tag_due        = req_current;
        tag_due_queue  = req_current.queue;
        tag_due_slot   = model.lowest_free(req_current.queue);
        tag_due_before = lowest_before;
        requests_accepted++;
        if (reset_on_request) begin
          reset_on_request   = 1'b0;
          core_reset_request = CORE_RESET_MIN;
        end
      end
      req_current = null;
      req_busy    = 1'b0;
    end

    // completion handshake
    beat_done = cpl_tvalid && cpl_tready === 1'b1;
    if (beat_done && !host_busy)
      fail("completion beat accepted while the core was in reset");
    if (beat_done && host_busy) begin
      read = host_current;
      if (read.line == read.last_line) begin
        if (!read.stale)
          fair_completion(read.tag);
        model.last_beat(read.tag);
        foreach (host_reads[i])
          if (host_reads[i] == read) begin
            host_reads.delete(i);
            break;
          end
        if (latency_armed)
          latency_cpl = cycle;
        if (reset_on_last_beat && !read.stale && !core_down) begin
          reset_on_last_beat = 1'b0;
          core_reset_request = CORE_RESET_MIN;
        end
      end else begin
        read.line++;
      end
      host_current = null;
      host_busy    = 1'b0;
    end

    if (!host_busy) begin
      int count;
      int start;
      read  = null;
      count = host_reads.size();
      if (count > 0 && !rng.chance(host_idle_pct)) begin
        start = rng.range(0, count - 1);
        if (host_in_order)
          start = 0;
        for (int k = 0; k < count; k++) begin
          host_read candidate;
          candidate = host_reads[(start + k) % count];
          if (!candidate.hold && !candidate.lost && cycle >= candidate.ready_cycle) begin
            read = candidate;
            break;
          end
        end
      end
      if (read != null) begin
        bit [511:0] data;
        bit [63:0]  keep;
        data = junk512();
        keep = '0;
        for (int i = 0; i < 64; i++) begin
          int address;
          address = 64 * read.line + i;
          if (address >= read.addr && address < read.addr + read.len) begin
            keep[i]         = 1'b1;
            data[8*i +: 8] = read.data[address - read.addr];
          end
        end
        host_current = read;
        host_busy    = 1'b1;
        cpl_tvalid   <= 1'b1;
        cpl_tdata    <= data;
        cpl_tkeep    <= keep;
        cpl_tuser    <= read.tag[6:0];
        cpl_tlast    <= read.line == read.last_line;
      end else begin
        cpl_tvalid   <= offering();
        cpl_tkeep    <= rng.next();
        cpl_tuser    <= rng.next();
        cpl_tlast    <= rng.chance(50);
      end
    end

    // output beats
    if (core_judge) begin
      if (seg_was_stalled && !in_reset && (pkt_tvalid !== 1'b1 || pkt_tdata !== seg_last_data || pkt_tkeep !== seg_last_keep ||
                              pkt_tlast !== seg_last_last || pkt_tuser !== seg_last_user))
        fail("pkt_* changed while pkt_tready was low");
      if (latency_armed && latency_valid < 0 && latency_cpl >= 0 && pkt_tvalid === 1'b1)
        latency_valid = cycle;
      if (pkt_tvalid === 1'b1 && pkt_tready) begin
        if (!seg_busy) begin
          fair_start(int'(pkt_tuser[84:80]));
          seg_current = new();
          seg_busy    = 1'b1;
          beat_cycles.delete();
          beat_counted.delete();
        end else if (pkt_tuser[84:0] !== seg_current.user[0][84:0]) begin
          fail("pkt_tuser fields changed inside a packet");
        end
        seg_current.data.push_back(pkt_tdata);
        seg_current.keep.push_back(pkt_tkeep);
        seg_current.user.push_back(pkt_tuser);
        seg_current.last.push_back(pkt_tlast);
        beat_cycles.push_back(cycle);
        beat_counted.push_back(rate_armed);
        if (rate_armed) begin
          if (rate_first < 0)
            rate_first = cycle;
          else if (cycle != rate_previous + 1 && rate_gaps.size() < 12)
            rate_gaps.push_back($sformatf(" %0d+%0d(q%0d%sq%0d)", rate_previous + 1 - rate_first, cycle - rate_previous - 1,
                                          rate_previous_queue, seg_current.data.size() == 1 ? ">" : "=", pkt_tuser[84:80]));
          rate_previous_queue = pkt_tuser[84:80];
          rate_previous = cycle;
          rate_beats++;
          if (cycle >= rate_first + RATE_WARMUP)
            rate_steady_beats++;
        end
        if (pkt_tlast === 1'b1 || seg_current.data.size() > seg_beat_limit) begin
          txg_packet matched;
          message = model.compare(seg_current, matched);
          if (message != "")
            fail(message);
          if (matched != null)
            fair_head_from[matched.queue] = cycle;
          if (matched != null)
            lane_packet_done(matched);
          if (rate_armed && matched != null && matched.batch == rate_batch) begin
            rate_remaining--;
            if (rate_remaining == 0) begin
              rate_last  = cycle;
              rate_armed = 1'b0;
            end
          end
          seg_current = null;
          seg_busy    = 1'b0;
        end
      end
      seg_was_stalled = pkt_tvalid === 1'b1 && !pkt_tready;
      seg_last_data   = pkt_tdata;
      seg_last_keep   = pkt_tkeep;
      seg_last_last   = pkt_tlast;
      seg_last_user   = pkt_tuser;
    end else begin
      seg_was_stalled = 1'b0;
    end

    if (seg_stall_left > 0) begin
      seg_stall_left--;
      pkt_tready <= 1'b0;
    end else if (rng.chance(seg_stall_pct)) begin
      seg_stall_left = rng.range(seg_stall_min, seg_stall_max);
      pkt_tready <= 1'b0;
    end else begin
      pkt_tready <= rng.chance(seg_ready_pct);
    end

    // next request, only with credit for its queue
    if (!req_busy) begin
      txg_fragment next;
      next = null;
      // the ring engine sees the reset two cycles after the block's port
      if (core_active && (!core_down || cycle < core_assert_edge + 2) && !rng.chance(req_idle_pct)) begin
        if (req_ordered) begin
          foreach (req_order[i]) begin
            txg_fragment candidate;
            candidate = req_order[i];
            if (req_lists[candidate.queue].size() > 0 && req_lists[candidate.queue][0] == candidate &&
                credit(candidate.queue) > 0) begin
              next = candidate;
              req_order.delete(i);
              break;
            end
          end
        end else begin
          int start;
          start = rng.range(0, QUEUES - 1);
          for (int k = 0; k < QUEUES; k++) begin
            int q;
            q = (start + k) % QUEUES;
            if (req_lists[q].size() > 0 && credit(q) > 0) begin
              next = req_lists[q][0];
              break;
            end
          end
        end
      end
      if (next != null) begin
        void'(req_lists[next.queue].pop_front());
        req_current = next;
        req_busy    = 1'b1;
        req_valid   <= 1'b1;
        req_queue   <= next.queue[4:0];
        req_addr    <= next.addr[8:0];
        req_len     <= next.len[9:0];
        req_first   <= next.first;
        req_last    <= next.last;
        req_pkt_len <= next.first ? next.pkt_len[15:0] : rng.next();
      end else begin
        req_valid   <= offering();
        req_queue   <= rng.next();
        req_addr    <= rng.next();
        req_len     <= rng.next();
        req_first   <= rng.chance(50);
        req_last    <= rng.chance(50);
        req_pkt_len <= rng.next();
      end
    end

    // core reset, shared with the ring engine and the segmentation block
    if (core_reset_request > 0 || core_reset_at == cycle) begin
      core_reset_left    = core_reset_request > 0 ? core_reset_request : CORE_RESET_MIN;
      core_reset_request = 0;
      core_reset_at      = -1;
      core_down          = 1'b1;
      core_resets++;
      core_assert_edge   = cycle;
      return_tracking    = 1'b0;
      if (core_judge)
        model_reset_cycle = cycle + 3;
      rst_n <= 1'b0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n             <= 1'b1;
        core_release_edge = cycle;
      end
    end

    core_hist <= {core_hist[1:0], rst_n};
  end

  // A credit can be spent in the cycle in which its tag is returned. The
  // ring engine does so here, in the second half of the cycle that shows
  // the return.
  always @(negedge clk) begin : same_cycle_credit
    bit ready;
    int queue;
    ready = same_cycle_pct > 0 && core_active && core_judge && !core_down && !req_ordered && rst_n && !finished;
    if (req_busy || tag_free_valid !== 1'b1)
      ready = 1'b0;
    queue = tag_free_id[6:2];
    if (ready && req_lists[queue].size() > 0 && credit(queue) == 0) begin
      if (rng.chance(same_cycle_pct)) begin
        txg_fragment next;
        next        = req_lists[queue].pop_front();
        req_current = next;
        req_busy    = 1'b1;
        req_valid   = 1'b1;
        req_queue   = next.queue[4:0];
        req_addr    = next.addr[8:0];
        req_len     = next.len[9:0];
        req_first   = next.first;
        req_last    = next.last;
        req_pkt_len = next.first ? next.pkt_len[15:0] : 16'h0;
        same_cycle_requests++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Ring controller model
  // ----------------------------------------------------------------------

  always @(posedge ring_clk) begin : ring_model
    ring_frame frame;
    bit [3:0]  hop;
    bit        boundary;
    bit        empty;

    ring_cycle++;

    // A frame driven from here is taken in the first cycle after the reset
    // ends, which is three edges after the port rises at the latest.
    if (ring_down && ring_reset_left == 0 && ring_cycle >= ring_release_edge + 3)
      ring_down = 1'b0;

    if (ring_cycle >= 4) begin
      if ($isunknown({ring_out_valid, ring_out_hop, ring_out_write, ring_out_addr, ring_out_data}))
        fail("unknown value on a ring output");
      // A frame taken at the edge where the reset may or may not have
      // reached the node, two or three edges after the port, can pass or drop.
      boundary = ring_hist[3] != ring_hist[2];
      empty    = {ring_out_valid, ring_out_hop, ring_out_write, ring_out_addr, ring_out_data} === '0;
      if (ring_d2 == null || (!ring_hist[2] && !boundary) || (boundary && empty)) begin
        if (!empty)
          fail($sformatf("ring output %b/%h/%b/%h/%h, expected an empty frame", ring_out_valid, ring_out_hop,
                         ring_out_write, ring_out_addr, ring_out_data));
        if (ring_d2 != null) begin
          ring_d2.lost = 1'b1;
          ring_d2.done = 1'b1;
        end
      end else begin
        hop = ring_d2.hop - 4'd1;
        if (ring_out_valid !== 1'b1 || ring_out_hop !== hop || ring_out_write !== ring_d2.write ||
            ring_out_addr !== ring_d2.addr)
          fail($sformatf("ring frame out %b/%h/%b/%h, expected 1/%h/%b/%h (frame taken %0d ring edges after ring_rst_n rose)",
                         ring_out_valid, ring_out_hop, ring_out_write, ring_out_addr, hop, ring_d2.write, ring_d2.addr,
                         ring_cycle - 1 - ring_release_edge));
        if ((ring_d2.write || ring_d2.hop != 0) && ring_out_data !== ring_d2.data)
          fail($sformatf("ring frame data %h, expected %h unchanged", ring_out_data, ring_d2.data));
        ring_d2.result = ring_out_data;
        ring_d2.done   = 1'b1;
      end
    end

    ring_d2 = ring_d1;
    ring_d1 = null;

    if ((!ring_down || ring_feed_in_reset) && ring_tx.size() > 0) begin
      frame                  = ring_tx.pop_front();
      frame.drive_cycle      = cycle;
      frame.ring_drive_cycle = ring_cycle;
      ring_d1                = frame;
      ring_in_valid <= 1'b1;
      ring_in_hop   <= frame.hop;
      ring_in_write <= frame.write;
      ring_in_addr  <= frame.addr;
      ring_in_data  <= frame.data;
      if (frame.ring_reset_after >= 0)
        ring_reset_at = ring_cycle + frame.ring_reset_after;
      if (frame.core_reset_after >= 0)
        core_reset_at = cycle + frame.core_reset_after;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_hop   <= ring_junk ? rng.next() : 0;
      ring_in_write <= ring_junk ? rng.chance(50) : 0;
      ring_in_addr  <= ring_junk ? rng.next() : 0;
      ring_in_data  <= ring_junk ? rng.next() : 0;
    end

    if (ring_reset_request > 0 || ring_reset_at == ring_cycle) begin
      ring_reset_left    = ring_reset_request > 0 ? ring_reset_request : RING_RESET_MIN;
      ring_reset_request = 0;
      ring_reset_at      = -1;
      ring_down          = 1'b1;
      ring_rst_n <= 1'b0;
    end else if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n        <= 1'b1;
        ring_release_edge = ring_cycle;
      end
    end

    ring_hist <= {ring_hist[2:0], ring_rst_n};
  end

  // ----------------------------------------------------------------------
  // Sequence helpers
  // ----------------------------------------------------------------------

  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_tick(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic ring_frame make_frame(int hop, bit write, int addr, bit [31:0] data);
    ring_frame frame;
    frame                  = new();
    frame.hop              = hop[3:0];
    frame.write            = write;
    frame.addr             = addr[5:0];
    frame.data             = data;
    frame.done             = 1'b0;
    frame.lost             = 1'b0;
    frame.ring_reset_after = -1;
    frame.core_reset_after = -1;
    return frame;
  endfunction

  task automatic ring_wait(ring_frame frame);
    int start;
    start = ring_cycle;
    while (!frame.done) begin
      ring_tick(1);
      if (ring_cycle - start > 200) begin
        fail("ring frame never came back");
        finish_run();
      end
    end
  endtask

  task automatic ring_access(int hop, bit write, int addr, bit [31:0] data, output bit [31:0] result);
    ring_frame frame;
    frame = make_frame(hop, write, addr, data);
    ring_tx.push_back(frame);
    ring_wait(frame);
    if (frame.lost)
      fail($sformatf("ring frame to index %0d lost outside reset", addr));
    result = frame.result;
  endtask

  task automatic ring_write(int addr, bit [31:0] data);
    bit [31:0] result;
    ring_access(0, 1'b1, addr, data, result);
  endtask

  task automatic ring_read(int addr, output bit [31:0] data);
    ring_access(0, 1'b0, addr, 0, data);
  endtask

  task automatic ring_expect(int addr, bit [31:0] value, string name);
    bit [31:0] data;
    ring_read(addr, data);
    if (data !== value)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
  endtask

  // The mirrors follow the core a few ring cycles late.
  task automatic check_counters();
    ring_tick(17);
    ring_expect(REG_DROPPED, model.dropped & 16'hffff, "DROPPED");
    ring_expect(REG_LEN_ERRORS, model.len_errors & 16'hffff, "LEN_ERRORS");
    ring_expect(REG_STATUS, model.outstanding_count() != 0, "STATUS");
  endtask

  // FLUSH with the read-back of the pending bit in the next frame
  int flush_write_cycle = 0;

  task automatic flush_start(int ring_reset_after, int core_reset_after, output bit [31:0] first_read);
    ring_frame write_frame;
    ring_frame read_frame;
    write_frame                  = make_frame(0, 1'b1, REG_CONTROL, 32'h1);
    write_frame.ring_reset_after = ring_reset_after;
    write_frame.core_reset_after = core_reset_after;
    read_frame                   = make_frame(0, 1'b0, REG_CONTROL, 32'h0);
    model.flush_begin();
    ring_tx.push_back(write_frame);
    ring_tx.push_back(read_frame);
    ring_wait(write_frame);
    ring_wait(read_frame);
    flush_write_cycle = write_frame.ring_drive_cycle;
    first_read        = read_frame.lost ? 32'hffff_ffff : read_frame.result;
  endtask

  task automatic wait_flush_clear();
    bit [31:0] data;
    for (int i = 0; i < 100; i++) begin
      ring_read(REG_CONTROL, data);
      if (data == 0)
        return;
      if (data != 1)
        fail($sformatf("CONTROL reads 0x%08h during FLUSH", data));
    end
    fail("CONTROL.FLUSH never cleared");
  endtask

  task automatic flush();
    bit [31:0] first_read;
    flush_start(-1, -1, first_read);
    if (first_read !== 32'h1)
      fail($sformatf("CONTROL reads 0x%08h right after FLUSH, expected 1", first_read));
    while (ring_cycle < flush_write_cycle + 8)
      ring_tick(1);
    ring_expect(REG_CONTROL, 0, "CONTROL 8 ring cycles after FLUSH");
    wait_flush_clear();
    model.flush_end();
    drop_lost_reads();
  endtask

  function automatic void drop_lost_reads();
    for (int i = host_reads.size() - 1; i >= 0; i--)
      if (host_reads[i].lost)
        host_reads.delete(i);
  endfunction

  task automatic wait_core_up();
    tick(2);
    while (core_down || core_reset_left > 0)
      tick(1);
  endtask

  task automatic wait_ring_up();
    ring_tick(2);
    while (ring_down || ring_reset_left > 0)
      ring_tick(1);
  endtask

  task automatic core_reset(int length);
    core_reset_request = length;
    tick(2);
    wait_core_up();
  endtask

  task automatic ring_reset(int length);
    ring_reset_request = length;
    ring_tick(2);
    wait_ring_up();
  endtask

  // wait until every request, read, packet and tag has settled
  task automatic wait_idle(int timeout = 30000, int free_target = TAGS);
    int start;
    start = cycle;
    forever begin
      tick(1);
      if (!core_down && pending_requests() == 0 && host_active_reads() == 0 && model.owed_packets() == 0 &&
          !seg_busy && model.total_free() == free_target && !rate_armed)
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("no progress: requests %0d, reads %0d, packets owed %0d, free tags %0d of %0d",
                       pending_requests(), host_active_reads(), model.owed_packets(), model.total_free(), free_target));
        finish_run();
      end
    end
    model.discard_drops();
  endtask

  // wait until a batch is requested and all its completions are accepted
  task automatic wait_filled(int timeout = 20000);
    int start;
    start = cycle;
    forever begin
      tick(1);
      if (pending_requests() == 0) begin
        bit busy;
        busy = host_busy;
        foreach (host_reads[i])
          if (!host_reads[i].hold && !host_reads[i].lost)
            busy = 1'b1;
        if (!busy)
          break;
      end
      if (cycle - start > timeout) begin
        fail("batch never filled the buffer");
        finish_run();
      end
    end
    tick(40);
  endtask

  task automatic wait_requested(int timeout = 20000);
    int start;
    start = cycle;
    while (pending_requests() != 0) begin
      tick(1);
      if (cycle - start > timeout) begin
        fail($sformatf("requests never issued, %0d pending", pending_requests()));
        finish_run();
      end
    end
  endtask

  function automatic void host_release();
    foreach (host_reads[i])
      if (host_reads[i].hold) begin
        host_reads[i].hold        = 1'b0;
        host_reads[i].ready_cycle = cycle;
      end
  endfunction

  // ----------------------------------------------------------------------
  // Packet generation
  // ----------------------------------------------------------------------

  function automatic bit [95:0] make_header(int flags, int gso, int hdr_len, int gso_size, int csum_start,
                                            int csum_offset);
    bit [95:0] header;
    header[7:0]   = flags[7:0];
    header[15:8]  = gso[7:0];
    header[31:16] = hdr_len[15:0];
    header[47:32] = gso_size[15:0];
    header[63:48] = csum_start[15:0];
    header[79:64] = csum_offset[15:0];
    header[95:80] = rng.next();
    return header;
  endfunction

  // in-range header; fields that no rule reads are left random
  function automatic bit [95:0] random_header(int payload_len);
    int flags;
    int gso;
    int hdr_len;
    int gso_size;
    int csum_start;
    int csum_offset;
    bit [31:0] word;

    word        = rng.next();
    flags       = rng.range(0, 3);
    gso         = 0;
    hdr_len     = word[15:0];
    gso_size    = word[31:16];
    word        = rng.next();
    csum_start  = word[15:0];
    csum_offset = word[31:16];
    if (payload_len < 2)
      flags = flags & 2;
    if (flags[0]) begin
      csum_start  = rng.range(0, payload_len - 2);
      csum_offset = rng.range(0, payload_len - 2 - csum_start);
      if (rng.chance(30)) begin
        gso      = 1 + rng.range(0, 3);
        gso      = (gso == 2) ? 5 : gso;
        gso      = rng.chance(20) ? (gso | 8'h80) : gso;
        gso_size = rng.range(1, 65535);
        hdr_len  = rng.range(0, payload_len);
      end
    end
    return make_header(flags, gso, hdr_len, gso_size, csum_start, csum_offset);
  endfunction

  function automatic void enqueue_packet(int queue, int lens[$], int addrs[$], bit [95:0] header, int pkt_len,
                                         int batch);
    byte unsigned bytes[$];
    int           total;
    int           offset;

    total = 0;
    foreach (lens[i])
      total += lens[i];
    if (pkt_len < 0)
      pkt_len = total;
    for (int i = 0; i < total; i++)
      bytes.push_back(i < HEADER_BYTES ? header[8*i +: 8] : rng.data_byte());

    offset = 0;
    foreach (lens[i]) begin
      txg_fragment fragment;
      int          addr;
      addr     = (i < addrs.size() && addrs[i] >= 0) ? addrs[i] : rng.range(0, 512 - lens[i]);
      fragment = new(queue, addr, lens[i], i == 0, i == lens.size() - 1, pkt_len, batch);
      for (int b = 0; b < lens[i]; b++)
        fragment.data.push_back(bytes[offset + b]);
      offset += lens[i];
      req_lists[queue].push_back(fragment);
      if (req_ordered)
        req_order.push_back(fragment);
    end
    layout_note(queue, lens, bytes);
  endfunction

  function automatic void split(int total, int count, ref int lens[$]);
    int remaining;
    lens.delete();
    remaining = total;
    for (int i = 0; i < count - 1; i++) begin
      int left;
      int low;
      int high;
      int target;
      left   = count - 1 - i;
      low    = remaining - 512 * left;
      low    = low < 1 ? 1 : low;
      high   = remaining - left;
      high   = high > 512 ? 512 : high;
      target = remaining / (left + 1);
      lens.push_back(rng.range(target / 2 > low ? target / 2 : low, target * 3 / 2 < high ? target * 3 / 2 : high));
      remaining -= lens[i];
    end
    lens.push_back(remaining);
  endfunction

  function automatic int random_length();
    int pick;
    pick = rng.range(0, 99);
    if (pick < 30)
      return rng.range(1, 64);
    if (pick < 70)
      return rng.range(65, 256);
    return rng.range(257, 512);
  endfunction

  // valid packet with random fragments
  function automatic void enqueue_random(int queue, int fragments, int total, int batch);
    int lens[$];
    int addrs[$];
    if (total < 13)
      total = 13;
    if (total > 512 * fragments)
      total = 512 * fragments;
    if (total < fragments)
      total = fragments;
    split(total, fragments, lens);
    enqueue_packet(queue, lens, addrs, random_header(total - HEADER_BYTES), -1, batch);
  endfunction

  // four fragments per queue in up to four packets
  function automatic void enqueue_batch(int batch);
    for (int q = 0; q < QUEUES; q++) begin
      case (rng.range(0, 3))
        0: repeat (4) enqueue_random(q, 1, random_length(), batch);
        1: repeat (2) enqueue_random(q, 2, random_length() + random_length(), batch);
        2: enqueue_random(q, 4, random_length() + random_length() + random_length() + random_length(), batch);
        default: begin
          enqueue_random(q, 3, random_length() + random_length() + random_length(), batch);
          enqueue_random(q, 1, random_length(), batch);
        end
      endcase
    end
  endfunction

  // the offset patterns of the design reviews, one packet per queue
  function automatic void enqueue_batch_patterns(int batch);
    for (int q = 0; q < QUEUES; q++) begin
      case ((q + batch) % 7)
        0: enqueue_packet(q, '{19, 19, 19, 19}, '{56, 120, 184, 248}, random_header(64), -1, batch);
        1: enqueue_packet(q, '{19, 19, 19, 19}, '{192, 128, 64, 0}, random_header(64), -1, batch);
        2: enqueue_packet(q, '{19, 19, 19, 19}, '{64, 0, 192, 128}, random_header(64), -1, batch);
        3: enqueue_packet(q, '{16, 16, 16, 16}, '{56, 56, 56, 56}, random_header(52), -1, batch);
        4: enqueue_packet(q, '{70, 2, 2, 2}, '{15, -1, -1, -1}, random_header(64), -1, batch);
        5: enqueue_packet(q, '{12, 34, 30}, '{-1, 63, 15}, random_header(64), -1, batch);
        default: enqueue_packet(q, '{64, 60, 56, 48}, '{56, 120, 184, 248}, random_header(216), -1, batch);
      endcase
    end
  endfunction

  // back-to-back 60-byte and 65-byte frames, four per queue
  function automatic void enqueue_batch_small(int batch);
    for (int q = 0; q < QUEUES; q++)
      repeat (4) begin
        if (rng.chance(50))
          enqueue_packet(q, '{77}, '{rng.chance(50) ? 60 : -1}, random_header(65), -1, batch);
        else
          enqueue_packet(q, '{72}, '{-1}, random_header(60), -1, batch);
      end
  endfunction

  function automatic void enqueue_round(int round);
    case (round % 4)
      2: enqueue_batch_patterns(round);
      3: enqueue_batch_small(round);
      default: enqueue_batch(round);
    endcase
  endfunction

  function automatic int batch_packets(int batch);
    int count;
    count = 0;
    for (int q = 0; q < QUEUES; q++)
      for (int i = 0; i < req_lists[q].size(); i++)
        if (req_lists[q][i].batch == batch && req_lists[q][i].last)
          count++;
    return count;
  endfunction

  // ----------------------------------------------------------------------
  // Lane rule
  // ----------------------------------------------------------------------

  initial begin
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes < 1 || lanes > 4)
      fail($sformatf("lane count %0d outside 1 to 4", lanes));
    if (lanes != DUT_LANES)
      fail($sformatf("+lanes=%0d does not match the block's LANES of %0d", lanes, DUT_LANES));
  end

  function automatic void layout_note(int queue, int lens[$], byte unsigned bytes[$]);
    packet_layout layout;
    layout       = new();
    layout.lens  = lens;
    layout.bytes = bytes;
    layouts[queue].push_back(layout);
  endfunction

  // Beat 0 also draws on the fragments that hold only header bytes,
  // because the lanes take the header out of its 76-byte window.
  function automatic int beat_fragments(int lens[$], int beat);
    int low;
    int high;
    int start;
    int count;
    low   = beat == 0 ? 0 : 64 * beat + HEADER_BYTES;
    high  = 64 * beat + HEADER_BYTES + 63;
    start = 0;
    count = 0;
    foreach (lens[i]) begin
      if (lens[i] > 0 && start <= high && start + lens[i] - 1 >= low)
        count++;
      start += lens[i];
    end
    return count;
  endfunction

  function automatic int lane_cycles(int fragments);
    return (fragments + lanes - 1) / lanes;
  endfunction

  // Packets of one queue leave in request order, and dropped or reset
  // ones never leave, so the first layout with the same bytes is the one.
  function automatic packet_layout layout_take(txg_packet packet);
    int queue;
    queue = packet.queue;
    foreach (layouts[queue][i])
      if (layouts[queue][i].bytes == packet.bytes) begin
        packet_layout layout;
        layout = layouts[queue][i];
        for (int j = 0; j <= i; j++)
          void'(layouts[queue].pop_front());
        return layout;
      end
    return null;
  endfunction

  function automatic void window_open();
    window_first          = -1;
    window_previous       = -1;
    window_previous_queue = -1;
    window_first_cost     = 0;
    window_allowed        = 0;
    window_beats          = 0;
    window_most_fragments = 0;
    window_lost           = 0;
    window_gained         = 0;
    window_late           = 0;
    window_late_most      = 0;
    window_gaps.delete();
  endfunction

  // Each beat after the first must follow the one before by exactly its
  // allowance. A gap is printed as its cycle in the window, then the cycles
  // beyond (+) or below (-) the allowance.
  function automatic void lane_packet_done(txg_packet packet);
    packet_layout layout;
    layout = layout_take(packet);
    if (layout == null) begin
      fail($sformatf("bench fault: no fragment layout for the packet on queue %0d", packet.queue));
      return;
    end
    foreach (beat_cycles[b]) begin
      int fragments;
      int cost;
      int excess;
      if (!beat_counted[b])
        continue;
      fragments = beat_fragments(layout.lens, b);
      cost      = lane_cycles(fragments);
      if (fragments > window_most_fragments)
        window_most_fragments = fragments;
      if (window_first < 0) begin
        window_first      = beat_cycles[b];
        window_first_cost = cost;
      end else begin
        excess = beat_cycles[b] - window_previous - cost;
        window_late += excess;
        if (window_late > window_late_most)
          window_late_most = window_late;
        if (excess > 0)
          window_lost += excess;
        else
          window_gained -= excess;
        if (lanes_strict && packet.queue != QUEUES - 1) begin
          lanes_judged[fragments > 4 ? 5 : fragments]++;
          assert (excess == 0)
          else fail($sformatf("beat %0d of queue %0d draws on %0d fragments and followed the beat before after %0d cycles, expected %0d at %0d lanes",
                              b, packet.queue, fragments, beat_cycles[b] - window_previous, cost, lanes));
        end
        if (excess != 0 && window_gaps.size() < 16)
          window_gaps.push_back($sformatf(" %0d%s%0d(k%0d q%0d%sq%0d)", window_previous + 1 - window_first,
                                          excess > 0 ? "+" : "-", excess > 0 ? excess : -excess, fragments,
                                          window_previous_queue, b == 0 ? ">" : "=", packet.queue));
      end
      window_allowed        += cost;
      window_beats++;
      window_previous       = beat_cycles[b];
      window_previous_queue = packet.queue;
    end
  endfunction

  int lane_total_allowed = 0;
  int lane_total_cycles  = 0;

  // The window opens with the read cycles of its first beat, so that every
  // beat's allowance lies inside it.
  function automatic void window_close(string name, bit counts);
    int    span;
    real   percent;
    string gaps;
    if (window_first < 0) begin
      $display("lane_rule %s: no beats", name);
      return;
    end
    span    = window_previous - window_first + window_first_cost;
    percent = 100.0 * window_allowed / span;
    gaps    = "";
    foreach (window_gaps[i])
      gaps = {gaps, window_gaps[i]};
    $display("lane_rule %s %0.1f (%0d beats allowed %0d cycles at %0d lanes, took %0d; %0d lost, %0d gained, at most %0d behind; gaps%s)",
             name, percent, window_beats, window_allowed, lanes, span, window_lost, window_gained, window_late_most, gaps);
    if (counts) begin
      if (window_most_fragments > 4)
        fail($sformatf("bench fault: window %s holds a beat drawing on %0d fragments", name, window_most_fragments));
      lane_total_allowed += window_allowed;
      lane_total_cycles  += span;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Measurements
  // ----------------------------------------------------------------------

  int total_rate_beats  = 0;
  int total_rate_cycles = 0;

  // drain a buffered batch with pkt_tready high and count its beats
  task automatic measure_batch(int batch, string name, output int rate);
    int start;
    int span;
    int steady;
    string gaps;
    rate_batch     = batch;
    rate_remaining = batch_packets(batch) + model_batch_packets(batch);
    rate_first     = -1;
    rate_last      = -1;
    rate_beats     = 0;
    rate_steady_beats = 0;
    rate_gaps.delete();
    window_open();
    rate_armed     = 1'b1;
    seg_ready_pct  = 100;
    start          = cycle;
    while (rate_armed) begin
      tick(1);
      if (cycle - start > 20000) begin
        fail($sformatf("batch %s never drained", name));
        finish_run();
      end
    end
    // The sustained rate leaves out the restart after the fill, which is
    // printed separately as the whole-window rate.
    span = rate_last - rate_first + 1;
    if (span > 2 * RATE_WARMUP) begin
      steady = span - RATE_WARMUP;
      rate   = rate_steady_beats * 100 / steady;
      total_rate_beats  += rate_steady_beats;
      total_rate_cycles += steady;
    end else begin
      steady = span;
      rate   = rate_beats * 100 / span;
      total_rate_beats  += rate_beats;
      total_rate_cycles += span;
    end
    gaps = "";
    foreach (rate_gaps[i])
      gaps = {gaps, rate_gaps[i]};
    $display("rate %s %0d (%0d beats in %0d cycles after %0d of restart; whole window %0d beats in %0d cycles, gaps at cycle+length%s)",
             name, rate, span > 2 * RATE_WARMUP ? rate_steady_beats : rate_beats, steady,
             span > 2 * RATE_WARMUP ? RATE_WARMUP : 0, rate_beats, span, gaps);
    window_close(name, 1'b1);

    // Every completion of the batch was accepted before pkt_tready rose, so
    // no beat may fall behind the lane rule, counted from the first beat,
    // by more than the restart allows. lanes_round holds one queue back.
    if (!lanes_strict && window_late_most > RESTART_LOSS)
      fail($sformatf("%s: beats fell %0d cycles behind the lane rule after pkt_tready rose, at most %0d allowed",
                     name, window_late_most, RESTART_LOSS));
  endtask

  function automatic int model_batch_packets(int batch);
    int count;
    count = 0;
    for (int q = 0; q < QUEUES; q++)
      for (int i = 0; i < model.expected[q].size(); i++)
        if (model.expected[q][i].batch == batch && !(model.expected[q][i].complete && model.expected[q][i].drop))
          count++;
    return count;
  endfunction

  // fill the buffer with pkt_tready low, then drain and measure
  task automatic measure_case(string name, int batch);
    int rate;
    seg_ready_pct = 0;
    seg_stall_pct = 0;
    wait_filled();
    measure_batch(batch, name, rate);
    wait_idle();
  endtask

  // ----------------------------------------------------------------------
  // Power-up
  // ----------------------------------------------------------------------

  // Both resets at their minimum length from whatever state the simulator
  // starts in. The outstanding bits are unknown until FLUSH, so the core is
  // reset once more before any output is judged.
  task automatic power_up();
    wait_core_up();
    wait_ring_up();
    flush();
    core_judge         = 1'b1;
    core_reset_request = CORE_RESET_MIN;
    tick(2);
    wait_core_up();
    core_xjudge = 1'b1;
    core_active = 1'b1;
    wait_idle(2000);
    ring_expect(REG_ID, ID_VALUE, "ID");
  endtask

  task automatic final_checks();
    wait_idle();
    check_counters();
    ring_expect(REG_CONTROL, 0, "CONTROL");
    ring_expect(REG_ID, ID_VALUE, "ID");
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  task automatic run_workload();
    int  rate;
    int  rounds;
    real percent;

    rounds = 5;
    power_up();
    host_idle_pct    = 0;
    host_latency_min = 2;
    host_latency_max = 30;

    seg_ready_pct = 0;
    enqueue_round(1);
    wait_filled();
    for (int round = 1; round <= rounds; round++) begin
      host_hold = round < rounds;
      if (round < rounds)
        enqueue_round(round + 1);
      measure_batch(round, $sformatf("workload_round_%0d", round), rate);
      seg_ready_pct = 0;
      if (round < rounds) begin
        wait_requested();
        host_hold = 1'b0;
        host_release();
        wait_filled();
      end
    end
    percent = 100.0 * total_rate_beats / total_rate_cycles;
    $display("FIGURE beat_rate_pct %0.1f", percent);

    // rounded down, so that a miss never prints as the goal
    percent = $floor(1000.0 * lane_total_allowed / lane_total_cycles) / 10.0;
    $display("FIGURE lane_rule_rate_pct %0.1f", percent);

    // streaming traffic for activity
    same_cycle_pct   = 30;
    seg_ready_pct    = 90;
    host_idle_pct    = 5;
    host_latency_max = 60;
    for (int i = 0; i < 160; i++)
      enqueue_random(rng.range(0, QUEUES - 1), rng.range(1, 4), rng.range(60, 1500), 100);
    wait_idle();
    final_checks();
  endtask

  task automatic run_latency();
    power_up();
    latency_cases();
    final_checks();
  endtask

  task automatic latency_cases();
    int worst;
    int offsets[$];
    int lengths[$];

    host_idle_pct = 0;
    seg_ready_pct = 100;
    worst         = 0;
    offsets = '{0, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 60, 0, 63, 32};
    lengths = '{200, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200, 77, 13, 449, 480};
    foreach (offsets[i]) begin
      int queue;
      int addrs[$];
      int lens[$];
      int cycles;
      queue = (5 * i) % QUEUES;
      addrs = '{offsets[i]};
      lens  = '{lengths[i]};
      wait_idle();
      host_hold = 1'b1;
      enqueue_packet(queue, lens, addrs, random_header(lengths[i] - HEADER_BYTES), -1, 0);
      wait_requested();
      tick(30);
      latency_cpl   = -1;
      latency_valid = -1;
      latency_armed = 1'b1;
      host_hold     = 1'b0;
      host_release();
      for (int t = 0; t < 300 && latency_valid < 0; t++)
        tick(1);
      latency_armed = 1'b0;
      if (latency_valid < 0) begin
        fail($sformatf("no output beat for the fragment at offset %0d", offsets[i]));
      end else begin
        cycles = latency_valid - latency_cpl;
        $display("latency offset %0d length %0d first beat after %0d cycles", offsets[i], lengths[i], cycles);
        worst = cycles > worst ? cycles : worst;
      end
    end

    // a header fragment done well ahead of its payload fragment
    for (int i = 0; i < 3; i++) begin
      int offset;
      int cycles;
      offset = i == 0 ? 0 : i == 1 ? 60 : 63;
      wait_idle();
      host_hold = 1'b1;
      enqueue_packet(7 + i, '{12, 200}, '{500, offset}, random_header(200), -1, 0);
      wait_requested();
      tick(5);
      host_reads[0].hold = 1'b0;
      tick(60);
      latency_cpl   = -1;
      latency_valid = -1;
      latency_armed = 1'b1;
      host_hold     = 1'b0;
      host_release();
      for (int t = 0; t < 300 && latency_valid < 0; t++)
        tick(1);
      latency_armed = 1'b0;
      if (latency_valid < 0) begin
        fail($sformatf("no output beat for the payload fragment at offset %0d", offset));
      end else begin
        cycles = latency_valid - latency_cpl;
        $display("latency offset %0d length 200 after a 12-byte header fragment, first beat after %0d cycles", offset, cycles);
        worst = cycles > worst ? cycles : worst;
      end
    end

    wait_idle();
    $display("FIGURE first_beat_cycles %0d", worst);
  endtask

  // four-fragment packets with fixed offsets in every queue
  function automatic void enqueue_pattern(int batch, int offsets[$], int lens[$]);
    for (int q = 0; q < QUEUES; q++) begin
      int total;
      total = 0;
      foreach (lens[i])
        total += lens[i];
      enqueue_packet(q, lens, offsets, random_header(total - HEADER_BYTES), -1, batch);
    end
  endfunction

  // After a core reset every queue's words start in RAM 0, so a burst of
  // one-beat packets reads RAMs 0 to 4 in every cycle while the first lines
  // of fresh fragments wait for the same RAMs. The full write buffer must
  // still get its cycle.
  task automatic review_writes_behind_reads();
    wait_idle();
    core_reset(CORE_RESET_MIN);
    wait_idle(2000);
    seg_ready_pct = 0;
    for (int q = 0; q < 24; q++)
      enqueue_packet(q, '{76}, '{0}, random_header(64), -1, 17);
    wait_filled();

    host_hold = 1'b1;
    for (int q = 24; q < QUEUES; q++)
      enqueue_packet(q, '{512}, '{0}, random_header(500), -1, 17);
    wait_requested();
    host_hold = 1'b0;
    host_release();
    seg_ready_pct = 100;
    wait_idle();
    $display("case writes_behind_read_burst done");
  endtask

  // After a core reset every queue's words start in RAM 0. One-beat
  // packets of 24 queues fill the output with pkt_tready low, and four
  // one-word fragments of each other queue are requested and held. Both
  // are released together, so the burst of reads of RAMs 0 to 4 meets
  // lines for RAMs 0 to 3.
  task automatic reset_behind_reads_setup(int batch);
    wait_idle();
    core_reset(CORE_RESET_MIN);
    wait_idle(2000);
    seg_ready_pct = 0;
    for (int q = 0; q < 24; q++)
      enqueue_packet(q, '{76}, '{0}, random_header(64), -1, batch);
    wait_filled();
    host_hold = 1'b1;
    for (int q = 24; q < QUEUES; q++)
      repeat (SLOTS) enqueue_packet(q, '{16}, '{0}, random_header(4), -1, batch);
    wait_requested();
    host_hold = 1'b0;
    host_release();
    seg_ready_pct = 100;
  endtask


  // ----------------------------------------------------------------------
  // A long packet behind a packet that waits for its last fragment
  // ----------------------------------------------------------------------

  // On each queue in turn a two-fragment packet is picked and its first
  // fragment read while its last one is held by the host. A five-fragment
  // packet is then requested into the three other slots. It has no end in
  // the slots but the waiting fragment, which belongs to the packet ahead,
  // so it must not start before that fragment is read and its own fourth
  // is requested.
  task automatic review_long_behind_waiting();
    wait_idle();
    seg_ready_pct = 100;
    for (int q = 0; q < QUEUES; q++) begin
      txg_fragment single[$];
      txg_fragment ahead[$];
      txg_fragment behind[$];
      int          waited;

      host_hold = 1'b1;
      enqueue_packet(q, '{60}, '{0}, make_header(0, 0, 0, 0, 0, 0), -1, 0);
      lane_take(q, 1, single);
      enqueue_packet(q, '{40, 40}, '{0, 64}, make_header(0, 0, 0, 0, 0, 0), -1, 0);
      lane_take(q, 2, ahead);
      wait_requested();
      lane_release(single[0]);
      lane_release(ahead[0]);
      tick(60);

      enqueue_packet(q, '{40, 40, 40, 40, 40}, '{0, 64, 128, 192, 256}, make_header(0, 0, 0, 0, 0, 0), -1, 0);
      lane_take(q, 5, behind);
      waited = 0;
      while (!(lane_read_open(behind[0]) && lane_read_open(behind[1]) && lane_read_open(behind[2])) && waited < 500) begin
        tick(1);
        waited++;
      end
      if (waited >= 500)
        fail($sformatf("r12 queue %0d: the first three fragments of the long packet were never requested", q));
      host_hold = 1'b0;
      for (int i = 0; i < 3; i++)
        lane_release(behind[i]);
      tick(60);

      lane_release(ahead[1]);
      wait_idle();
    end
    $display("case r13_long_packet_behind_waiting_fragment done");
  endtask

  task automatic run_review();
    int lens[$];
    int addrs[$];

    power_up();
    host_idle_pct = 0;

    // four crossing or same-line fragments in one beat
    enqueue_pattern(1, '{56, 120, 184, 248}, '{19, 19, 19, 19});
    measure_case("r1_offsets_56_120_184_248", 1);
    enqueue_pattern(2, '{192, 128, 64, 0}, '{19, 19, 19, 19});
    measure_case("r1_offsets_192_128_64_0", 2);
    enqueue_pattern(3, '{64, 0, 192, 128}, '{19, 19, 19, 19});
    measure_case("r1_offsets_64_0_192_128", 3);
    enqueue_pattern(4, '{56, 120, 184, 248}, '{64, 60, 56, 48});
    measure_case("r1_offsets_56_120_184_248_long", 4);
    enqueue_pattern(5, '{56, 56, 56, 56}, '{16, 16, 16, 16});
    measure_case("r1_16_byte_at_56", 5);

    // back-to-back 77-byte and 72-byte packets, four per queue
    for (int q = 0; q < QUEUES; q++)
      repeat (4) enqueue_packet(q, '{77}, '{60}, random_header(65), -1, 6);
    measure_case("r2_77_byte_packets", 6);
    for (int q = 0; q < QUEUES; q++)
      repeat (4) enqueue_packet(q, '{72}, '{-1}, random_header(60), -1, 7);
    measure_case("r3_72_byte_packets", 7);

    // A0-A3, B1-B4, B5, A4, A5 with per-queue credit
    host_idle_pct = 10;
    req_ordered   = 1'b1;
    enqueue_packet(0, '{40, 40, 40, 40, 40, 40}, '{-1}, random_header(228), -1, 8);
    enqueue_packet(5, '{50, 50, 50, 50, 50}, '{-1}, random_header(238), -1, 8);
    req_order.delete();
    for (int i = 0; i < 4; i++)
      req_order.push_back(req_lists[0][i]);
    for (int i = 0; i < req_lists[5].size(); i++)
      req_order.push_back(req_lists[5][i]);
    req_order.push_back(req_lists[0][4]);
    req_order.push_back(req_lists[0][5]);
    seg_ready_pct = 100;
    wait_idle(5000);
    req_ordered = 1'b0;
    $display("case r5_credit_order done");

    // header across the end of a 512-byte window
    seg_ready_pct = 70;
    for (int q = 0; q < 8; q++) begin
      enqueue_packet(q, '{8, 200}, '{504, -1}, random_header(196), -1, 9);
      enqueue_packet(q, '{8, 4, 150}, '{504, 0, -1}, random_header(150), -1, 9);
    end
    wait_idle();
    $display("case r7_header_at_504 done");

    review_writes_behind_reads();
    run_slot_reuse();
    review_long_behind_waiting();
    queue_order_cases();
    final_checks();
  endtask

  task automatic wait_ordered(int timeout = 5000);
    int start;
    start = cycle;
    while (req_order.size() > 0 || req_busy || tag_due_queue >= 0) begin
      tick(1);
      if (cycle - start > timeout) begin
        fail($sformatf("ordered requests never issued, %0d left", req_order.size()));
        finish_run();
      end
    end
  endtask

  // every read but the held ones has delivered its last beat
  task automatic wait_unheld_reads(int timeout = 5000);
    int start;
    start = cycle;
    forever begin
      bit busy;
      tick(1);
      busy = host_busy;
      foreach (host_reads[i])
        if (!host_reads[i].hold && !host_reads[i].lost)
          busy = 1'b1;
      if (!busy)
        break;
      if (cycle - start > timeout) begin
        fail("completions never delivered");
        finish_run();
      end
    end
  endtask

  task automatic wait_owed(int owed, int free, string name, int timeout = 3000);
    int start;
    start = cycle;
    while (model.owed_packets() != owed || seg_busy || model.total_free() != free) begin
      tick(1);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: %0d packets owed and %0d tags free, expected %0d and %0d", name, model.owed_packets(),
                       model.total_free(), owed, free));
        finish_run();
      end
    end
  endtask

  function automatic void order_fragment(int queue, int index);
    req_order.push_back(req_lists[queue][index]);
  endfunction

  // Slots are refilled out of their first order, so a slot's sequence
  // number and last bit must follow each new fragment.
  task automatic run_slot_reuse();
    seg_ready_pct = 100;
    host_idle_pct = 0;

    // four fragments on slots 0 to 3, then packets one at a time on slot 0
    for (int q = 0; q < QUEUES; q++)
      enqueue_packet(q, '{20, 20, 20, 20}, '{-1}, random_header(68), -1, 10);
    wait_idle();
    for (int round = 0; round < 5; round++) begin
      for (int q = 0; q < QUEUES; q++)
        enqueue_random(q, 1, rng.range(13, 100), 11);
      wait_idle();
    end
    $display("case r8_slot_zero_reuse done");

    // head in slot 2 waits while the packet's later fragments, refilled
    // into slots 0 and 1, are already done
    req_ordered = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      enqueue_packet(q, '{30, 30}, '{-1}, random_header(48), -1, 12);
      enqueue_packet(q, '{30, 30, 30}, '{-1}, random_header(78), -1, 12);
    end
    req_order.delete();
    host_hold = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      order_fragment(q, 0);
      order_fragment(q, 1);
      order_fragment(q, 2);
    end
    wait_ordered();
    host_hold = 1'b0;
    foreach (host_reads[i])
      if (host_reads[i].tag % SLOTS < 2) begin
        host_reads[i].hold        = 1'b0;
        host_reads[i].ready_cycle = cycle;
      end
    wait_owed(QUEUES, TAGS - QUEUES, "r9 first packets");
    for (int q = 0; q < QUEUES; q++) begin
      order_fragment(q, 0);
      order_fragment(q, 1);
    end
    wait_ordered();
    wait_unheld_reads();
    tick(60);
    host_release();
    wait_idle();
    $display("case r9_head_behind_reused_slots done");

    // a packet alone in slot 3 after its queue drained, while the last
    // request of all was a fragment that does not end its packet
    host_hold = 1'b1;
    for (int q = 0; q < QUEUES - 1; q++)
      enqueue_packet(q, '{30, 30, 30}, '{-1}, random_header(78), -1, 13);
    req_order.delete();
    for (int q = 0; q < QUEUES - 1; q++)
      for (int i = 0; i < 3; i++)
        order_fragment(q, i);
    wait_ordered();
    host_hold = 1'b0;
    for (int q = 0; q < QUEUES - 1; q++)
      enqueue_packet(q, '{40}, '{-1}, random_header(28), -1, 13);
    enqueue_packet(QUEUES - 1, '{30, 30}, '{-1}, random_header(48), -1, 13);
    req_order.delete();
    for (int q = 0; q < QUEUES - 1; q++)
      order_fragment(q, 0);
    order_fragment(QUEUES - 1, 0);
    wait_ordered();
    wait_unheld_reads();
    tick(20);
    host_release();
    wait_owed(1, TAGS - 1, "r10 packets behind a drained queue");
    order_fragment(QUEUES - 1, 0);
    wait_ordered();
    req_ordered = 1'b0;
    wait_idle();
    $display("case r10_last_bit_after_refill done");

    // completions in the cycle after their tags, before the writer knows
    // the fragment's words
    host_latency_min = 0;
    host_latency_max = 1;
    for (int i = 0; i < 40; i++)
      enqueue_random(rng.range(0, QUEUES - 1), rng.range(1, 3), rng.range(13, 400), 14);
    wait_idle();
    host_latency_min = 2;
    host_latency_max = 20;
    $display("case r11_completions_after_tags done");

    // one queue at a time, a packet of one to three fragments and a
    // buffered packet behind it, which follows at once
    for (int q = 0; q < QUEUES; q++)
      for (int count = 1; count <= 3; count++) begin
        int lens[$];
        lens.delete();
        repeat (count) lens.push_back(rng.range(13, 90));
        host_hold = 1'b1;
        enqueue_packet(q, lens, '{-1}, random_header(13 * count - 12 + rng.range(0, 20)), -1, 15);
        enqueue_random(q, 1, rng.range(13, 150), 15);
        wait_requested();
        host_hold = 1'b0;
        for (int i = 1; i < host_reads.size(); i++) begin
          host_reads[i].hold        = 1'b0;
          host_reads[i].ready_cycle = cycle;
        end
        tick(30);
        host_release();
        wait_idle();
      end
    $display("case r12_packet_behind_packet done");

    // the same with the packet behind in slot 0, refilled while the three
    // fragments ahead of it wait in slots 1 to 3
    req_ordered = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      int length;
      length = rng.range(13, 60);
      enqueue_packet(q, '{length}, '{-1}, random_header(length - HEADER_BYTES), -1, 16);
      enqueue_packet(q, '{20, 20, 20}, '{-1}, random_header(48), -1, 16);
      enqueue_random(q, 1, rng.range(13, 150), 16);
      req_order.delete();
      for (int i = 0; i < 4; i++)
        order_fragment(q, i);
      host_hold = 1'b1;
      wait_ordered();
      host_hold = 1'b0;
      foreach (host_reads[i])
        if (host_reads[i].tag % SLOTS >= 2) begin
          host_reads[i].hold        = 1'b0;
          host_reads[i].ready_cycle = cycle;
        end
      wait_unheld_reads();
      foreach (host_reads[i])
        if (host_reads[i].tag % SLOTS == 0) begin
          host_reads[i].hold        = 1'b0;
          host_reads[i].ready_cycle = cycle;
        end
      wait_owed(1, TAGS - 3, "r13 packet ahead");
      order_fragment(q, 0);
      wait_ordered();
      wait_unheld_reads();
      tick(10);
      host_release();
      wait_idle();
    end
    req_ordered = 1'b0;
    $display("case r13_packet_behind_in_slot_0 done");
  endtask

  // request traffic that keeps running while a reset lands
  function automatic void enqueue_traffic(int count, int batch);
    for (int i = 0; i < count; i++)
      enqueue_random(rng.range(0, QUEUES - 1), rng.range(1, 5), rng.range(13, 1200), batch);
  endfunction

  // a read that the host never completes, left on a slot by a core reset
  task automatic make_lost_read(int queue);
    host_lose = 1'b1;
    enqueue_packet(queue, '{100}, '{-1}, random_header(88), -1, 0);
    wait_requested();
    tick(2);
    host_lose = 1'b0;
    core_reset(CORE_RESET_MIN);
    wait_idle(4000, TAGS - 1);
  endtask

  task automatic run_second();
    bit [31:0] data;

    power_up();
    host_idle_pct = 0;

    // 70 bytes at offset 15 and three 2-byte fragments
    for (int q = 0; q < QUEUES; q++)
      enqueue_packet(q, '{70, 2, 2, 2}, '{15, -1, -1, -1}, random_header(64), -1, 1);
    measure_case("s2_70_at_15_and_three_2_byte", 1);

    // 12-byte header, 34 bytes at 63 and 30 bytes at 15
    for (int q = 0; q < QUEUES; q++)
      enqueue_packet(q, '{12, 34, 30}, '{-1, 63, 15}, random_header(64), -1, 2);
    measure_case("s2_header_34_at_63_30_at_15", 2);

    // core reset right after an accepted last beat
    host_idle_pct    = 10;
    seg_ready_pct    = 80;
    host_latency_max = 40;
    enqueue_traffic(40, 3);
    tick(150);
    reset_on_last_beat = 1'b1;
    for (int t = 0; t < 5000 && reset_on_last_beat; t++)
      tick(1);
    if (reset_on_last_beat)
      fail("no last completion beat to reset after");
    wait_core_up();
    wait_idle();
    $display("case reset_after_last_beat done");

    // reads of tags issued before a core reset arrive after it
    host_hold = 1'b1;
    for (int q = 0; q < 12; q++)
      enqueue_random(3 * q % QUEUES, rng.range(1, 4), rng.range(13, 1500), 4);
    wait_requested();
    enqueue_traffic(20, 5);
    core_reset_request = CORE_RESET_MIN;
    tick(3);
    host_hold = 1'b0;
    host_release();
    wait_core_up();
    wait_idle();
    $display("case stale_reads_after_core_reset done");

    // both resets with reads in flight
    host_latency_min = 30;
    host_latency_max = 120;
    enqueue_traffic(30, 6);
    tick(200);
    core_reset_request = CORE_RESET_MIN;
    ring_reset_request = RING_RESET_MIN;
    wait_core_up();
    wait_ring_up();
    ring_expect(REG_ID, ID_VALUE, "ID");
    wait_idle();
    $display("case both_resets_with_reads_in_flight done");
    host_latency_min = 2;
    host_latency_max = 20;

    // FLUSH frees a slot whose read will never come
    make_lost_read(9);
    ring_expect(REG_STATUS, 1, "STATUS with a lost read");
    flush();
    wait_idle(2000);
    ring_tick(20);
    ring_expect(REG_STATUS, 0, "STATUS after FLUSH");
    enqueue_traffic(10, 7);
    $display("case flush_frees_lost_read done");
    final_checks();
  endtask

  // one packet per malformed case, each followed by a good one on its queue
  int malformed_queue = 0;

  function automatic void enqueue_bad(int lens[$], bit [95:0] header, int pkt_len);
    int addrs[$];
    enqueue_packet(malformed_queue, lens, addrs, header, pkt_len, 0);
    enqueue_random(malformed_queue, 1, rng.range(13, 300), 0);
    malformed_queue = (malformed_queue + 3) % QUEUES;
  endfunction

  task automatic run_malformed();
    int payload;

    power_up();
    seg_ready_pct = 80;
    payload       = 188;

    // rule 1
    enqueue_bad('{12}, random_header(0), -1);
    enqueue_bad('{5}, random_header(0), -1);
    enqueue_bad('{6, 6}, random_header(0), 100);
    enqueue_bad('{80}, random_header(68), 12);
    enqueue_bad('{80}, random_header(68), 7);

    // rule 2
    for (int bit_index = 2; bit_index < 8; bit_index++)
      enqueue_bad('{200}, make_header(1 << bit_index, 0, 0, 0, 0, 0), -1);

    // rule 3, and the largest accepted checksum position
    enqueue_bad('{200}, make_header(1, 0, 0, 0, 100, payload - 101), -1);
    enqueue_bad('{200}, make_header(1, 0, 0, 0, payload, 0), -1);
    enqueue_bad('{200}, make_header(1, 0, 0, 0, 0, 65535), -1);
    enqueue_bad('{200}, make_header(1, 0, 0, 0, 100, payload - 102), -1);
    enqueue_bad('{100, 100}, make_header(3, 0, 0, 0, payload - 2, 0), -1);

    // rule 4
    enqueue_bad('{200}, make_header(1, 2, 10, 100, 0, 0), -1);
    enqueue_bad('{200}, make_header(1, 6, 10, 100, 0, 0), -1);
    enqueue_bad('{200}, make_header(1, 8'h7f, 10, 100, 0, 0), -1);
    enqueue_bad('{200}, make_header(1, 8'h86, 10, 100, 0, 0), -1);
    enqueue_bad('{200}, make_header(1, 8'h81, 10, 100, 0, 0), -1);

    // rule 5
    enqueue_bad('{200}, make_header(1, 8'h80, 10, 100, 0, 0), -1);
    enqueue_bad('{200}, make_header(0, 8'h80, 10, 100, 0, 0), -1);

    // rule 6, and the largest accepted hdr_len
    enqueue_bad('{200}, make_header(1, 1, 10, 0, 0, 0), -1);
    enqueue_bad('{200}, make_header(2, 4, 10, 100, 0, 0), -1);
    enqueue_bad('{200}, make_header(1, 3, payload + 1, 100, 0, 0), -1);
    enqueue_bad('{200}, make_header(1, 5, payload, 100, 0, 0), -1);
    enqueue_bad('{200}, make_header(1, 8'h84, 0, 1, 0, 0), -1);

    // NEEDS_CSUM clear leaves the checksum fields unchecked
    enqueue_bad('{200}, make_header(0, 0, 9999, 9999, 60000, 60000), -1);
    enqueue_bad('{200}, make_header(2, 0, 0, 0, 300, 300), -1);

    // length mismatch in both directions
    enqueue_bad('{200}, random_header(168), 180);
    enqueue_bad('{100, 100}, random_header(188), 400);
    enqueue_bad('{64, 1}, random_header(53), 77);
    enqueue_bad('{100, 100}, make_header(1, 0, 0, 0, 150, 100), 300);

    // header spread over more fragments than slots
    enqueue_bad('{2, 2, 2, 2, 2, 2, 150}, random_header(150), -1);
    enqueue_bad('{2, 2, 2, 2, 2, 2, 150}, make_header(8, 0, 0, 0, 0, 0), -1);
    enqueue_bad('{2, 2, 2, 2, 2, 1, 1}, random_header(0), -1);

    wait_idle();
    $display("malformed dropped %0d len_errors %0d", model.dropped, model.len_errors);
    check_counters();

    // counters run on and clear with a core reset
    for (int i = 0; i < 10; i++)
      enqueue_bad('{100}, make_header(4, 0, 0, 0, 0, 0), 90 + i);
    wait_idle();
    check_counters();
    core_reset(CORE_RESET_MIN);
    wait_idle();
    check_counters();
    final_checks();
  endtask

  task automatic run_ring();
    bit [31:0] data;
    bit [31:0] result;
    int        unmapped[$];

    power_up();
    unmapped = '{5, 6, 31, 32, 63};

    // registers by index
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_CONTROL, 0, "CONTROL");
    ring_write(REG_CONTROL, 32'hffff_fffe);
    ring_expect(REG_CONTROL, 0, "CONTROL after a write of the other bits");
    ring_write(REG_ID, 32'h0);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_DROPPED, 32'h1234);
    ring_expect(REG_DROPPED, 0, "DROPPED after a write");
    foreach (unmapped[i]) begin
      int index;
      index = unmapped[i];
      ring_write(index, 32'hdead_beef);
      ring_expect(index, 0, $sformatf("index %0d", index));
    end
    ring_expect(REG_STATUS, 0, "STATUS");

    // frames for other nodes pass with one hop less
    ring_access(1, 1'b0, REG_ID, 32'h0bad_f00d, result);
    ring_access(1, 1'b1, REG_CONTROL, 32'h1, result);
    ring_access(15, 1'b0, REG_ID, 32'h1357_9bdf, result);
    ring_access(15, 1'b1, REG_CONTROL, 32'h1, result);
    ring_access(7, 1'b1, 63, 32'h0, result);
    ring_expect(REG_CONTROL, 0, "CONTROL after frames for other nodes");

    // back-to-back frames
    begin
      ring_frame frames[$];
      for (int i = 0; i < 12; i++) begin
        frames.push_back(make_frame(i % 3 == 0 ? 0 : i, i % 2, i % 3 == 0 ? REG_ID : i, rng.next()));
        ring_tx.push_back(frames[i]);
      end
      foreach (frames[i]) begin
        ring_wait(frames[i]);
        if (frames[i].hop == 0 && !frames[i].write && frames[i].result !== ID_VALUE)
          fail("ID read in a burst of frames");
      end
    end
    $display("case ring_registers done");

    // long back-pressure under random traffic
    host_latency_max = 50;
    seg_ready_pct    = 70;
    seg_stall_pct    = 1;
    seg_stall_min    = 200;
    seg_stall_max    = 600;
    enqueue_traffic(60, 1);
    for (int i = 0; i < 60; i++)
      enqueue_random(rng.range(0, QUEUES - 1), rng.range(5, 9), rng.range(200, 2500), 1);
    seg_stall_left = 800;
    for (int i = 0; i < 10; i++) begin
      ring_tick(20);
      ring_expect(REG_ID, ID_VALUE, "ID under traffic");
    end
    wait_idle(60000);
    seg_stall_pct = 0;
    $display("case long_back_pressure done");
    final_checks();
  endtask

  task automatic run_resets();
    power_up();
    host_latency_max = 60;
    seg_ready_pct    = 85;
    same_cycle_pct   = 30;

    // core reset alone in mid-traffic, stale beat held into the reset
    enqueue_traffic(40, 1);
    tick(250);
    core_reset(CORE_RESET_MIN);
    enqueue_traffic(20, 2);
    wait_idle();
    $display("case core_reset_alone done");

    // A core reset asserted at the edge that takes a request, with the host
    // answering the tag at once. The one beat of the fragment is taken in
    // the last cycle before the logic's reset, while the writer still waits
    // for the fragment's words, so only the port can clear its bit.
    begin
      int saved_min;
      int saved_max;
      saved_min        = host_latency_min;
      saved_max        = host_latency_max;
      host_latency_min = 0;
      host_latency_max = 0;
      for (int i = 0; i < 4; i++) begin
        int queue;
        int length;
        wait_idle();
        queue  = rng.range(0, QUEUES - 1);
        length = rng.range(13, 64);
        enqueue_packet(queue, '{length}, '{64 * rng.range(0, 7)}, random_header(length - HEADER_BYTES), -1, 8);
        reset_on_request = 1'b1;
        wait_requested();
        wait_core_up();
      end
      host_latency_min = saved_min;
      host_latency_max = saved_max;
      wait_idle();
    end
    $display("case last_beat_before_core_reset done");

    // The same with the writer held up: one-word fragments wait for RAMs 0
    // to 3 behind a burst of reads, and the core reset lands in a different
    // cycle of the burst in each trial, so last beats are taken while the
    // beats ahead of them wait for the writer.
    for (int trial = 0; trial < 8; trial++) begin
      int saved_ready;
      saved_ready = seg_ready_pct;
      reset_behind_reads_setup(19);
      core_reset_at = cycle + 3 + 2 * trial;
      wait_core_up();
      seg_ready_pct = saved_ready;
      wait_idle();
    end
    $display("case last_beat_behind_writer_in_core_reset done");

    // Stale one-word reads of queues 24 to 31 end while fresh lines of
    // queues 16 to 23 wait behind a burst of reads of queues 0 to 15, and
    // the ring engine spends each returned slot in the cycle of its return.
    // A stale beat still waiting for the writer must not reach the fragment
    // that reuses its slot.
    for (int trial = 0; trial < 6; trial++) begin
      int saved_ready;
      saved_ready    = seg_ready_pct;
      same_cycle_pct = 100;
      wait_idle();
      core_reset(CORE_RESET_MIN);
      wait_idle(2000);
      host_hold = 1'b1;
      for (int q = 24; q < QUEUES; q++)
        repeat (SLOTS) enqueue_packet(q, '{16}, '{0}, random_header(4), -1, 20);
      wait_requested();
      core_reset(CORE_RESET_MIN);
      host_hold     = 1'b0;
      seg_ready_pct = 0;
      for (int q = 0; q < 16; q++)
        enqueue_packet(q, '{76}, '{0}, random_header(64), -1, 20);
      wait_filled();
      host_hold = 1'b1;
      for (int q = 16; q < 24; q++)
        repeat (SLOTS) enqueue_packet(q, '{16}, '{0}, random_header(4), -1, 20);
      wait_requested();
      host_hold = 1'b0;
      for (int q = 24; q < QUEUES; q++)
        repeat (SLOTS) enqueue_packet(q, '{16}, '{0}, random_header(4), -1, 20);
      tick(trial);
      host_latency_min = 0;
      host_latency_max = 1;
      host_release();
      seg_ready_pct = 100;
      wait_idle();
      host_latency_min = 2;
      host_latency_max = 60;
      seg_ready_pct    = saved_ready;
      same_cycle_pct   = 30;
    end
    $display("case stale_slot_behind_writer done");

    // requests and completion beats offered in every cycle of a core reset
    offer_in_reset = 1'b1;
    enqueue_traffic(20, 2);
    tick(150);
    core_reset(CORE_RESET_MIN);
    wait_idle();
    core_reset(CORE_RESET_MIN);
    offer_in_reset = 1'b0;
    wait_idle();
    $display("case offers_in_core_reset done");

    // ring reset alone in mid-traffic, frame queued for its first cycle
    enqueue_bad('{100}, make_header(4, 0, 0, 0, 0, 0), -1);
    enqueue_bad('{100}, random_header(58), 70);
    enqueue_traffic(40, 3);
    tick(200);
    ring_reset_request = RING_RESET_MIN;
    ring_tick(2);
    begin
      ring_frame frame;
      frame = make_frame(0, 1'b0, REG_ID, 0);
      ring_tx.push_back(frame);
      ring_wait(frame);
      if (frame.lost || frame.result !== ID_VALUE)
        fail("ID read in the first cycle after a ring reset");
    end
    wait_idle();
    check_counters();
    $display("case ring_reset_alone done");

    // frames through a ring reset, dropped while the node is in reset
    ring_feed_in_reset = 1'b1;
    for (int length = RING_RESET_MIN; length <= RING_RESET_MIN + 2; length += 2) begin
      ring_frame frames[$];
      int        lost;
      for (int i = 0; i < 16; i++) begin
        frames.push_back(make_frame(i % 4 == 1 ? 5 : 0, 1'b0, i % 2 ? REG_STATUS : REG_ID, rng.next()));
        ring_tx.push_back(frames[i]);
      end
      ring_tick(3);
      ring_reset_request = length;
      foreach (frames[i])
        ring_wait(frames[i]);
      lost = 0;
      foreach (frames[i]) begin
        if (frames[i].lost)
          lost++;
        else if (frames[i].hop == 0 && frames[i].addr == REG_ID && frames[i].result !== ID_VALUE)
          fail($sformatf("ID read %0d around a ring reset returned 0x%08h", i, frames[i].result));
      end
      if (lost < length - 1 || lost > length + 1)
        fail($sformatf("%0d frames dropped by a ring reset of %0d cycles", lost, length));
    end
    ring_feed_in_reset = 1'b0;
    wait_ring_up();
    ring_expect(REG_CONTROL, 0, "CONTROL after frames through a ring reset");
    $display("case frames_through_ring_reset done");

    // ring frames during a long core reset see the mirrors taken before it
    begin
      int dropped;
      int len_errors;
      dropped            = model.dropped;
      len_errors         = model.len_errors;
      core_reset_request = 400;
      ring_tick(3);
      ring_expect(REG_ID, ID_VALUE, "ID during a core reset");
      ring_expect(REG_DROPPED, dropped, "DROPPED during a core reset");
      ring_expect(REG_LEN_ERRORS, len_errors, "LEN_ERRORS during a core reset");
      wait_core_up();
      check_counters();
    end
    $display("case ring_access_in_core_reset done");

    // both together at minimum length
    enqueue_traffic(40, 4);
    tick(300);
    core_reset_request = CORE_RESET_MIN;
    ring_reset_request = RING_RESET_MIN;
    wait_core_up();
    wait_ring_up();
    wait_idle();
    check_counters();
    $display("case both_resets done");

    // overlapping in both orders, and a long core reset
    enqueue_traffic(40, 5);
    tick(200);
    ring_reset_request = RING_RESET_MIN;
    ring_tick(2);
    core_reset_request = CORE_RESET_MIN;
    wait_core_up();
    wait_ring_up();
    enqueue_traffic(20, 6);
    tick(300);
    core_reset_request = 60;
    tick(20);
    ring_reset_request = RING_RESET_MIN;
    wait_core_up();
    wait_ring_up();
    wait_idle();
    check_counters();
    $display("case overlapping_resets done");

    // core resets in quick succession
    enqueue_traffic(30, 7);
    tick(150);
    for (int i = 0; i < 3; i++) begin
      core_reset(CORE_RESET_MIN);
      tick(rng.range(1, 30));
    end
    wait_idle();
    $display("case repeated_core_resets done");
    flush_window_cases();
    final_checks();
  endtask

  task automatic run_crossing();
    bit [31:0] first_read;
    bit [31:0] status;

    power_up();
    host_idle_pct = 0;

    // ring reset in each ring cycle of the FLUSH handshake
    for (int k = 0; k < 10; k++) begin
      make_lost_read(k);
      flush_start(k, -1, first_read);
      wait_ring_up();
      wait_flush_clear();
      ring_tick(20);
      ring_read(REG_STATUS, status);
      check_flush_outcome($sformatf("ring reset %0d ring cycles after FLUSH", k), status);
    end

    // core reset in each stretch of the FLUSH handshake
    for (int k = 0; k < 90; k += 6) begin
      int resets;
      make_lost_read(k % QUEUES);
      resets = core_resets;
      flush_start(-1, k + 2, first_read);
      while (core_resets == resets)
        tick(1);
      wait_core_up();
      wait_flush_clear();
      ring_tick(20);
      ring_read(REG_STATUS, status);
      check_flush_outcome($sformatf("core reset %0d cycles after FLUSH", k + 2), status);
    end

    // ring reset in each ring cycle of the mirror refresh
    enqueue_bad('{100}, make_header(4, 0, 0, 0, 0, 0), -1);
    enqueue_bad('{100}, make_header(4, 0, 0, 0, 0, 0), -1);
    enqueue_bad('{100}, random_header(58), 70);
    wait_idle();
    for (int k = 0; k < 10; k++) begin
      ring_reset(RING_RESET_MIN);
      ring_tick(k);
      ring_reset(RING_RESET_MIN);
      check_counters();
    end
    $display("case mirror_refresh_resets done");
    final_checks();
  endtask

  // A cut-off FLUSH either cleared the lost read or did not. STATUS must
  // agree with the returned tag, and a full FLUSH must then free the slot.
  task automatic check_flush_outcome(string name, bit [31:0] status);
    int unknown;
    unknown = 0;
    for (int t = 0; t < TAGS; t++)
      if (model.outstanding[t] == OUT_UNKNOWN)
        unknown++;
    if (status > 1)
      fail($sformatf("%s: STATUS reads 0x%08h", name, status));
    if (status == 0 && unknown != 0) begin
      tick(300);
      unknown = 0;
      for (int t = 0; t < TAGS; t++)
        if (model.outstanding[t] == OUT_UNKNOWN)
          unknown++;
      if (unknown != 0)
        fail($sformatf("%s: STATUS reads 0 but the lost read's tag was not returned", name));
    end
    if (status == 1 && unknown == 0)
      fail($sformatf("%s: STATUS reads 1 after the tag came back", name));
    $display("crossing %s flushed %0d", name, status == 0);
    if (status == 1)
      flush();
    model.flush_end();
    drop_lost_reads();
    wait_idle(4000);
  endtask

  // ----------------------------------------------------------------------
  // Lane timing
  // ----------------------------------------------------------------------

  // A leader packet on the last queue streams until it waits on its held
  // last fragment. Every other packet is written meanwhile, and the leader's
  // last fragment is released, so that the other packets follow it from the
  // buffer and each of their beats must come exactly ceil(k / lanes) cycles
  // after the beat before.
  task automatic lanes_round(string name, int batch, int packets, int fragments, bit multi_beat);
    int rate;
    host_hold = 1'b1;
    enqueue_packet(QUEUES - 1, '{500, 500, 500, 500}, '{-1}, random_header(1988), -1, batch);
    for (int q = 0; q < packets; q++) begin
      int lens[$];
      int count;
      int total;
      count = fragments > 0 ? fragments : rng.range(1, 4);
      lens.delete();
      if (fragments == 0) begin
        repeat (count) lens.push_back(rng.range(1, 200));
      end else if (multi_beat) begin
        // the last beat draws on the first fragment's tail and all the others
        lens.push_back(64 * rng.range(1, 3) + HEADER_BYTES + rng.range(1, 60 / count));
        repeat (count - 1) lens.push_back(rng.range(1, 60 / count));
      end else begin
        repeat (count) lens.push_back(rng.range(1, 76 / count));
      end
      total = 0;
      foreach (lens[i])
        total += lens[i];
      if (total <= HEADER_BYTES) begin
        lens[count - 1] += HEADER_BYTES + 1 - total;
        total            = HEADER_BYTES + 1;
      end
      enqueue_packet(q, lens, '{-1}, random_header(total - HEADER_BYTES), -1, batch);
    end
    wait_requested();
    host_hold = 1'b0;

    foreach (host_reads[i])
      if (host_reads[i].tag / SLOTS == QUEUES - 1 && !model.live[host_reads[i].tag].last) begin
        host_reads[i].hold        = 1'b0;
        host_reads[i].ready_cycle = cycle;
      end
    wait_unheld_reads();
    foreach (host_reads[i])
      if (host_reads[i].tag / SLOTS != QUEUES - 1) begin
        host_reads[i].hold        = 1'b0;
        host_reads[i].ready_cycle = cycle;
      end
    wait_unheld_reads();
    tick(40);

    lanes_strict = 1'b1;
    fork
      measure_batch(batch, name, rate);
      begin
        tick(1);
        host_release();
      end
    join
    lanes_strict = 1'b0;
    wait_idle();
  endtask

  // One packet alone, with the completion of one fragment held until the
  // others are written. Returns the cycles from that fragment's last
  // completion beat to the packet's first beat.
  task automatic lanes_latency(int lens[$], int addrs[$], int held, output int cycles);
    int          total;
    txg_fragment late;
    total = 0;
    foreach (lens[i])
      total += lens[i];
    wait_idle();
    host_hold = 1'b1;
    enqueue_packet(7, lens, addrs, random_header(total - HEADER_BYTES), -1, 0);
    late = req_lists[7][held];
    wait_requested();
    host_hold = 1'b0;
    foreach (host_reads[i])
      if (model.live[host_reads[i].tag] != late) begin
        host_reads[i].hold        = 1'b0;
        host_reads[i].ready_cycle = cycle;
      end
    wait_unheld_reads();
    tick(40);
    latency_cpl   = -1;
    latency_valid = -1;
    latency_armed = 1'b1;
    host_release();
    for (int t = 0; t < 300 && latency_valid < 0; t++)
      tick(1);
    latency_armed = 1'b0;
    cycles = latency_valid < 0 ? 1000 : latency_valid - latency_cpl;
  endtask

  // A beat drawing on more than four fragments waits for slots to be
  // refilled, so its completions cannot all be in the buffer. Its last
  // fragment's completion is the one that the first beat waits on.
  task automatic lanes_beyond_four(int lens[$], output int cycles);
    int total;
    total = 0;
    foreach (lens[i])
      total += lens[i];
    wait_idle();
    latency_cpl   = -1;
    latency_valid = -1;
    latency_armed = 1'b1;
    enqueue_packet(7, lens, '{-1}, random_header(total - HEADER_BYTES), -1, 0);
    for (int t = 0; t < 600 && latency_valid < 0; t++)
      tick(1);
    latency_armed = 1'b0;
    cycles = latency_valid < 0 ? 1000 : latency_valid - latency_cpl;
  endtask

  task automatic run_lanes();
    int worst;
    power_up();
    $display("lanes %0d", lanes);
    latency_cases();

    host_idle_pct    = 0;
    host_latency_min = 0;
    host_latency_max = 0;
    seg_ready_pct    = 100;

    // spacing of beats drawn from the buffer
    for (int fragments = 1; fragments <= 4; fragments++) begin
      lanes_round($sformatf("one_beat_k%0d", fragments), 10 + fragments, 30, fragments, 1'b0);
      lanes_round($sformatf("last_beat_k%0d", fragments), 20 + fragments, 30, fragments, 1'b1);
    end
    lanes_round("mixed", 30, 30, 0, 1'b0);
    lanes_round("mixed_again", 31, 30, 0, 1'b0);
    for (int k = 1; k <= 4; k++) begin
      $display("lanes judged %0d beats drawing on %0d fragments", lanes_judged[k], k);
      if (lanes_judged[k] < 20)
        fail($sformatf("only %0d beats drawing on %0d fragments were judged", lanes_judged[k], k));
    end

    // first beat after the last fragment's completion, each fragment held in turn
    worst = 0;
    for (int fragments = 1; fragments <= 4; fragments++)
      for (int held = 0; held < fragments; held++) begin
        int lens[$];
        int addrs[$];
        int cycles;
        lens.delete();
        addrs.delete();
        for (int i = 0; i < fragments; i++) begin
          lens.push_back(76 / fragments);
          addrs.push_back(i % 2 ? 63 : 60);
        end
        lanes_latency(lens, addrs, held, cycles);
        $display("lanes latency %0d fragments at offsets 60 and 63, fragment %0d last, first beat after %0d cycles",
                 fragments, held, cycles);
        worst = cycles > worst ? cycles : worst;
      end
    $display("FIGURE lanes_first_beat_cycles %0d", worst);

    // more than four fragments in one beat
    begin
      int patterns[$][$];
      patterns = '{'{3, 3, 3, 3, 3, 100}, '{2, 2, 2, 2, 2, 2, 150}, '{9, 9, 9, 9, 9, 9, 9, 9}};
      foreach (patterns[i]) begin
        int cycles;
        lanes_beyond_four(patterns[i], cycles);
        $display("lanes beat drawing on %0d fragments, first beat %0d cycles after the last completion",
                 beat_fragments(patterns[i], 0), cycles);
        assert (cycles <= 14)
        else fail($sformatf("beat drawing on %0d fragments left %0d cycles after its last completion",
                            beat_fragments(patterns[i], 0), cycles));
      end
    end
    final_checks();
  endtask

  task automatic run_random();
    power_up();
    host_latency_max = 80;
    host_idle_pct    = 20;
    seg_ready_pct    = 75;
    seg_stall_pct    = 1;
    seg_stall_min    = 20;
    seg_stall_max    = 300;
    req_idle_pct     = 10;
    same_cycle_pct   = 50;
    for (int part = 0; part < 4; part++) begin
      for (int i = 0; i < 60; i++) begin
        int pick;
        pick = rng.range(0, 99);
        if (pick < 5)
          enqueue_bad('{rng.range(20, 300)}, make_header(1 << rng.range(2, 7), 0, 0, 0, 0, 0), -1);
        else if (pick < 10)
          enqueue_bad('{rng.range(20, 300)}, random_header(100), rng.range(13, 400));
        else
          enqueue_random(rng.range(0, QUEUES - 1), rng.range(1, 6), rng.range(13, 2000), part);
      end
      tick(rng.range(200, 1500));
      case (rng.range(0, 3))
        0: core_reset(rng.range(CORE_RESET_MIN, 40));
        1: ring_reset(rng.range(RING_RESET_MIN, 8));
        2: begin
          ring_expect(REG_ID, ID_VALUE, "ID");
          wait_idle();
          check_counters();
        end
        default: begin
          core_reset_request = CORE_RESET_MIN;
          ring_reset_request = RING_RESET_MIN;
          wait_core_up();
          wait_ring_up();
        end
      endcase
    end
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // One-lane cases
  // ----------------------------------------------------------------------

  localparam int ONE_LANE      = 1;
  localparam int LATENCY_LIMIT = 14;

  int lane_cpl_last[QUEUES];
  int lane_cpl_tag[TAGS];
  int lane_beat_ready[QUEUES][$];
  int lane_cpl_count[QUEUES];
  int lane_out_first[QUEUES];
  int lane_out_last[QUEUES];
  int lane_out_count[QUEUES];
  int lane_out_beat       = 0;
  bit lane_log            = 1'b0;
  int lane_beat_cycle[$];
  int lane_beat_queue[$];
  int lane_beat_index[$];
  bit lane_last_error[QUEUES];
  int lane_last_beats[QUEUES];

  // Transfers seen at the falling edge are taken at the next rising edge,
  // which the core models count as cycle + 1.
  always @(negedge clk) begin : lane_monitor
    int queue;
    if (cpl_tvalid && cpl_tready === 1'b1 && cpl_tlast) begin
      queue                 = cpl_tuser[6:2];
      lane_cpl_last[queue]  = cycle + 1;
      lane_cpl_tag[cpl_tuser[6:0]] = cycle + 1;
      lane_cpl_count[queue] = lane_cpl_count[queue] + 1;
    end
    if (pkt_tvalid === 1'b1 && pkt_tready) begin
      queue = pkt_tuser[84:80];
      if (lane_out_beat == 0)
        lane_out_first[queue] = cycle + 1;
      if (lane_log) begin
        lane_beat_cycle.push_back(cycle + 1);
        lane_beat_queue.push_back(queue);
        lane_beat_index.push_back(lane_out_beat);
      end
      if (pkt_tlast === 1'b1) begin
        lane_out_last[queue]   = cycle + 1;
        lane_out_count[queue]  = lane_out_count[queue] + 1;
        lane_last_error[queue] = pkt_tuser[85];
        lane_last_beats[queue] = lane_out_beat + 1;
        lane_out_beat          = 0;
      end else begin
        lane_out_beat++;
      end
    end
  end

  // fragments of the packet just enqueued on a queue
  task automatic lane_take(int queue, int count, output txg_fragment fragments[$]);
    fragments.delete();
    for (int i = req_lists[queue].size() - count; i < req_lists[queue].size(); i++)
      fragments.push_back(req_lists[queue][i]);
  endtask

  function automatic void lane_release(txg_fragment fragment);
    foreach (host_reads[i])
      if (host_reads[i].tag == fragment.tag && host_reads[i].hold) begin
        host_reads[i].hold        = 1'b0;
        host_reads[i].ready_cycle = cycle;
      end
  endfunction

  function automatic bit lane_read_open(txg_fragment fragment);
    foreach (host_reads[i])
      if (host_reads[i].tag == fragment.tag)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic lane_wait_reads(txg_fragment fragments[$], string name, int timeout = 3000);
    int start;
    bit open;
    start = cycle;
    forever begin
      open = 1'b0;
      foreach (fragments[i])
        if (lane_read_open(fragments[i]))
          open = 1'b1;
      if (!open)
        break;
      tick(1);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: completions never delivered", name));
        finish_run();
      end
    end
  endtask

  function automatic int lane_sum(int lens[$]);
    int total;
    total = 0;
    foreach (lens[i])
      total += lens[i];
    return total;
  endfunction

  // ----------------------------------------------------------------------
  // First beat of several pieces, each fragment late in turn
  // ----------------------------------------------------------------------

  task automatic lane_latency(string name, int queue, int lens[$], int addrs[$], int late);
    txg_fragment fragments[$];
    txg_fragment early[$];
    int          cycles;

    wait_idle();
    host_hold = 1'b1;
    enqueue_packet(queue, lens, addrs, random_header(lane_sum(lens) - HEADER_BYTES), -1, 0);
    lane_take(queue, lens.size(), fragments);
    wait_requested();
    host_hold = 1'b0;
    foreach (fragments[i])
      if (i != late) begin
        lane_release(fragments[i]);
        early.push_back(fragments[i]);
      end
    lane_wait_reads(early, name);
    tick(40);
    if (model.owed_packets() != 1 || seg_busy)
      fail($sformatf("%s: packet left before its late fragment was complete", name));

    latency_cpl   = -1;
    latency_valid = -1;
    latency_armed = 1'b1;
    lane_release(fragments[late]);
    for (int t = 0; t < 300 && latency_valid < 0; t++)
      tick(1);
    latency_armed = 1'b0;
    if (latency_valid < 0) begin
      fail($sformatf("%s: no output beat after the late fragment", name));
    end else begin
      int limit;
      cycles = latency_valid - latency_cpl;
      limit  = 14;
      $display("LATENCY_MULTI case=%s late=%0d pieces=%0d cycles=%0d", name, late, lens.size(), cycles);
      if (cycles > limit)
        fail($sformatf("%s: first beat %0d cycles after the late fragment's last beat, limit %0d", name, cycles, limit));
    end
    wait_idle();
  endtask

  task automatic lane_fault_latency();
    int queue;
    queue = 1;
    for (int late = 0; late < 3; late++) begin
      lane_latency($sformatf("f1_76_byte_late_%s", late == 0 ? "a" : late == 1 ? "b" : "c"), queue,
                   '{12, 34, 30}, '{0, 63, 15}, late);
      queue = (queue + 5) % QUEUES;
    end
    for (int late = 0; late < 4; late++) begin
      lane_latency($sformatf("f1_header_5_4_3_payload_late_%0d", late), queue, '{5, 4, 3, 100}, '{40, 130, 250, 300},
                   late);
      queue = (queue + 5) % QUEUES;
    end
    for (int late = 0; late < 3; late++) begin
      lane_latency($sformatf("f1_header_504_8_4_150_late_%0d", late), queue, '{8, 4, 150}, '{504, 0, 60}, late);
      queue = (queue + 5) % QUEUES;
    end
    for (int late = 0; late < 2; late++) begin
      lane_latency($sformatf("f1_header_504_8_200_late_%0d", late), queue, '{8, 200}, '{504, 30}, late);
      queue = (queue + 5) % QUEUES;
    end
    lane_latency("f1_late_middle_12_2_2_60", queue, '{12, 2, 2, 60}, '{0, 20, 40, 100}, 1);
    $display("case f1_multi_piece_latency done");
  endtask

  // ----------------------------------------------------------------------
  // Late fragment opening the last pieces of a later beat
  // ----------------------------------------------------------------------

  // pieces of a beat from one fragment to the end of the beat
  function automatic int beat_fragments_from(int lens[$], int beat, int from);
    int low;
    int high;
    int start;
    int count;
    low   = beat == 0 ? 0 : 64 * beat + HEADER_BYTES;
    high  = 64 * beat + HEADER_BYTES + 63;
    start = 0;
    count = 0;
    foreach (lens[i]) begin
      if (i >= from && lens[i] > 0 && start <= high && start + lens[i] - 1 >= low)
        count++;
      start += lens[i];
    end
    return count;
  endfunction

  // Every read but the late fragment's is answered once it is issued,
  // refills included, so the beats ahead of the late fragment's beat leave
  // first. The late completion then arrives with nothing else in flight,
  // and the next beat on pkt_* must be the one that holds its first byte.
  task automatic lane_later_beat(string name, int queue, int lens[$], int addrs[$], int late);
    txg_fragment fragments[$];
    int          position;
    int          beat;
    int          pieces;
    int          from_late;
    int          sent;
    int          start;
    int          cycles;

    // beat of the late fragment's first byte
    position = 0;
    for (int i = 0; i < late; i++)
      position += lens[i];
    beat      = position < 64 + HEADER_BYTES ? 0 : (position - HEADER_BYTES) / 64;
    pieces    = beat_fragments(lens, beat);
    from_late = beat_fragments_from(lens, beat, late);
    if (late == 0 || beat == 0)
      fail($sformatf("bench fault: %s: fragment %0d opens beat %0d, expected a later fragment in a later beat", name,
                     late, beat));

    wait_idle();
    host_hold = 1'b1;
    enqueue_packet(queue, lens, addrs, make_header(0, 0, 0, 0, 0, 0), -1, 0);
    lane_take(queue, lens.size(), fragments);
    sent = lane_out_count[queue];

    // every other read answered
    start = cycle;
    forever begin
      bit open;
      open = host_busy;
      foreach (host_reads[i])
        if (model.live[host_reads[i].tag] != fragments[late]) begin
          if (host_reads[i].hold) begin
            host_reads[i].hold        = 1'b0;
            host_reads[i].ready_cycle = cycle;
          end
          open = 1'b1;
        end
      if (pending_requests() == 0 && !open)
        break;
      tick(1);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: requests or completions ahead of the late fragment never done", name));
        finish_run();
      end
    end
    host_hold = 1'b0;
    tick(40);
    if (model.owed_packets() != 1 || lane_out_count[queue] != sent)
      fail($sformatf("%s: packet left before its late fragment was complete", name));
    else if (lane_out_beat != beat)
      fail($sformatf("%s: %0d beats left ahead of the late fragment's completion, expected %0d", name, lane_out_beat,
                     beat));

    // late completion to the beat that holds its first byte
    lane_beat_cycle.delete();
    lane_beat_queue.delete();
    lane_beat_index.delete();
    lane_log      = 1'b1;
    latency_cpl   = -1;
    latency_valid = -1;
    latency_armed = 1'b1;
    lane_release(fragments[late]);
    for (int t = 0; t < 300 && latency_valid < 0; t++)
      tick(1);
    latency_armed = 1'b0;
    if (latency_valid < 0) begin
      fail($sformatf("%s: no output beat after the late fragment", name));
    end else begin
      cycles = latency_valid - latency_cpl;
      $display("LATENCY_LATER_BEAT case=%s late=%0d beat=%0d pieces=%0d pieces_from_late=%0d cycles=%0d", name, late,
               beat, pieces, from_late, cycles);
      if (lane_beat_cycle.size() == 0 || lane_beat_cycle[0] != latency_valid || lane_beat_queue[0] != queue ||
          lane_beat_index[0] != beat)
        fail($sformatf("%s: the beat valid in cycle %0d is not beat %0d of queue %0d", name, latency_valid, beat, queue));
      if (cycles > LATENCY_LIMIT)
        fail($sformatf("%s: beat %0d left %0d cycles after the late fragment's last completion beat, limit %0d", name,
                       beat, cycles, LATENCY_LIMIT));
    end
    wait_idle();
    lane_log = 1'b0;
    lane_beat_cycle.delete();
    lane_beat_queue.delete();
    lane_beat_index.delete();
  endtask

  task automatic lane_fault_later_beat();
    // The fifth fragment takes the first fragment's slot after beat 0.
    for (int late = 1; late < 5; late++)
      lane_later_beat($sformatf("later_beat_76_10_10_10_34_late_%0d", late), 10, '{76, 10, 10, 10, 34},
                      '{0, 100, 200, 300, 50}, late);

    // beat 1 with the head fragment's tail
    for (int late = 1; late < 4; late++)
      lane_later_beat($sformatf("later_beat_80_20_20_20_late_%0d", late), 10, '{80, 20, 20, 20}, '{0, 100, 200, 300},
                      late);

    // beat 2 of eight fragments, four of them refills
    for (int late = 4; late < 8; late++)
      lane_later_beat($sformatf("later_beat_eight_fragments_late_%0d", late), 10, '{132, 28, 1, 1, 1, 1, 1, 25},
                      '{242, 40, 457, 305, 383, 13, 0, 483}, late);
    $display("case later_beat_latency done");
  endtask

  // ----------------------------------------------------------------------
  // Beats of a packet with a 12-byte fragment at packet bytes 64 to 75
  // ----------------------------------------------------------------------

  // Last completion beat of the fragments that each beat of a packet
  // draws on, kept per queue for lane_beat_cycles.
  function automatic void lane_note_ready(txg_fragment fragments[$]);
    int queue;
    int total;
    int start;
    queue = fragments[0].queue;
    total = 0;
    foreach (fragments[i])
      total += fragments[i].len;
    lane_beat_ready[queue].delete();
    for (int b = 0; 64 * b + HEADER_BYTES < total; b++) begin
      int low;
      int high;
      int ready;
      low   = b == 0 ? 0 : 64 * b + HEADER_BYTES;
      high  = 64 * b + HEADER_BYTES + 63;
      ready = -1;
      start = 0;
      foreach (fragments[i]) begin
        if (start <= high && start + fragments[i].len - 1 >= low && lane_cpl_tag[fragments[i].tag] > ready)
          ready = lane_cpl_tag[fragments[i].tag];
        start += fragments[i].len;
      end
      lane_beat_ready[queue].push_back(ready);
    end
  endfunction

  // A logged beat is due ceil(k / LANES) cycles after the beat before it,
  // or 14 cycles after the last completion beat of its fragments where that
  // is later, because the lane rule holds only for completions already in
  // the buffer. Packets before skip are left out, because a drain after a
  // fill starts from full pipeline registers.
  task automatic lane_beat_cycles(string name, int skip, int ks[$]);
    int worst[$];
    int over[$];
    int count[$];
    int late[$];
    int slack[$];
    int packet;
    foreach (ks[b]) begin
      worst.push_back(0);
      over.push_back(0);
      count.push_back(0);
      late.push_back(0);
      slack.push_back(1000000);
    end
    packet = -1;
    foreach (lane_beat_cycle[i]) begin
      int b;
      int q;
      int cycles;
      int due;
      b = lane_beat_index[i];
      q = lane_beat_queue[i];
      if (b == 0)
        packet++;
      if (i == 0 || packet < skip || b >= ks.size())
        continue;
      cycles = lane_beat_cycle[i] - lane_beat_cycle[i - 1];
      due    = lane_beat_cycle[i - 1] + (ks[b] + ONE_LANE - 1) / ONE_LANE;
      if (b < lane_beat_ready[q].size() && lane_beat_ready[q][b] + LATENCY_LIMIT > due) begin
        due = lane_beat_ready[q][b] + LATENCY_LIMIT;
        late[b]++;
      end
      count[b]++;
      if (cycles > worst[b])
        worst[b] = cycles;
      if (lane_beat_cycle[i] > due)
        over[b]++;
      if (due - lane_beat_cycle[i] < slack[b])
        slack[b] = due - lane_beat_cycle[i];
    end

    // A packet alone has no beat ahead of its first one to count from.
    foreach (ks[b]) begin
      if (count[b] == 0 && b == 0 && skip == 0)
        $display("BEAT_CYCLES case=%s beat=0 k=%0d cycles=n/a (no beat ahead of it)", name, ks[b]);
      else
        $display("BEAT_CYCLES case=%s beat=%0d k=%0d cycles=%0d (largest of %0d beats, %0d due from completion, %0d late, slack %0d)",
                 name, b, ks[b], worst[b], count[b], late[b], over[b], slack[b]);
      if (count[b] == 0 && !(b == 0 && skip == 0))
        fail($sformatf("%s: no beat %0d measured", name, b));
    end
    if (over.size() > 1 && over[1] > 0)
      fail($sformatf("%s: beat 1 draws on %0d fragment and left %0d cycles past due", name, ks[1], -slack[1]));
    lane_beat_cycle.delete();
    lane_beat_queue.delete();
    lane_beat_index.delete();
    foreach (lane_beat_ready[q])
      lane_beat_ready[q].delete();
  endtask

  task automatic lane_fault_window();
    int offsets[3][3];
    offsets = '{'{0, 0, 0}, '{0, 70, 130}, '{37, 500, 9}};

    // one packet alone in the block
    for (int v = 0; v < 3; v++) begin
      txg_fragment fragments[$];
      int          addrs[$];
      wait_idle();
      addrs = '{offsets[v][0], offsets[v][1], offsets[v][2]};
      host_hold = 1'b1;
      enqueue_packet(4, '{64, 12, 64}, addrs, random_header(128), -1, 0);
      lane_take(4, 3, fragments);
      wait_requested();
      host_hold = 1'b0;
      seg_ready_pct = 100;
      lane_log = 1'b1;
      host_release();
      wait_idle();
      lane_log = 1'b0;
      lane_note_ready(fragments);
      lane_beat_cycles($sformatf("f5_alone_offsets_%0d_%0d_%0d", addrs[0], addrs[1], addrs[2]), 0, '{2, 1});
    end

    // every queue buffered, then drained
    for (int v = 0; v < 3; v++) begin
      txg_fragment fragments[QUEUES][$];
      for (int q = 0; q < QUEUES; q++) begin
        enqueue_packet(q, '{64, 12, 64}, '{offsets[v][0], offsets[v][1], offsets[v][2]}, random_header(128), -1, 20 + v);
        lane_take(q, 3, fragments[q]);
      end
      seg_ready_pct = 0;
      wait_filled();
      lane_log      = 1'b1;
      seg_ready_pct = 100;
      wait_idle();
      lane_log = 1'b0;
      foreach (fragments[q])
        lane_note_ready(fragments[q]);
      lane_beat_cycles($sformatf("f5_32_queues_offsets_%0d_%0d_%0d", offsets[v][0], offsets[v][1], offsets[v][2]), 8, '{2, 1});
    end

    // packets of one queue back to back, so the 12-byte fragment's slot is
    // refilled while its packet still has a beat to read
    for (int i = 0; i < 12; i++)
      enqueue_packet(6, '{64, 12, 64}, '{-1}, random_header(128), -1, 23);
    wait_idle();
    $display("case f5_fragment_in_bytes_64_to_75 done");
  endtask

  // ----------------------------------------------------------------------
  // Last beat split over several pieces
  // ----------------------------------------------------------------------

  task automatic lane_alone(string name, int queue, int lens[$]);
    txg_fragment fragments[$];
    int          sent;
    int          cycles;

    wait_idle();
    host_hold = 1'b1;
    enqueue_packet(queue, lens, '{-1}, random_header(lane_sum(lens) - HEADER_BYTES), -1, 0);
    lane_take(queue, lens.size(), fragments);
    wait_requested();
    host_hold = 1'b0;
    sent      = lane_out_count[queue];
    host_release();
    lane_wait_reads(fragments, name);
    for (int t = 0; t < 200 && lane_out_count[queue] == sent; t++)
      tick(1);
    if (lane_out_count[queue] == sent) begin
      fail($sformatf("%s: packet still waits 200 cycles after its completions with nothing behind it", name));
      enqueue_random((queue + 1) % QUEUES, 1, 100, 0);
    end else begin
      cycles = lane_out_last[queue] - lane_cpl_last[queue];
      $display("LEAVE case=%s cycles=%0d (last completion to last beat, nothing behind)", name, cycles);
    end
    wait_idle();
  endtask

  task automatic lane_pair(string name, int first_queue, int first_lens[$], int second_queue, int second_lens[$],
                           int delay);
    txg_fragment first[$];
    txg_fragment second[$];

    wait_idle();
    host_hold = 1'b1;
    enqueue_packet(first_queue, first_lens, '{-1}, random_header(lane_sum(first_lens) - HEADER_BYTES), -1, 0);
    lane_take(first_queue, first_lens.size(), first);
    enqueue_packet(second_queue, second_lens, '{-1}, random_header(lane_sum(second_lens) - HEADER_BYTES), -1, 0);
    lane_take(second_queue, second_lens.size(), second);
    wait_requested();
    host_hold = 1'b0;
    foreach (first[i])
      lane_release(first[i]);
    lane_wait_reads(first, name);
    tick(delay);
    foreach (second[i])
      lane_release(second[i]);
    wait_idle();
  endtask

  task automatic lane_fault_close();
    int shapes[3][$];
    int followers[3][$];
    shapes    = '{'{12, 40}, '{60, 30, 30}, '{100, 10, 10, 10}};
    followers = '{'{12, 40}, '{200}, '{20, 20, 20, 16}};

    seg_ready_pct = 100;
    foreach (shapes[s])
      lane_alone($sformatf("f4_idle_after_%0d_piece_last_beat", shapes[s].size()), 3, shapes[s]);

    foreach (shapes[s])
      for (int delay = 0; delay <= 14; delay++)
        lane_pair($sformatf("f4_queue_3_then_4_delay_%0d", delay), 3, shapes[s], 4, followers[(s + delay) % 3], delay);

    // the same queue, with both packets inside its four slots
    for (int delay = 0; delay <= 14; delay++)
      lane_pair($sformatf("f4_queue_3_twice_delay_%0d", delay), 3, '{12, 40}, 3, delay % 2 ? '{200} : '{30, 30}, delay);

    // the other queue's packet done first, the split beat's packet after it
    for (int delay = 0; delay <= 10; delay++)
      lane_pair($sformatf("f4_queue_4_then_3_delay_%0d", delay), 4, '{20, 20, 20, 16}, 3, '{100, 10, 10, 10}, delay);
    $display("case f4_split_last_beat done");
  endtask

  // ----------------------------------------------------------------------
  // Output stalls while other queues write the RAMs
  // ----------------------------------------------------------------------

  task automatic lane_enqueue_pattern(int queue, int pattern);
    case (pattern)
      0:       enqueue_packet(queue, '{12, 64}, '{-1}, random_header(64), -1, 0);
      1:       enqueue_packet(queue, '{200}, '{37}, random_header(188), -1, 0);
      2:       enqueue_packet(queue, '{30, 30, 16}, '{-1}, random_header(64), -1, 0);
      3:       enqueue_packet(queue, '{20, 20, 20, 16}, '{-1}, random_header(64), -1, 0);
      default: enqueue_packet(queue, '{100, 10, 10, 10}, '{-1}, random_header(118), -1, 0);
    endcase
  endtask

  function automatic int lane_pattern_size(int pattern);
    case (pattern)
      0:       return 2;
      1:       return 1;
      2:       return 3;
      default: return 4;
    endcase
  endfunction

  // The block is filled with pkt_tready low, so that the pipeline is full
  // back to the RAMs, and a second stall then starts a set number of cycles
  // after pkt_tready rises. Completions of three other queues, whose heads
  // are held back, write the RAMs through both stalls without reading them.
  task automatic lane_stall_point(int pattern, int start, int length);
    txg_fragment leader[$];
    txg_fragment pieces[$];
    txg_fragment writers[$];
    txg_fragment part[$];
    string       name;

    name = $sformatf("f3_pattern_%0d_stall_at_%0d", pattern, start);
    wait_idle();
    host_hold = 1'b1;
    enqueue_packet(1, '{300}, '{-1}, random_header(288), -1, 0);
    lane_take(1, 1, leader);
    lane_enqueue_pattern(0, pattern);
    lane_take(0, lane_pattern_size(pattern), pieces);
    for (int q = 8; q < 11; q++) begin
      enqueue_packet(q, '{40, 300, 300, 300}, '{-1}, random_header(928), -1, 0);
      lane_take(q, 4, part);
      for (int i = 1; i < 4; i++)
        writers.push_back(part[i]);
    end
    wait_requested();
    host_hold     = 1'b0;
    seg_ready_pct = 0;
    foreach (leader[i])
      lane_release(leader[i]);
    foreach (pieces[i])
      lane_release(pieces[i]);
    lane_wait_reads(leader, name);
    lane_wait_reads(pieces, name);
    tick(30);

    seg_ready_pct = 100;
    foreach (writers[i])
      lane_release(writers[i]);
    tick(start);
    seg_stall_left = length;
    tick(length + 60);
    host_release();
    wait_idle();
  endtask

  task automatic lane_fault_stall();
    host_idle_pct = 0;
    for (int pattern = 0; pattern < 5; pattern++)
      for (int start = 0; start < 16; start++)
        lane_stall_point(pattern, start, 2 + (start * 3 + pattern) % 11);
    $display("case f3_stall_sweep done");

    // random stalls over a stream of the same beat shapes and other traffic
    seg_ready_pct = 60;
    seg_stall_pct = 4;
    seg_stall_min = 1;
    seg_stall_max = 8;
    for (int i = 0; i < 40; i++)
      lane_enqueue_pattern(i % 2 ? 0 : 2, i % 5);
    enqueue_traffic(40, 0);
    wait_idle();
    seg_ready_pct = 100;
    seg_stall_pct = 0;
    $display("case f3_random_stalls done");
  endtask

  // ----------------------------------------------------------------------
  // Eight fragments on queue 0 with a slow host
  // ----------------------------------------------------------------------

  task automatic lane_fault_long_packet();
    txg_fragment head[$];
    txg_fragment others[$];
    txg_fragment part[$];
    int          worst;
    int          worst_queue;
    int          total;
    int          start;
    int          waits[QUEUES];

    wait_idle();
    host_hold   = 1'b1;
    req_ordered = 1'b1;
    enqueue_packet(0, '{12, 2, 2, 2, 2, 2, 2, 52}, '{0, 20, 40, 60, 80, 100, 120, 140}, random_header(64), -1, 0);
    for (int q = 1; q < QUEUES; q++) begin
      enqueue_packet(q, '{76 + q}, '{-1}, random_header(64 + q), -1, 0);
      lane_take(q, 1, part);
      others.push_back(part[0]);
    end
    req_order.delete();
    for (int i = 0; i < 4; i++) begin
      head.push_back(req_lists[0][i]);
      req_order.push_back(req_lists[0][i]);
    end
    for (int q = 1; q < QUEUES; q++)
      req_order.push_back(req_lists[q][0]);
    for (int i = 4; i < 8; i++)
      req_order.push_back(req_lists[0][i]);

    start = cycle;
    while (req_order.size() > 4 || req_busy || tag_due_queue >= 0) begin
      tick(1);
      if (cycle - start > 3000) begin
        fail("f7: first requests never issued");
        finish_run();
      end
    end
    host_hold        = 1'b0;
    host_latency_min = 100;
    host_latency_max = 100;
    foreach (head[i])
      lane_release(head[i]);
    lane_wait_reads(head, "f7");
    tick(10);
    foreach (others[i])
      lane_release(others[i]);
    wait_ordered(3000);
    wait_idle();
    req_ordered      = 1'b0;
    host_latency_min = 2;
    host_latency_max = 20;

    worst = 0;
    worst_queue = 0;
    total = 0;
    for (int q = 1; q < QUEUES; q++) begin
      waits[q] = lane_out_first[q] - lane_cpl_last[q];
      total += waits[q];
      if (waits[q] > worst) begin
        worst       = waits[q];
        worst_queue = q;
      end
    end
    $display("WAIT case=f7_eight_fragments_host_100 queue0_cycles=%0d others_largest=%0d (queue %0d) others_mean=%0d",
             lane_out_first[0] - lane_cpl_last[0], worst, worst_queue, total / (QUEUES - 1));
    $display("case f7_eight_fragments done");
  endtask

  // ----------------------------------------------------------------------
  // Packets past 65,535 bytes
  // ----------------------------------------------------------------------

  task automatic lane_huge(string name, int queue, int count, int pkt_len);
    int lens[$];
    int addrs[$];
    int sent;
    int errors_before;
    repeat (count) begin
      lens.push_back(512);
      addrs.push_back(0);
    end
    wait_idle();
    sent           = lane_out_count[queue];
    errors_before  = model.len_errors;
    seg_beat_limit = 8 * count + 16;
    enqueue_packet(queue, lens, addrs, random_header(pkt_len - HEADER_BYTES), pkt_len, 0);
    wait_idle(200000);
    seg_beat_limit = 80;
    if (lane_out_count[queue] == sent)
      $display("LENGTH case=%s no packet left", name);
    else
      $display("LENGTH case=%s bytes=%0d req_pkt_len=%0d beats=%0d error=%0d expected_error=1", name, 512 * count,
               pkt_len, lane_last_beats[queue], lane_last_error[queue]);
    check_counters();
    $display("LENGTH case=%s LEN_ERRORS model %0d (was %0d)", name, model.len_errors, errors_before);
  endtask

  task automatic lane_fault_length();
    lane_huge("f8_128_by_512", 2, 128, 512);
    lane_huge("f8_129_by_512", 2, 129, 512);
    // Positions past the first carry keep bit 16, and a second wrap of 16
    // bits (257 fragments) must not match either.
    lane_huge("f8_130_by_512", 3, 130, 1024);
    lane_huge("f8_257_by_512", 4, 257, 512);
    $display("case f8_length_past_16_bits done");
  endtask

  task automatic run_onelane();
    power_up();
    host_idle_pct = 0;
    seg_ready_pct = 100;
    lane_fault_latency();
    lane_fault_window();
    lane_fault_close();
    lane_fault_stall();
    lane_fault_long_packet();
    lane_fault_length();
    lane_fault_later_beat();
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Packets of one queue back to back
  // ----------------------------------------------------------------------

  localparam int ORDER_QUEUE      = 5;
  localparam int ORDER_FIRST_WAIT = 80;

  class order_packet;
    txg_fragment parts[$];
  endclass

  order_packet order_packets[QUEUES][$];

  // packet with a header that no rule drops
  task automatic order_enqueue_fragments(int queue, int lens[$], int addrs[$]);
    order_packet packet;
    packet = new();
    enqueue_packet(queue, lens, addrs, make_header(0, 0, 0, 0, 0, 0), -1, 0);
    lane_take(queue, lens.size(), packet.parts);
    order_packets[queue].push_back(packet);
  endtask

  task automatic order_enqueue(int queue, int length, int addr);
    order_enqueue_fragments(queue, '{length}, '{addr});
  endtask

  // last completion beat of the fragments that a beat draws on
  function automatic int order_ready(order_packet packet, int beat);
    int low;
    int high;
    int start;
    int ready;
    low   = beat == 0 ? 0 : 64 * beat + HEADER_BYTES;
    high  = 64 * beat + HEADER_BYTES + 63;
    start = 0;
    ready = -1;
    foreach (packet.parts[i]) begin
      if (start <= high && start + packet.parts[i].len - 1 >= low && lane_cpl_tag[packet.parts[i].tag] > ready)
        ready = lane_cpl_tag[packet.parts[i].tag];
      start += packet.parts[i].len;
    end
    return ready;
  endfunction

  // A logged beat counts when every completion that it draws on was
  // accepted before the beat ahead of it left. It is then due ceil(k /
  // lanes) cycles after that beat. After a stall the rule is counted from
  // the first beat instead, and each beat may be up to RESTART_LOSS cycles
  // behind it.
  function automatic void order_judge(string name, bit restart);
    order_packet current[QUEUES];
    string       cycles;
    string       miss;
    int          misses;
    int          previous;
    int          rule;
    int          late_most;

    cycles    = "";
    miss      = "";
    misses    = 0;
    previous  = -1;
    rule      = -1;
    late_most = 0;
    foreach (lane_beat_cycle[i]) begin
      int lens[$];
      int queue;
      int beat;
      int fragments;
      int ready;
      queue = lane_beat_queue[i];
      beat  = lane_beat_index[i];
      if (beat == 0)
        current[queue] = order_packets[queue].size() > 0 ? order_packets[queue].pop_front() : null;
      if (current[queue] == null) begin
        fail($sformatf("bench fault: %s: beat of an unlisted packet on queue %0d", name, queue));
        break;
      end
      lens.delete();
      foreach (current[queue].parts[f])
        lens.push_back(current[queue].parts[f].len);
      fragments = beat_fragments(lens, beat);
      ready     = order_ready(current[queue], beat);
      cycles    = {cycles, $sformatf(" %0d", lane_beat_cycle[i])};
      if (previous < 0 || ready >= previous) begin
        rule = lane_beat_cycle[i];
      end else begin
        rule = (restart ? rule : previous) + lane_cycles(fragments);
        if (lane_beat_cycle[i] - rule > late_most)
          late_most = lane_beat_cycle[i] - rule;
        if (lane_beat_cycle[i] > rule + (restart ? RESTART_LOSS : 0)) begin
          misses++;
          if (miss == "")
            miss = $sformatf("beat %0d of queue %0d (k = %0d) left in cycle %0d, due in cycle %0d", beat, queue,
                             fragments, lane_beat_cycle[i], rule);
        end
      end
      previous = lane_beat_cycle[i];
    end

    $display("ORDER case=%s lanes=%0d beats=%0d first_to_last=%0d most_behind=%0d cycles:%s", name, lanes,
             lane_beat_cycle.size(), lane_beat_cycle.size() > 0 ? lane_beat_cycle[$] - lane_beat_cycle[0] : 0, late_most,
             cycles);
    if (lane_beat_cycle.size() == 0)
      fail($sformatf("%s: no beat left", name));
    if (misses > 0)
      fail($sformatf("%s: %0d of %0d beats behind the lane rule at %0d lanes, at most %0d cycles (%0d allowed), first %s; beats left in cycles%s",
                     name, misses, lane_beat_cycle.size(), lanes, late_most, restart ? RESTART_LOSS : 0, miss, cycles));
    for (int q = 0; q < QUEUES; q++)
      if (order_packets[q].size() != 0) begin
        fail($sformatf("%s: %0d packets of queue %0d never left", name, order_packets[q].size(), q));
        order_packets[q].delete();
      end
    lane_beat_cycle.delete();
    lane_beat_queue.delete();
    lane_beat_index.delete();
  endfunction

  // The first packet's completion is accepted last, well after the others,
  // so every packet behind it waits on the lane rule alone.
  task automatic order_behind_first(string name, int length, int addrs[$]);
    txg_fragment first[$];
    txg_fragment rest[$];
    string       tags;
    int          done;

    wait_idle();
    host_hold = 1'b1;
    foreach (addrs[i])
      order_enqueue(ORDER_QUEUE, length, addrs[i]);
    first = order_packets[ORDER_QUEUE][0].parts;
    for (int i = 1; i < addrs.size(); i++)
      rest.push_back(order_packets[ORDER_QUEUE][i].parts[0]);
    wait_requested();
    host_hold = 1'b0;
    tags      = $sformatf(" 0x%02h", first[0].tag);
    foreach (rest[i])
      tags = {tags, $sformatf(" 0x%02h", rest[i].tag)};

    lane_log = 1'b1;
    foreach (rest[i])
      lane_release(rest[i]);
    lane_wait_reads(rest, name);
    tick(ORDER_FIRST_WAIT);
    lane_release(first[0]);
    lane_wait_reads(first, name);
    wait_idle(3000);
    lane_log = 1'b0;

    done = lane_cpl_tag[first[0].tag];
    $display("ORDER case=%s tags%s, completions of the others by cycle %0d, of the first in cycle %0d, first beat %0d cycles later",
             name, tags, lane_cpl_tag[rest[rest.size() - 1].tag], done,
             lane_beat_cycle.size() > 0 ? lane_beat_cycle[0] - done : -1);
    if (lane_beat_cycle.size() > 0 && lane_beat_cycle[0] - done > LATENCY_LIMIT)
      fail($sformatf("%s: first packet left in cycle %0d, %0d cycles after its completion in cycle %0d, limit %0d", name,
                     lane_beat_cycle[0], lane_beat_cycle[0] - done, done, LATENCY_LIMIT));
    order_judge(name, 1'b0);
  endtask

  // Four one-beat packets on each of three queues fill the output with
  // pkt_tready low, and every completion is in before it rises.
  task automatic order_after_stall(string name, int queues[$]);
    wait_idle();
    seg_ready_pct = 0;
    foreach (queues[i])
      for (int p = 0; p < SLOTS; p++)
        order_enqueue(queues[i], 60, 64 * p);
    wait_filled();
    lane_log      = 1'b1;
    seg_ready_pct = 100;
    wait_idle(3000);
    lane_log = 1'b0;
    order_judge(name, 1'b1);
  endtask

  // ----------------------------------------------------------------------
  // Packets behind a late head of several fragments
  // ----------------------------------------------------------------------

  localparam int LATE_QUEUE = 16;
  localparam int LATE_GAP   = 61;

  // One-beat packets, counts giving the fragments of each in turn and lens
  // and addrs every fragment in request order. The host answers two cycles
  // after each tag, but the head packet's first fragment comes LATE_GAP
  // cycles after the last of the others.
  task automatic order_late_head(string name, int counts[$], int lens[$], int addrs[$]);
    txg_fragment first[$];
    txg_fragment rest[$];
    string       due;
    int          index;
    int          others;
    int          done;
    int          beat_due;

    wait_idle();
    host_latency_min = 2;
    host_latency_max = 2;
    host_hold_next   = 1;
    lane_log         = 1'b1;

    // packets in request order
    index = 0;
    foreach (counts[p]) begin
      int packet_lens[$];
      int packet_addrs[$];
      for (int f = 0; f < counts[p]; f++) begin
        packet_lens.push_back(lens[index]);
        packet_addrs.push_back(addrs[index]);
        index++;
      end
      order_enqueue_fragments(LATE_QUEUE, packet_lens, packet_addrs);
    end
    foreach (order_packets[LATE_QUEUE][p])
      foreach (order_packets[LATE_QUEUE][p].parts[f])
        if (p == 0 && f == 0)
          first.push_back(order_packets[LATE_QUEUE][p].parts[f]);
        else
          rest.push_back(order_packets[LATE_QUEUE][p].parts[f]);

    // every other completion
    wait_requested();
    lane_wait_reads(rest, name);
    others = -1;
    foreach (rest[i])
      if (lane_cpl_tag[rest[i].tag] > others)
        others = lane_cpl_tag[rest[i].tag];

    // Release the held read two cycles early, because its beat is
    // accepted two cycles after the release.
    while (cycle < others + LATE_GAP - 2)
      tick(1);
    lane_release(first[0]);
    lane_wait_reads(first, name);
    wait_idle(3000);
    lane_log         = 1'b0;
    host_latency_min = 0;
    host_latency_max = 0;

    // lane rule counted from the first beat
    due      = "";
    beat_due = lane_beat_cycle.size() > 0 ? lane_beat_cycle[0] : 0;
    index    = 0;
    foreach (counts[p]) begin
      int packet_lens[$];
      for (int f = 0; f < counts[p]; f++)
        packet_lens.push_back(lens[index + f]);
      index += counts[p];
      if (p > 0)
        beat_due += lane_cycles(beat_fragments(packet_lens, 0));
      due = {due, $sformatf(" %0d", beat_due)};
    end

    done = lane_cpl_tag[first[0].tag];
    $display("ORDER case=%s tags shown from cycle %0d, completions of the others by cycle %0d, of the first in cycle %0d, first beat %0d cycles later, beats due in cycles%s",
             name, tag_shown[first[0].tag], others, done, lane_beat_cycle.size() > 0 ? lane_beat_cycle[0] - done : -1, due);
    if (lane_beat_cycle.size() > 0 && lane_beat_cycle[0] - done > LATENCY_LIMIT)
      fail($sformatf("%s: first packet left in cycle %0d, %0d cycles after its completion in cycle %0d, limit %0d", name,
                     lane_beat_cycle[0], lane_beat_cycle[0] - done, done, LATENCY_LIMIT));
    order_judge(name, 1'b0);
  endtask

  // ----------------------------------------------------------------------
  // Slots refilled while the scheduler reads ahead
  // ----------------------------------------------------------------------

  localparam int REUSE_QUEUE   = 0;
  localparam int REUSE_ROUNDS  = 30;
  localparam int REUSE_PACKETS = 40;
  localparam int REUSE_TIMEOUT = 5000;

  bit         reuse_log = 1'b0;
  bit [63:0]  reuse_keep[$];
  bit         reuse_last[$];
  int         reuse_cycle[$];

  // beats of REUSE_QUEUE
  always @(negedge clk) begin : reuse_monitor
    if (reuse_log && pkt_tvalid === 1'b1 && pkt_tready && pkt_tuser[84:80] == REUSE_QUEUE) begin
      reuse_keep.push_back(pkt_tkeep);
      reuse_last.push_back(pkt_tlast);
      reuse_cycle.push_back(cycle + 1);
    end
  end

  // shape of each one-fragment packet
  function automatic void reuse_judge(string name, int lens[$]);
    int beat;
    beat = 0;
    foreach (lens[p]) begin
      int payload;
      int beats;
      payload = lens[p] - HEADER_BYTES;
      beats   = (payload + 63) / 64;
      for (int b = 0; b < beats; b++) begin
        bit [63:0] keep;
        bit        last;
        last = b == beats - 1;
        keep = last ? (64'h1 << (payload - 64 * b)) - 64'h1 : '1;
        if (last && payload - 64 * b == 64)
          keep = '1;
        if (beat >= reuse_keep.size()) begin
          fail($sformatf("%s: %0d of %0d packets of queue %0d left", name, p, lens.size(), REUSE_QUEUE));
          return;
        end
        if (reuse_keep[beat] !== keep || reuse_last[beat] !== last) begin
          fail($sformatf("%s: packet %0d (req_len %0d, %0d payload bytes) beat %0d left in cycle %0d with pkt_tkeep %h and pkt_tlast %b, expected %h and %b",
                         name, p, lens[p], payload, b, reuse_cycle[beat], reuse_keep[beat], reuse_last[beat], keep, last));
          return;
        end
        beat++;
      end
    end
    if (beat != reuse_keep.size())
      fail($sformatf("%s: %0d beats of queue %0d beyond its %0d packets", name, reuse_keep.size() - beat, REUSE_QUEUE,
                     lens.size()));
  endfunction

  // Four packets take the four slots in four cycles in a row, and the host
  // answers each read in order from the cycle after its tag. Each later
  // packet takes a slot in the cycle in which it is returned. The first
  // slot's fragment is consumed while the scheduler reads the queue's
  // contexts ahead, and its new packet must not take the old context.
  task automatic reuse_after_read_ahead(string name);
    int lens[$];
    int addrs[$];

    // four packets, then four refills
    lens  = '{122, 134, 99, 89, 64, 123, 122, 100};
    addrs = '{390, 93, 413, 127, 130, 389, 0, 410};

    // word pointers and pick from reset
    wait_idle();
    core_reset(CORE_RESET_MIN);
    wait_idle(2000);

    host_in_order  = 1'b1;
    same_cycle_pct = 100;
    reuse_keep.delete();
    reuse_last.delete();
    reuse_cycle.delete();
    reuse_log = 1'b1;
    foreach (lens[i])
      enqueue_packet(REUSE_QUEUE, '{lens[i]}, '{addrs[i]}, make_header(0, 0, 0, 0, 0, 0), -1, 0);
    wait_idle(3000);
    reuse_log      = 1'b0;
    host_in_order  = 1'b0;
    same_cycle_pct = 0;

    $display("REUSE case=%s beats=%0d first_beat_cycle=%0d", name, reuse_keep.size(),
             reuse_cycle.size() > 0 ? reuse_cycle[0] : -1);
    reuse_judge(name, lens);
  endtask

  // Short packets on one to three queues, with a host that answers within
  // a few cycles. One round in four holds the host to one latency, and one
  // mixes packets of up to three fragments on one queue. The case stops
  // after its first round with a wrong packet.
  task automatic reuse_random(string name);
    int    errors_start;
    int    round;
    int    packets;
    int    start;
    string shape;

    errors_start = errors;
    packets      = 0;
    shape        = "";
    for (round = 0; round < REUSE_ROUNDS && errors == errors_start; round++) begin
      int queues[$];
      int count;
      int kind;

      // round shape
      wait_idle();
      kind             = round % 4;
      count            = (kind == 3 || rng.chance(70)) ? 1 : rng.range(2, 3);
      host_latency_min = kind == 1 ? rng.range(0, 3) : 0;
      host_latency_max = kind == 1 ? host_latency_min : rng.range(0, 3);
      same_cycle_pct   = 100;
      while (queues.size() < count) begin
        int queue;
        queue = rng.range(0, QUEUES - 1);
        if (!(queue inside {queues}))
          queues.push_back(queue);
      end
      shape = $sformatf("%0d queue%s, host latency %0d to %0d%s", count, count > 1 ? "s" : "", host_latency_min,
                        host_latency_max, kind == 3 ? ", mixed packets" : "");

      // packets
      start = cycle;
      foreach (queues[i])
        repeat (REUSE_PACKETS) begin
          int length;
          length = rng.range(60, 200);
          if (kind == 3)
            enqueue_random(queues[i], rng.range(1, 3), 2 * length, 0);
          else
            enqueue_packet(queues[i], '{length}, '{-1}, random_header(length - HEADER_BYTES), -1, 0);
          packets++;
        end

      // A wrong packet can leave its queue waiting for good, so a core
      // reset ends the round after it.
      while (errors == errors_start && cycle - start < REUSE_TIMEOUT &&
             !(pending_requests() == 0 && host_active_reads() == 0 && model.owed_packets() == 0 && !seg_busy &&
               model.total_free() == TAGS))
        tick(1);
      if (errors == errors_start && cycle - start >= REUSE_TIMEOUT)
        fail($sformatf("%s: round %0d not done after %0d cycles (%s)", name, round, REUSE_TIMEOUT, shape));
      if (errors != errors_start) begin
        foreach (queues[i])
          req_lists[queues[i]].delete();
        core_reset(CORE_RESET_MIN);
      end
      wait_idle();
    end
    same_cycle_pct   = 0;
    host_latency_min = 0;
    host_latency_max = 0;

    $display("REUSE case=%s rounds=%0d packets=%0d", name, round, packets);
    if (errors != errors_start)
      fail($sformatf("%s: stopped after round %0d of %0d (%s)", name, round - 1, REUSE_ROUNDS, shape));
  endtask

  task automatic queue_order_cases();
    $display("lanes %0d", lanes);
    host_idle_pct    = 0;
    host_latency_min = 0;
    host_latency_max = 0;
    seg_ready_pct    = 100;

    order_behind_first("one_beat_x4", 60, '{0, 64, 128, 192});
    order_behind_first("two_beat_x4", 100, '{0, 128, 256, 384});
    order_behind_first("three_beat_x2", 180, '{0, 256});
    order_after_stall("one_beat_x4_3_queues_after_stall", '{5, 6, 7});

    order_late_head("late_two_fragment_then_one_one", '{2, 1, 1}, '{9, 55, 24, 38}, '{373, 2, 488, 332});
    order_late_head("late_header_fragment_then_one_one", '{2, 1, 1}, '{12, 52, 40, 70}, '{500, 60, 100, 200});
    order_late_head("late_two_fragment_then_two", '{2, 2}, '{12, 40, 20, 30}, '{0, 100, 250, 300});
    order_late_head("late_three_fragment_then_one", '{3, 1}, '{12, 30, 20, 50}, '{40, 130, 250, 300});
    order_late_head("late_one_then_two_fragment_then_one", '{1, 2, 1}, '{60, 20, 40, 30}, '{10, 200, 300, 400});
    reuse_after_read_ahead("slot_reuse_after_read_ahead");
    reuse_random("slot_reuse_short_packets_random");
    lane_fault_later_beat();
  endtask

  task automatic run_queue_order();
    power_up();
    queue_order_cases();
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Tags issued while a FLUSH runs
  // ----------------------------------------------------------------------

  localparam int RACE_QUEUE = 18;
  localparam int RACE_RESET = 10;

  bit         race_capture    = 1'b0;
  bit [511:0] race_data       = '0;
  int         race_data_cycle = -1;

  always @(negedge clk) begin : race_monitor
    if (race_capture && pkt_tvalid === 1'b1 && pkt_tready && pkt_tuser[84:80] == RACE_QUEUE) begin
      race_data       = pkt_tdata;
      race_data_cycle = cycle + 1;
      race_capture    = 1'b0;
    end
  end

  // FLUSH written with hop 0. Returns the ring edge that samples the write
  // and the core cycle in which that edge falls.
  task automatic race_flush(output int write_edge, output int write_cycle);
    ring_frame frame;
    frame = make_frame(0, 1'b1, REG_CONTROL, 32'h1);
    model.flush_begin();
    ring_tx.push_back(frame);
    while (frame.ring_drive_cycle == 0)
      ring_tick(1);
    @(posedge ring_clk);
    write_edge  = frame.ring_drive_cycle + 1;
    write_cycle = cycle + 1;
  endtask

  // A tag shown in the cycle that holds the write edge may lose its bit or
  // keep it.
  function automatic void race_edge_tags(int write_cycle);
    for (int t = 0; t < TAGS; t++)
      if (model.outstanding[t] == OUT_SET && tag_shown[t] <= write_cycle)
        model.outstanding[t] = OUT_UNKNOWN;
  endfunction

  task automatic race_status(string name, string reads);
    bit [31:0] status;
    ring_tick(17);
    ring_read(REG_STATUS, status);
    if (status !== 32'h1)
      fail($sformatf("%s: STATUS reads 0x%08h after CONTROL read 0, while %s in flight", name, status, reads));
  endtask

  // core reset with every slot's early return noted
  task automatic race_reset();
    int start;
    early_tags.delete();
    early_shown.delete();
    early_cycles.delete();
    return_audit = 1'b1;
    core_reset(RACE_RESET);
    start = cycle;
    while ((!return_started || return_tracking) && cycle - start < 400)
      tick(1);
    tick(20);
  endtask

  function automatic void race_early(string name, int write_cycle);
    string list;
    list = "";
    foreach (early_tags[i])
      list = {list, $sformatf(" 0x%02h (shown in cycle %0d = W+%0d, returned in cycle %0d)", early_tags[i],
                              early_shown[i], early_shown[i] - write_cycle, early_cycles[i])};
    $display("RACE case=%s slots returned after the core reset while their reads were in flight: %0d", name,
             early_tags.size());
    if (early_tags.size() > 0)
      fail($sformatf("%s: slots returned after the core reset while their reads were in flight, with W in cycle %0d:%s",
                     name, write_cycle, list));
    return_audit = 1'b0;
    early_tags.delete();
    early_shown.delete();
    early_cycles.delete();
  endfunction

  function automatic void race_release(int tag, bit stale);
    foreach (host_reads[i])
      if (host_reads[i].tag == tag && host_reads[i].stale == stale && host_reads[i].hold) begin
        host_reads[i].hold        = 1'b0;
        host_reads[i].ready_cycle = cycle;
      end
  endfunction

  function automatic bit race_pending(int tag, bit stale);
    foreach (host_reads[i])
      if (host_reads[i].tag == tag && host_reads[i].stale == stale)
        return 1'b1;
    return 1'b0;
  endfunction

  // One read issued just after the FLUSH write, still in flight across a
  // core reset, must keep its slot from the request that follows.
  task automatic race_stale_read(string name, int length);
    txg_fragment old_read[$];
    txg_fragment new_read[$];
    int          write_edge;
    int          write_cycle;
    int          old_tag;
    int          old_done;
    int          start;
    bit          old_match;
    bit          new_match;

    wait_idle();
    host_hold = 1'b1;
    race_flush(write_edge, write_cycle);
    tick(2);
    enqueue_packet(RACE_QUEUE, '{length}, '{0}, make_header(0, 0, 0, 0, 0, 0), -1, 0);
    lane_take(RACE_QUEUE, 1, old_read);
    wait_requested();
    old_tag = old_read[0].tag;
    race_edge_tags(write_cycle);
    $display("RACE case=%s write edge W in cycle %0d, tag 0x%02h shown in cycle %0d (W+%0d)", name, write_cycle,
             old_tag, tag_shown[old_tag], tag_shown[old_tag] - write_cycle);
    wait_flush_clear();
    race_status(name, $sformatf("the read of tag 0x%02h, shown in cycle W+%0d, is", old_tag,
                                tag_shown[old_tag] - write_cycle));

    race_reset();
    enqueue_packet(RACE_QUEUE, '{length}, '{0}, make_header(0, 0, 0, 0, 0, 0), -1, 0);
    lane_take(RACE_QUEUE, 1, new_read);
    wait_requested();
    $display("RACE case=%s request after the core reset took tag 0x%02h in cycle %0d", name, new_read[0].tag,
             tag_shown[new_read[0].tag]);
    if (new_read[0].tag == old_tag)
      fail($sformatf("%s: the request after the core reset took tag 0x%02h, whose read from before the reset is still in flight",
                     name, old_tag));

    // old read first, then the new one once the old beat has settled
    race_capture    = 1'b1;
    race_data_cycle = -1;
    race_release(old_tag, 1'b1);
    start = cycle;
    while (race_pending(old_tag, 1'b1) && cycle - start < 1000)
      tick(1);
    old_done = lane_cpl_tag[old_tag];
    tick(30);
    race_early(name, write_cycle);
    race_release(new_read[0].tag, 1'b0);
    wait_idle(3000);
    race_capture = 1'b0;

    if (race_data_cycle < 0) begin
      fail($sformatf("%s: no packet left on queue %0d", name, RACE_QUEUE));
    end else begin
      old_match = 1'b1;
      new_match = 1'b1;
      for (int i = HEADER_BYTES; i < length; i++) begin
        if (race_data[8*(i-HEADER_BYTES) +: 8] != old_read[0].data[i])
          old_match = 1'b0;
        if (race_data[8*(i-HEADER_BYTES) +: 8] != new_read[0].data[i])
          new_match = 1'b0;
      end
      $display("RACE case=%s old read's last beat in cycle %0d, packet left in cycle %0d with the %s data", name,
               old_done, race_data_cycle, new_match ? "new read's" : old_match ? "old read's" : "wrong");
      if (!new_match)
        fail($sformatf("%s: the packet left in cycle %0d with the data of %s, not of the new read (tag 0x%02h)", name,
                       race_data_cycle, old_match ? $sformatf("the stale read (tag 0x%02h, last beat in cycle %0d)",
                       old_tag, old_done) : "neither read", new_read[0].tag));
    end
  endtask

  // A request in every cycle after the write edge, each read held across a
  // core reset.
  task automatic race_every_cycle(string name, int count);
    int write_edge;
    int write_cycle;
    int start;
    int first_shown;
    int last_shown;

    wait_idle();
    host_hold = 1'b1;
    race_flush(write_edge, write_cycle);
    tick(1);
    for (int i = 0; i < count; i++)
      enqueue_packet(i % QUEUES, '{40}, '{0}, make_header(0, 0, 0, 0, 0, 0), -1, 0);
    wait_requested();
    race_edge_tags(write_cycle);
    first_shown = cycle;
    last_shown  = 0;
    for (int t = 0; t < TAGS; t++)
      if (model.state[t] == TAG_LIVE) begin
        first_shown = tag_shown[t] < first_shown ? tag_shown[t] : first_shown;
        last_shown  = tag_shown[t] > last_shown ? tag_shown[t] : last_shown;
      end
    $display("RACE case=%s write edge W in cycle %0d, %0d tags shown in cycles W+%0d to W+%0d", name, write_cycle,
             count, first_shown - write_cycle, last_shown - write_cycle);
    wait_flush_clear();
    race_status(name, $sformatf("%0d reads are", count));

    race_reset();
    host_hold = 1'b0;
    host_release();
    start = cycle;
    while (host_active_reads() > 0 && cycle - start < 3000)
      tick(1);
    tick(30);
    race_early(name, write_cycle);
    wait_idle(3000);
  endtask

  // A second FLUSH written while the first still runs has no effect.
  task automatic race_second_write(string name, int gap);
    ring_frame   frames[$];
    txg_fragment late_read[$];
    string       reads;
    int          write_edge;
    int          first_zero;
    int          again;

    wait_idle();
    model.flush_begin();
    frames.push_back(make_frame(0, 1'b1, REG_CONTROL, 32'h1));
    for (int i = 1; i < gap; i++)
      frames.push_back(make_frame(0, 1'b0, REG_CONTROL, 32'h0));
    frames.push_back(make_frame(0, 1'b1, REG_CONTROL, 32'h1));
    for (int i = 0; i < 14; i++)
      frames.push_back(make_frame(0, 1'b0, REG_CONTROL, 32'h0));
    foreach (frames[i])
      ring_tx.push_back(frames[i]);

    // a read issued once CONTROL first reads 0
    first_zero = -1;
    again      = -1;
    reads      = "";
    foreach (frames[i]) begin
      ring_wait(frames[i]);
      if (i == 0)
        write_edge = frames[0].ring_drive_cycle + 1;
      if (frames[i].write)
        continue;
      reads = {reads, $sformatf(" W+%0d:%0h", frames[i].ring_drive_cycle + 1 - write_edge, frames[i].result)};
      if (first_zero < 0 && frames[i].result == 0) begin
        first_zero = frames[i].ring_drive_cycle + 1 - write_edge;
        host_hold  = 1'b1;
        enqueue_packet(RACE_QUEUE, '{40}, '{0}, make_header(0, 0, 0, 0, 0, 0), -1, 0);
        lane_take(RACE_QUEUE, 1, late_read);
      end else if (first_zero >= 0 && again < 0 && frames[i].result != 0) begin
        again = frames[i].ring_drive_cycle + 1 - write_edge;
      end
    end
    $display("RACE case=%s second write at W+%0d, CONTROL reads%s", name, gap, reads);

    if (first_zero < 0)
      fail($sformatf("%s: CONTROL still reads 1 at W+%0d after a second write at W+%0d", name, gap + 14, gap));
    else if (first_zero > 8)
      fail($sformatf("%s: CONTROL bit 0 first reads 0 at W+%0d after a second write at W+%0d, expected by W+8; reads%s",
                     name, first_zero, gap, reads));
    if (again >= 0)
      fail($sformatf("%s: CONTROL reads 1 again at W+%0d; reads%s", name, again, reads));

    if (late_read.size() > 0) begin
      wait_requested();
      $display("RACE case=%s tag 0x%02h shown in cycle %0d, after CONTROL first read 0", name, late_read[0].tag,
               tag_shown[late_read[0].tag]);
      race_status(name, $sformatf("the read of tag 0x%02h, issued after CONTROL read 0, is", late_read[0].tag));
    end
    host_hold = 1'b0;
    host_release();
    wait_idle(3000);
  endtask

  task automatic flush_window_cases();
    $display("lanes %0d", lanes);
    host_idle_pct = 0;
    seg_ready_pct = 100;

    race_stale_read("stale_read_after_flush", 48);
    race_every_cycle("tags_every_cycle_after_flush", 112);
    for (int gap = 1; gap <= 4; gap++)
      race_second_write($sformatf("second_write_at_w_plus_%0d", gap), gap);
  endtask

  task automatic run_flush_window();
    power_up();
    flush_window_cases();
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Main sequence and watchdog
  // ----------------------------------------------------------------------

  // Each test runs in a process of its own, started once the common
  // preamble is done. The simulator of sign-off inlines every task into
  // the process that calls it; one process that held every sequence became
  // one C++ function that took about 50 minutes to compile, where thirteen
  // take under two.
  bit test_go = 1'b0;

  task automatic end_test();
    if (model.owed_packets() != 0)
      fail("packets still owed at the end");
    finish_run();
  endtask

  initial begin
    tick(1);
    if (checksum_self_test() != 0)
      fail("reference checksum disagrees with the worked example");
    $display("run test=%s seed=%0d clk %0d+%0d ps ring_clk 10 ns", test_name, seed, high_ps, low_ps);
    case (test_name)
      "workload", "latency", "review", "second", "malformed", "ring", "resets", "crossing", "random",
      "lanes", "onelane", "queue_order", "flush_window":
        test_go = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      run_workload();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "latency") begin
      run_latency();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "review") begin
      run_review();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "second") begin
      run_second();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "malformed") begin
      run_malformed();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ring") begin
      run_ring();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      run_resets();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "crossing") begin
      run_crossing();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      run_random();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "lanes") begin
      run_lanes();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "onelane") begin
      run_onelane();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "queue_order") begin
      run_queue_order();
      end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "flush_window") begin
      run_flush_window();
      end_test();
    end
  end

  initial begin
    #2ms;
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
