// ----------------------------------------------------------------------
// txg_xbar.sv : read register beside the RAMs
// ----------------------------------------------------------------------

module txg_xbar (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic [15:0]            rd_en,
  input  logic [15:0][127:0]     rd_data,

  output logic [255:0][7:0]      read_data
);

  // RAM m answers in the cycle after its read
  logic [15:0] answer;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer <= '0;
    end else begin
      answer <= rd_en;
    end
  end

  // One gated column per RAM
  // A column keeps its old word when its RAM was not read, so unread
  // macro outputs never enter the lanes.
  for (genvar m = 0; m < 16; m++) begin : g_column
    logic         column_clk;
    logic [127:0] column;

    txg_clock_gate u_gate (
      .clk         (clk),
      .enable      (answer[m]),
      .test_enable (test_mode),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column <= rd_data[m];
    end

    assign read_data[16*m +: 16] = column;
  end

endmodule
