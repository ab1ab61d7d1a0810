// A netlist whose SLVT share (2 of 4 cells) is above the 25% cap.
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_SL _1_ (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL _2_ (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_R _3_ (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L _4_ (.A(n3), .Y(y));
  FILLER_ASAP7_75t_R FILLER_0 ();
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
