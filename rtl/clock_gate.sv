// Clock gate over the kit's integrated clock gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic scan_en,
  output logic gated_clk
);

  logic cell_enable;

  assign cell_enable = enable | force_on;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
