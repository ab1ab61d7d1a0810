// A top level with two hardened partitions and a register file macro.
module top_level (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;

  wire [63:0] rob_data;

  scheduler_queue u_queue0 (.clk(clk), .d(d[0]), .q(q[0]));
  scheduler_queue u_queue1 (.clk(clk), .d(d[1]), .q(q[1]));
  fakeregfile_128x64 u_rob (.clk(clk), .rd_out(rob_data), .addr_in(7'd0), .wd_in(64'd0), .we_in(1'b0), .ce_in(1'b0));
  BUFx2_ASAP7_75t_R _1_ (.A(d[0]), .Y());
  INVx1_ASAP7_75t_L _2_ (.A(d[1]), .Y());
endmodule
