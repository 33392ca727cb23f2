// ----------------------------------------------------------------------
// txg_lane.sv : fragment lane rotator and byte mask
// ----------------------------------------------------------------------

module txg_lane (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  input  logic [255:0][7:0]    read_data,

  input  logic                 load,
  input  logic [3:0]           coarse,

  input  logic [3:0]           fine,
  input  logic [6:0]           byte_start,
  input  logic [6:0]           byte_end,
  input  logic                 piece_valid,

  output logic [75:0][7:0]     lane_data,
  output logic [75:0]          lane_mask
);

  // --------------------------------------------------------------------
  // Coarse rotate by 128, 64, 32 and 16 bytes
  // --------------------------------------------------------------------

  logic [202:0][7:0] by128;
  logic [138:0][7:0] by64;
  logic [106:0][7:0] by32;
  logic [90:0][7:0]  by16;

  always_comb begin
    for (int i = 0; i < 203; i++) begin
      by128[i] = coarse[3] ? read_data[(i + 128) % 256] : read_data[i];
    end
    for (int i = 0; i < 139; i++) begin
      by64[i] = coarse[2] ? by128[i + 64] : by128[i];
    end
    for (int i = 0; i < 107; i++) begin
      by32[i] = coarse[1] ? by64[i + 32] : by64[i];
    end
    for (int i = 0; i < 91; i++) begin
      by16[i] = coarse[0] ? by32[i + 16] : by32[i];
    end
  end

  // Lane register
  logic              lane_clk;
  logic [90:0][7:0]  held;

  txg_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    held <= by16;
  end

  // --------------------------------------------------------------------
  // Fine rotate by 8, 4, 2 and 1 bytes, then mask
  // --------------------------------------------------------------------

  logic [82:0][7:0] by8;
  logic [78:0][7:0] by4;
  logic [76:0][7:0] by2;
  logic [75:0][7:0] by1;

  always_comb begin
    for (int i = 0; i < 83; i++) begin
      by8[i] = fine[3] ? held[i + 8] : held[i];
    end
    for (int i = 0; i < 79; i++) begin
      by4[i] = fine[2] ? by8[i + 4] : by8[i];
    end
    for (int i = 0; i < 77; i++) begin
      by2[i] = fine[1] ? by4[i + 2] : by4[i];
    end
    for (int i = 0; i < 76; i++) begin
      by1[i] = fine[0] ? by2[i + 1] : by2[i];
    end
  end

  always_comb begin
    for (int p = 0; p < 76; p++) begin
      lane_mask[p] = piece_valid & (7'(p) >= byte_start) & (7'(p) <= byte_end);
      lane_data[p] = by1[p] & {8{lane_mask[p]}};
    end
  end

  logic unused;
  assign unused = rst;

endmodule
