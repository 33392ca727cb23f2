// ----------------------------------------------------------------------
// bad_netlist.v : netlist with refused cells for check_cells
// ----------------------------------------------------------------------

module bad_leaf (a, b, clk, q);
  input a;
  input b;
  input clk;
  output q;
  wire n1;
  wire n2;

  // fractional drive, removed from the list
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));

  // SLVT flop, removed from the list
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n1), .QN(n2));

  INVx1_ASAP7_75t_SL u_inv (.A(n2), .Y(q));
endmodule

module bad_netlist (a, b, clk, q);
  input a;
  input b;
  input clk;
  output [1:0] q;
  wire n3;

  bad_leaf u_leaf0 (.a(a), .b(b), .clk(clk), .q(q[0]));
  bad_leaf u_leaf1 (.a(b), .b(a), .clk(clk), .q(n3));
  BUFx2_ASAP7_75t_R \u_out/buf[1] (.A(n3), .Y(q[1]));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
