// A netlist with a generic register that synthesis left unmapped.
module generic_cell (clk, d, q);
  input clk;
  input d;
  output q;

  \$_DFF_P_  q_reg (.C(clk), .D(d), .Q(q));
  BUFx2_ASAP7_75t_R _1_ (.A(d), .Y());
endmodule
