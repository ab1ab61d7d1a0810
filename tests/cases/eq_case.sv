// Registered AND gate with a scan output, for the equivalence job tests.
module eq_case (
  input  logic clk,
  input  logic a,
  input  logic b,
  input  logic scan_en,
  output logic y,
  output logic scan_out
);

  always_ff @(posedge clk) y <= a & b;

  assign scan_out = scan_en & a;

endmodule
