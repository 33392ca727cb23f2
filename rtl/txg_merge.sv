// ----------------------------------------------------------------------
// txg_merge.sv : lane merge and beat accumulation
// ----------------------------------------------------------------------

module txg_merge #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,
  input  logic                          pipe_hold,

  input  logic [LANES-1:0][75:0][7:0]   lane_data,
  input  logic [LANES-1:0][75:0]        lane_mask,

  input  logic                          grp_valid,
  input  logic                          grp_beat_start,
  input  logic                          grp_beat_end,
  input  logic                          grp_pkt_first,
  input  logic                          grp_pkt_last,
  input  logic [4:0]                    grp_queue,
  input  logic [16:0]                   grp_pay_len,
  input  logic                          grp_error,

  output logic                          beat_valid,
  output logic [75:0][7:0]              beat_data,
  output logic [75:0]                   beat_mask,
  output logic                          beat_first,
  output logic                          beat_last,
  output logic [4:0]                    beat_queue,
  output logic [16:0]                   beat_pay_len,
  output logic                          beat_error
);

  logic              take;
  logic [75:0][7:0]  merged_data;
  logic [75:0]       merged_mask;

  assign take = grp_valid & ~pipe_hold;

  // Lanes carry zeros outside their pieces
  always_comb begin
    merged_data = '0;
    merged_mask = '0;
    for (int j = 0; j < LANES; j++) begin
      merged_data = merged_data | lane_data[j];
      merged_mask = merged_mask | lane_mask[j];
    end
  end

  // Beat accumulator
  logic beat_clk;

  txg_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (grp_beat_start) begin
      beat_data <= merged_data;
    end else begin
      beat_data <= beat_data | merged_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_mask <= '0;
    end else if (take) begin
      beat_mask <= (grp_beat_start ? 76'd0 : beat_mask) | merged_mask;
    end
  end

  // Beat flags
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (~pipe_hold) begin
      beat_valid <= grp_valid & grp_beat_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_queue <= '0;
      beat_pay_len <= '0;
      beat_error <= 1'b0;
    end else if (take) begin
      beat_first <= grp_pkt_first;
      beat_last <= grp_pkt_last;
      beat_queue <= grp_queue;
      beat_pay_len <= grp_pay_len;
      beat_error <= grp_error;
    end
  end

endmodule
