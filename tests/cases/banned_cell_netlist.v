// Netlist with removed cells
module banned_cell_netlist (a, b, c, d, clk, y, q);
  input a;
  input b;
  input c;
  input d;
  input clk;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;

  NAND4xp25_ASAP7_75t_R u_nand4 (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  INVxp33_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_SL u_and (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
