// ----------------------------------------------------------------------
// xcheck_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam int          CORE_RESET_CYCLES = 8;
  localparam int          RING_RESET_CYCLES = 4;
  localparam logic [31:0] ID_VALUE          = 32'h5458_4701;
  localparam int          REG_ID            = 0;
  localparam int          REG_CONTROL       = 1;
  localparam int          REG_STATUS        = 4;

  // --------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    real    period_ns;
    longint high_ps;
    longint low_ps;
    period_ns = 0.7111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = longint'(period_ns * 500.0);
    low_ps  = longint'(period_ns * 1000.0) - high_ps;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #(low_ps * 1ps)  clk = 1'b0;
    end
  end

  always #5ns ring_clk = ~ring_clk;

  // --------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------

  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         cpl_tvalid     = 1'b0;
  logic [511:0] cpl_tdata      = '0;
  logic [63:0]  cpl_tkeep      = '0;
  logic [6:0]   cpl_tuser      = '0;
  logic         cpl_tlast      = 1'b0;
  logic         req_valid      = 1'b0;
  logic [4:0]   req_queue      = '0;
  logic [8:0]   req_addr       = '0;
  logic [9:0]   req_len        = '0;
  logic         req_first      = 1'b0;
  logic         req_last       = 1'b0;
  logic [15:0]  req_pkt_len    = '0;
  logic         pkt_tready     = 1'b1;
  logic         ring_in_valid  = 1'b0;
  logic [3:0]   ring_in_hop    = '0;
  logic         ring_in_write  = 1'b0;
  logic [5:0]   ring_in_addr   = '0;
  logic [31:0]  ring_in_data   = '0;

  wire          cpl_tready;
  wire          req_ready;
  wire          tag_valid;
  wire  [6:0]   tag_id;
  wire          tag_free_valid;
  wire  [6:0]   tag_free_id;
  wire          pkt_tvalid;
  wire  [511:0] pkt_tdata;
  wire  [63:0]  pkt_tkeep;
  wire          pkt_tlast;
  wire  [102:0] pkt_tuser;
  wire          ring_out_valid;
  wire  [3:0]   ring_out_hop;
  wire          ring_out_write;
  wire  [5:0]   ring_out_addr;
  wire  [31:0]  ring_out_data;
  wire  [15:0]  scan_out;

  txg dut (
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------
  // Control output check
  // --------------------------------------------------------------------

  // Valids and readies are judged in every cycle from the release of the
  // first core reset. The fields that a valid qualifies carry no meaning
  // while it is low, so they are judged only while it is high. Ring frame
  // fields are 0 on an invalid frame and are judged in every ring cycle,
  // and ring_out_data is data. scan_out follows the last flop of each chain
  // in functional mode and is left to the scan test.
  bit    core_judge  = 1'b0;
  bit    ring_judge  = 1'b0;
  int    core_cycle  = 0;
  int    unknown_count [string];
  int    unknown_first [string];
  int    judged_cycles = 0;
  int    errors        = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void judge(string name, bit unknown, bit qualified, int cycle);
    if (qualified && unknown) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = cycle;
      end
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk) begin
    core_cycle++;
    if (core_judge) begin
      judged_cycles++;
      judge("cpl_tready",     $isunknown(cpl_tready),     1'b1, core_cycle);
      judge("req_ready",      $isunknown(req_ready),      1'b1, core_cycle);
      judge("tag_valid",      $isunknown(tag_valid),      1'b1, core_cycle);
      judge("tag_id",         $isunknown(tag_id),         tag_valid === 1'b1, core_cycle);
      judge("pkt_tvalid",     $isunknown(pkt_tvalid),     1'b1, core_cycle);
      judge("pkt_tlast",      $isunknown(pkt_tlast),      pkt_tvalid === 1'b1, core_cycle);
      judge("pkt_tkeep",      $isunknown(pkt_tkeep),      pkt_tvalid === 1'b1, core_cycle);
      judge("tag_free_valid", $isunknown(tag_free_valid), 1'b1, core_cycle);
      judge("tag_free_id",    $isunknown(tag_free_id),    tag_free_valid === 1'b1, core_cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judge) begin
      judge("ring_out_valid", $isunknown(ring_out_valid), 1'b1, core_cycle);
      judge("ring_out_hop",   $isunknown(ring_out_hop),   1'b1, core_cycle);
      judge("ring_out_write", $isunknown(ring_out_write), 1'b1, core_cycle);
      judge("ring_out_addr",  $isunknown(ring_out_addr),  1'b1, core_cycle);
    end
  end

  // --------------------------------------------------------------------
  // Counters of returned tags and packets
  // --------------------------------------------------------------------

  bit [127:0] returned      = '0;
  int         returns       = 0;
  int         issued        = 0;
  int         packets       = 0;
  int         beats         = 0;

  always @(posedge clk) begin
    if (core_judge && tag_free_valid === 1'b1 && !$isunknown(tag_free_id)) begin
      returns++;
      returned[tag_free_id] = 1'b1;
    end
    if (tag_valid === 1'b1) begin
      issued++;
    end
    if (pkt_tvalid === 1'b1 && pkt_tready) begin
      beats++;
      if (pkt_tlast === 1'b1) begin
        packets++;
      end
    end
  end

  // --------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------

  task automatic core_ticks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_ticks(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    core_ticks(CORE_RESET_CYCLES);
    rst_n <= 1'b1;
  endtask

  // Readies are read shortly after the falling edge, once the inputs
  // driven there have settled, and hold until the next rising edge.
  task automatic settle_after_negedge();
    #10ps;
  endtask

  // One frame addressed to the node, answered one ring cycle later
  task automatic ring_access(bit write, int addr, logic [31:0] data, output logic [31:0] result);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_hop   <= 4'd0;
    ring_in_write <= write;
    ring_in_addr  <= 6'(addr);
    ring_in_data  <= data;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_write <= 1'b0;
    ring_in_addr  <= '0;
    ring_in_data  <= '0;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring frame to register %0d did not come back", addr));
    end
    result = ring_out_data;
  endtask

  task automatic ring_poll(int addr, int limit, string name);
    logic [31:0] value;
    for (int attempt = 0; attempt < limit; attempt++) begin
      ring_access(1'b0, addr, '0, value);
      if (value === 32'd0) begin
        return;
      end
    end
    fail($sformatf("%s reads %h after %0d ring reads", name, value, limit));
  endtask

  // Each fragment is sent as its host lines, the kept bytes of each line
  // carrying the low byte of their address.
  task automatic send_fragment(int queue, int addr, int length, int packet_length);
    logic [6:0]  tag;
    int          first_line;
    int          last_line;

    @(negedge clk);
    req_valid   <= 1'b1;
    req_queue   <= 5'(queue);
    req_addr    <= 9'(addr);
    req_len     <= 10'(length);
    req_first   <= 1'b1;
    req_last    <= 1'b1;
    req_pkt_len <= 16'(packet_length);
    settle_after_negedge();
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      settle_after_negedge();
    end
    @(negedge clk);
    req_valid <= 1'b0;
    if (tag_valid !== 1'b1) begin
      fail($sformatf("request on queue %0d got no tag", queue));
      return;
    end
    tag = tag_id;

    first_line = addr / 64;
    last_line  = (addr + length - 1) / 64;
    for (int line = first_line; line <= last_line; line++) begin
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        int host_byte;
        host_byte = 64 * line + byte_index;
        cpl_tkeep[byte_index] <= host_byte >= addr && host_byte < addr + length;
        cpl_tdata[8*byte_index +: 8] <= host_byte >= addr + 12 ? 8'(host_byte) : 8'd0;
      end
      cpl_tvalid <= 1'b1;
      cpl_tuser  <= tag;
      cpl_tlast  <= line == last_line;
      settle_after_negedge();
      while (cpl_tready !== 1'b1) begin
        @(negedge clk);
        settle_after_negedge();
      end
      @(negedge clk);
    end
    cpl_tvalid <= 1'b0;
    cpl_tlast  <= 1'b0;
    cpl_tkeep  <= '0;
    cpl_tdata  <= '0;
  endtask

  // --------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          failed;

    // Power-up: both resets, the ring's at its minimum length. The core
    // stays in reset until FLUSH has cleared the outstanding bits, which
    // have no reset, so the free-slot set is known when the reset ends.
    ring_ticks(RING_RESET_CYCLES);
    ring_rst_n <= 1'b1;
    ring_judge = 1'b1;

    // The node leaves its reset two or three ring edges after the port.
    ring_ticks(RING_RESET_CYCLES);

    // Start-up by firmware while the core is in reset
    ring_access(1'b0, REG_ID, '0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    ring_access(1'b1, REG_CONTROL, 32'd1, value);
    ring_poll(REG_CONTROL, 16, "CONTROL");

    // End of the first core reset, every slot returned once
    @(posedge clk);
    rst_n <= 1'b1;
    core_judge = 1'b1;
    core_ticks(300);
    if (returns != 128 || returned != '1) begin
      fail($sformatf("%0d tags returned after the first core reset, %0d distinct, expected 128", returns, $countones(returned)));
    end
    ring_poll(REG_STATUS, 24, "STATUS");

    // Core reset alone, every slot returned again
    core_reset();
    core_ticks(300);
    if (returns != 256) begin
      fail($sformatf("%0d tags returned after the second core reset, expected 256", returns));
    end

    // A few single-fragment packets
    send_fragment(0, 0, 76, 76);
    send_fragment(7, 100, 200, 200);
    send_fragment(31, 448, 64, 64);
    core_ticks(200);
    if (issued != 3 || packets != 3) begin
      fail($sformatf("%0d tags issued and %0d packets sent, expected 3 and 3", issued, packets));
    end

    // Summary
    failed = 0;
    foreach (unknown_count[name]) begin
      $display("unknown %s in %0d cycles, first in cycle %0d", name, unknown_count[name], unknown_first[name]);
      failed++;
    end
    $display("judged %0d core cycles, %0d tags returned, %0d packets in %0d beats", judged_cycles, returns, packets, beats);
    if (failed == 0 && errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d control outputs unknown after reset, %0d other errors", failed, errors);
    end
    $finish;
  end

endmodule
