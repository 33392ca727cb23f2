// ----------------------------------------------------------------------
// txg_cpl_in.sv : completion input register and skid buffer
// ----------------------------------------------------------------------

module txg_cpl_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,

  input  logic         cpl_tvalid,
  output logic         cpl_tready,
  input  logic [511:0] cpl_tdata,
  input  logic [63:0]  cpl_tkeep,
  input  logic [6:0]   cpl_tuser,
  input  logic         cpl_tlast,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_keep,
  output logic [6:0]   beat_tag,
  output logic         beat_last,

  output logic         cpl_port_last,
  output logic [6:0]   cpl_port_tag
);

  logic         main_valid;
  logic [511:0] main_data;
  logic [63:0]  main_keep;
  logic [6:0]   main_tag;
  logic         main_last;

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic [6:0]   skid_tag;
  logic         skid_last;

  logic         port_take;
  logic         pop;
  logic         main_from_skid;
  logic         main_from_port;
  logic         skid_from_port;

  // Handshakes
  assign cpl_tready = ~skid_valid & ~port_hold;
  assign port_take = cpl_tvalid & cpl_tready;
  assign pop = main_valid & beat_ready;

  assign main_from_skid = skid_valid & pop;
  assign main_from_port = port_take & (~main_valid | pop);
  assign skid_from_port = port_take & main_valid & ~pop;

  // Main register
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
    end else if (main_from_skid | main_from_port) begin
      main_valid <= 1'b1;
    end else if (pop) begin
      main_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (main_from_skid) begin
      main_data <= skid_data;
      main_keep <= skid_keep;
      main_tag <= skid_tag;
      main_last <= skid_last;
    end else if (main_from_port) begin
      main_data <= cpl_tdata;
      main_keep <= cpl_tkeep;
      main_tag <= cpl_tuser;
      main_last <= cpl_tlast;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_from_port) begin
      skid_valid <= 1'b1;
    end else if (pop) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_from_port) begin
      skid_data <= cpl_tdata;
      skid_keep <= cpl_tkeep;
      skid_tag <= cpl_tuser;
      skid_last <= cpl_tlast;
    end
  end

  assign beat_valid = main_valid;
  assign beat_data = main_data;
  assign beat_keep = main_keep;
  assign beat_tag = main_tag;
  assign beat_last = main_last;

  // Port-side record of last beats
  // These flops have no reset on purpose: a last beat taken in the cycle
  // before a core reset must still clear its outstanding bit.
  always_ff @(posedge clk) begin
    cpl_port_last <= port_take & cpl_tlast;
    cpl_port_tag <= cpl_tuser;
  end

endmodule
