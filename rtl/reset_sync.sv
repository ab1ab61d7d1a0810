// Reset synchronizer, asserted at once and released on the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // The only asynchronous reset of the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  // Test mode hands the pin straight through so that scan controls the reset. The selection is a kit
  // cell, so that synthesis cannot merge it into the logic behind it: a merged select had kept the pin in
  // a redundant term that reached every register of the domain while test_mode is 0.
  logic functional;

  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (second_stage),
    .Y  (rst_sync_n)
  );

endmodule
