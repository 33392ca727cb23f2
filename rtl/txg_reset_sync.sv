// ----------------------------------------------------------------------
// txg_reset_sync.sv : reset synchronizer, active-high outputs
// ----------------------------------------------------------------------

module txg_reset_sync #(
  parameter bit PORT_HOLD = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic port_hold
);

  logic rst_n_sync;
  logic rst_early;
  logic rst_copy;

  // Assertion and release both pass the two flops, because the scan
  // flops of the kit have no asynchronous reset.
  txg_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst_early = ~rst_n_sync;

  // The core logic takes its reset one cycle after the synchronizer, so
  // that the wide reset tree has a whole cycle. The port gates see the
  // early reset ORed with a lightly loaded copy of the logic's, so they stay
  // low in every cycle in which the logic is in reset without waiting on
  // that tree. A domain without port gates takes the synchronizer output.
  if (PORT_HOLD) begin : g_port_hold
    always_ff @(posedge clk) begin
      rst      <= rst_early;
      rst_copy <= rst_early;
    end

    assign port_hold = rst_early | rst_copy;
  end else begin : g_no_port_hold
    assign rst       = rst_early;
    assign rst_copy  = 1'b0;
    assign port_hold = 1'b0;
  end

endmodule
