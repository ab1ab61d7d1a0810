// A netlist with a behavioural block, which the checker cannot read.
module unreadable (clk, d, q);
  input clk;
  input d;
  output reg q;

  always @(posedge clk) q <= d;
  BUFx2_ASAP7_75t_R _1_ (.A(d), .Y());
endmodule
