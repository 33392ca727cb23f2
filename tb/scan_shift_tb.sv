// ----------------------------------------------------------------------
// scan_shift_tb.sv : pattern flush through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and inversions, traced from the netlist under test
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 5.0;
  localparam int  SHIFTS    = 2 * CHAIN_LONGEST + 8;

  // --------------------------------------------------------------------
  // Block in shift mode
  // --------------------------------------------------------------------

  logic                shift_clock = 1'b0;
  logic [CHAINS-1:0]   scan_in     = '0;
  wire  [CHAINS-1:0]   scan_out;

  // Both clocks are pulsed by the tester at the shift rate, in phase.
  always #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;

  txg dut (
    .clk            (shift_clock),
    .rst_n          (1'b1),
    .ring_clk       (shift_clock),
    .ring_rst_n     (1'b1),
    .cpl_tvalid     (1'b0),
    .cpl_tready     (),
    .cpl_tdata      (512'd0),
    .cpl_tkeep      (64'd0),
    .cpl_tuser      (7'd0),
    .cpl_tlast      (1'b0),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_queue      (5'd0),
    .req_addr       (9'd0),
    .req_len        (10'd0),
    .req_first      (1'b0),
    .req_last       (1'b0),
    .req_pkt_len    (16'd0),
    .tag_valid      (),
    .tag_id         (),
    .tag_free_valid (),
    .tag_free_id    (),
    .pkt_tvalid     (),
    .pkt_tready     (1'b1),
    .pkt_tdata      (),
    .pkt_tkeep      (),
    .pkt_tlast      (),
    .pkt_tuser      (),
    .ring_in_valid  (1'b0),
    .ring_in_hop    (4'd0),
    .ring_in_write  (1'b0),
    .ring_in_addr   (6'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_hop   (),
    .ring_out_write (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------

  bit [31:0] state   [CHAINS];
  bit        pattern [CHAINS][SHIFTS];

  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // --------------------------------------------------------------------
  // Flush and compare
  // --------------------------------------------------------------------

  // A bit driven before edge c leaves the chain after edge c + length - 1.
  // Outputs before the first of those still show the power-up state.
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    int seed;
    int failed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]     = 32'h9e3779b9 * (chain + 1) ^ seed;
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_bad[chain]  = -1;
    end

    @(negedge shift_clock);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = next_bit(chain);
        scan_in[chain]        = pattern[chain][cycle];
      end

      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   sent;
        logic expected;
        sent = cycle - CHAIN_LENGTH[chain] + 1;
        if (sent >= 0) begin
          expected = pattern[chain][sent] ^ CHAIN_INVERT[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && first_bad[chain] < 0) begin
            first_bad[chain] = cycle;
          end
        end
      end
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = (mismatches[chain] == 0 && unknowns[chain] == 0 && checked[chain] > CHAIN_LENGTH[chain]) ? "pass" : "FAIL";
      $display("chain %2d  length %4d  invert %0d  checked %4d  mismatches %4d  unknown %4d  %s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERT[chain], checked[chain], mismatches[chain], unknowns[chain], verdict);
      if (verdict != "pass") begin
        $display("chain %2d  first wrong bit after shift %0d", chain, first_bad[chain]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
