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

  // Test mode hands the pin straight through so that scan controls the reset.
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
