// A small flat netlist of approved cells with one register file macro.
module good_block (clk, rst_n, a, b, y, rd_data);
  input clk;
  input rst_n;
  input [1:0] a;
  input b;
  output y;
  output [45:0] rd_data;

  wire _01_;
  wire _02_;
  wire \u_ctl.state[0] ;
  wire [1:0] \bus.w ;

  (* keep *)
  DFFHQNx1_ASAP7_75t_R \u_ctl.state_reg[0]  (.CLK(clk), .D(_01_), .QN(\u_ctl.state[0] ));
  DFFHQNx2_ASAP7_75t_L state_copy (.CLK(clk), .D(_02_), .QN(\bus.w [1]));
  NAND2x1_ASAP7_75t_R _10_ (.A(a[0]), .B(a[1]), .Y(_01_));
  NOR2x1p5_ASAP7_75t_L _11_ (.A(b), .B(rst_n), .Y(_02_));
  INVx1_ASAP7_75t_SL _12_ (.A(\u_ctl.state[0] ), .Y(y));
  TIELOx1_ASAP7_75t_R _13_ (.L(\bus.w [0]));
  /* a register file with tied ports */
  fakeregfile_32x46 u_rf (.clk(clk), .rd_out(rd_data), .addr_in(5'b0), .wd_in(46'h0), .we_in(1'b0), .ce_in(1'b1));
  assign \bus.w [0] = 1'b0;
endmodule
