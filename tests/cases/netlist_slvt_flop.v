// A netlist with an SLVT flop, which the customer removed.
module slvt_flop (clk, d, q);
  input clk;
  input d;
  output q;

  wire n1;

  DFFHQNx1_ASAP7_75t_SL q_reg (.CLK(clk), .D(n1), .QN(q));
  INVx1_ASAP7_75t_R _1_ (.A(d), .Y(n1));
  INVx1_ASAP7_75t_R _2_ (.A(d), .Y());
  INVx1_ASAP7_75t_R _3_ (.A(d), .Y());
  INVx1_ASAP7_75t_R _4_ (.A(d), .Y());
endmodule
