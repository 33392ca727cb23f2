// ----------------------------------------------------------------------
// repair_cells_bad.v : hold chain that ends on an open net
// ----------------------------------------------------------------------

module repair_cells_bad (clk, scan_en, scan_in, d, q, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  output scan_out;
  wire net1;
  wire net2;
  wire net3;
  wire net4;
  wire net5;
  wire clknet_leaf_0;

  BUFx4_ASAP7_75t_R clkbuf_leaf_0 (.A(clk), .Y(clknet_leaf_0));
  BUFx2_ASAP7_75t_R input1 (.A(d), .Y(net1));

  SDFHx1_ASAP7_75t_R \u_unit.first_reg  (.CLK(clknet_leaf_0), .D(net1), .SE(scan_en), .SI(scan_in), .QN(net2));
  BUFx2_ASAP7_75t_R hold1 (.A(net2), .Y(net3));
  SDFHx1_ASAP7_75t_R \u_unit.second_reg  (.CLK(clknet_leaf_0), .D(net2), .SE(scan_en), .SI(net3), .QN(net4));
  BUFx2_ASAP7_75t_R output2 (.A(net4), .Y(q));
  BUFx2_ASAP7_75t_R output3 (.A(net4), .Y(scan_out));

  // hold cell left with its output open
  BUFx2_ASAP7_75t_L hold2 (.A(net2), .Y(net5));
endmodule
