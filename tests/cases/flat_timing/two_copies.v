// Two copies of a small block under a top, for the flat timing run.
module blk (clk, a, y);
  input clk; input a; output y;
  wire n1, q1;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(a), .QN(q1));
  INVx1_ASAP7_75t_R i1 (.A(q1), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n1), .QN(y));
endmodule
module top (clk, a, y);
  input clk; input a; output y;
  wire m, c0;
  BUFx4_ASAP7_75t_R cb (.A(clk), .Y(c0));
  blk u0 (.clk(c0), .a(a), .y(m));
  blk u1 (.clk(c0), .a(m), .y(y));
endmodule
