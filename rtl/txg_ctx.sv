// ----------------------------------------------------------------------
// txg_ctx.sv : fragment context store, one regfile per slot
// ----------------------------------------------------------------------

module txg_ctx (
  input  logic            clk,

  input  logic            ctx_wr_en,
  input  logic [4:0]      ctx_wr_queue,
  input  logic [1:0]      ctx_wr_slot,
  input  logic [45:0]     ctx_wr_data,

  input  logic            ctx_rd_en,
  input  logic [4:0]      ctx_rd_queue,
  output logic [3:0][45:0] ctx_rd_data
);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    txg_regfile_32x46 u_regfile (
      .clk           (clk),
      .read_enable   (ctx_rd_en),
      .read_address  (ctx_rd_queue),
      .read_data     (ctx_rd_data[s]),
      .write_enable  (ctx_wr_en & (ctx_wr_slot == 2'(s))),
      .write_address (ctx_wr_queue),
      .write_data    (ctx_wr_data)
    );
  end

endmodule
