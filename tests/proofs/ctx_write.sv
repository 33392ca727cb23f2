// ----------------------------------------------------------------------
// ctx_write.sv : request intake as the context store sees it
// ----------------------------------------------------------------------

module ctx_write (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_hold,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [4:0]       req_queue,
  input  logic [8:0]       req_addr,
  input  logic [9:0]       req_len,
  input  logic             req_first,
  input  logic             req_last,
  input  logic [15:0]      req_pkt_len,

  output logic             tag_valid,
  output logic [6:0]       tag_id,
  output logic             tag_free_valid,
  output logic [6:0]       tag_free_id,

  input  logic             cpl_port_last,
  input  logic [6:0]       cpl_port_tag,
  input  logic             discard_last_valid,
  input  logic [6:0]       discard_last_tag,

  input  logic             consume_valid,
  input  logic [4:0]       consume_queue,
  input  logic [3:0]       consume_mask,

  input  logic             flush_pulse,
  output logic             any_outstanding,
  output logic [127:0]     slot_allocated,

  output logic             alloc_valid,
  output logic [6:0]       alloc_tag,
  output logic             alloc_last,
  output logic [1:0]       alloc_seq,
  output logic [2:0]       alloc_line,
  output logic [6:0]       alloc_delta,

  output logic             ctx_wr_en,
  output logic [4:0]       ctx_wr_queue,
  output logic [1:0]       ctx_wr_slot,
  output logic [45:0]      ctx_wr_taken
);

  logic [45:0] ctx_wr_data;

  txg_req_in u_req_in (.*);

  // The regfiles take write data only with a write enable
  assign ctx_wr_taken = ctx_wr_en ? ctx_wr_data : 46'd0;

endmodule
