// Core reset synchronizer and reset distribution to the top and the partitions.
module window_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [5:0] partition_reset_n,   // one register per partition
  output logic       window_reset_n,      // the top's own registers
  output logic       credit_reset,
  output logic       core_in_reset        // registered, for the APB domain
);

  logic       reset_sync_n;
  logic [5:0] partition_stage;
  logic       window_first_stage;
  logic       window_second_stage;
  logic       credit_first_stage;
  logic       credit_reset_stage;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_sync_n)
  );

  // RESET STAGES
  // The partitions register their reset once more on arrival, so the top's
  // own registers take a second stage here and both leave reset on one edge.
  always_ff @(posedge clk) begin
    partition_stage <= {6{reset_sync_n}};
    window_first_stage <= reset_sync_n;
    window_second_stage <= window_first_stage;
  end

  // CREDIT RESET
  // Rises with the synchronizer output at once and falls one edge after the
  // window has left reset. The synchronizer output goes through a first stage
  // of its own, which feeds the credit stage alone, so that every register
  // behind the reset's asynchronous arcs feeds one register and nothing else.
  // The synchronizer output holds credit_reset itself until the credit stage
  // has risen.
  always_ff @(posedge clk) begin
    credit_first_stage <= reset_sync_n;
    credit_reset_stage <= !(credit_first_stage && window_second_stage);
  end

  assign partition_reset_n = partition_stage;
  assign window_reset_n = window_second_stage;
  assign credit_reset = credit_reset_stage || !reset_sync_n;
  assign core_in_reset = credit_reset_stage;

endmodule
