// Pending queue credits, returned one per cycle.
module queue_credit #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   reset_active,
  input  logic                   clear,
  input  logic [QUEUE_DEPTH-1:0] entry_valid,
  input  logic                   dispatch_valid,    // operation in D3
  input  logic                   arrival_valid,     // operation in D2
  input  logic                   entry_freed,
  input  logic [1:0]             credit_drop,
  output logic                   credit_valid
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // CLEARED OPERATIONS
  // A flush clear drops the entries and both dispatch stages, and each of them returns its credit.
  // The operation in D2 is counted apart, because it arrives late.
  logic [COUNT_WIDTH-1:0] cleared;

  always_comb begin
    cleared = COUNT_WIDTH'(dispatch_valid);
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      cleared = cleared + COUNT_WIDTH'(entry_valid[entry]);
    end
  end

  // PENDING COUNT
  // Select is held during a flush clear, so no entry is freed in that cycle. The freed entry and the
  // operation in D2 add at most one between them and come last in the cycle, so they only pick between
  // the early sum and its increment.
  logic [COUNT_WIDTH-1:0] pending;
  logic [COUNT_WIDTH-1:0] early_sum;
  logic [COUNT_WIDTH-1:0] early_sum_plus_one;
  logic                   late_one;
  logic [COUNT_WIDTH-1:0] pending_next;
  logic                   credit_next;

  assign credit_next = (pending != '0);
  assign early_sum = pending + (clear ? cleared : '0) + COUNT_WIDTH'(credit_drop) - COUNT_WIDTH'(credit_next);
  assign early_sum_plus_one = early_sum + 1'b1;
  assign late_one = clear ? arrival_valid : entry_freed;
  assign pending_next = late_one ? early_sum_plus_one : early_sum;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      pending      <= COUNT_WIDTH'(QUEUE_DEPTH);
      credit_valid <= 1'b0;
    end
    else begin
      pending      <= pending_next;
      credit_valid <= credit_next;
    end
  end

endmodule
