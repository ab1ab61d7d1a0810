// A netlist with a fractional-drive cell, which the customer removed.
module removed_cell (a, b, y);
  input a;
  input b;
  output y;

  wire n1;

  NAND2xp5_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_R _2_ (.A(n1), .Y(y));
endmodule
