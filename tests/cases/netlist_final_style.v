// A routed netlist as the layout tools write it: escaped names, physical-only
// cells without connections, a kept module and the kit's clock-gate wrapper.
module OPENROAD_CLKGATE (CK, E, GCK);
  input CK;
  input E;
  output GCK;

  ICGx1_ASAP7_75t_R latch (.CLK(CK), .ENA(E), .SE(1'b0), .GCLK(GCK));
endmodule

module stage (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;

  DFFHQNx1_ASAP7_75t_R \q_reg[0]$_DFF_P_  (.CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1]$_DFF_P_  (.CLK(clk), .D(d[1]), .QN(q[1]));
endmodule

module final_top (clk, en, d, q);
  input clk;
  input en;
  input [1:0] d;
  output [3:0] q;

  wire gclk;
  wire [1:0] \u_a/q ;

  OPENROAD_CLKGATE clkgate (.CK(clk), .E(en), .GCK(gclk));
  stage u_a (.clk(gclk), .d(d), .q(\u_a/q ));
  stage u_b (.clk(gclk), .d(\u_a/q ), .q(q[3:2]));
  BUFx4f_ASAP7_75t_SL \u_a/q[0]_buf  (.A(\u_a/q [0]), .Y(q[0]));
  BUFx4f_ASAP7_75t_R \u_a/q[1]_buf  (.A(\u_a/q [1]), .Y(q[1]));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 ();
  FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
  DECAPx4_ASAP7_75t_SL DECAP_0_2 ();
  DECAPx4_ASAP7_75t_SL DECAP_0_3 ();
endmodule
