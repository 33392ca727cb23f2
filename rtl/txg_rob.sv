// ----------------------------------------------------------------------
// txg_rob.sv : reorder buffer, sixteen 256x128 SRAMs
// ----------------------------------------------------------------------

module txg_rob (
  input  logic                clk,

  input  logic [15:0]         rd_en,
  input  logic [15:0][7:0]    rd_row,
  output logic [15:0][127:0]  rd_data,

  input  logic [15:0]         wr_en,
  input  logic [15:0][7:0]    wr_row,
  input  logic [15:0][127:0]  wr_data
);

  for (genvar m = 0; m < 16; m++) begin : g_ram
    txg_ram_256x128 u_ram (
      .clk          (clk),
      .chip_enable  (rd_en[m] | wr_en[m]),
      .write_enable (wr_en[m]),
      .address      (wr_en[m] ? wr_row[m] : rd_row[m]),
      .write_data   (wr_data[m]),
      .read_data    (rd_data[m])
    );
  end

endmodule
