// The registered gate built as OR in place of AND, which the equivalence job must refuse.
module eq_case (clk, a, b, scan_en, y, scan_out);
  input clk;
  input a;
  input b;
  input scan_en;
  output y;
  output scan_out;

  wire d;
  wire qn;

  OR2x2_ASAP7_75t_R u_or (.A(a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_R y_reg (.CLK(clk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R u_inv (.A(qn), .Y(y));
  AND2x2_ASAP7_75t_R u_scan (.A(scan_en), .B(a), .Y(scan_out));
endmodule
