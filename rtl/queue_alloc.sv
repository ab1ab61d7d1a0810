// Picks the lowest free entry for the operation in D3.
module queue_alloc #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                   dispatch_valid,
  input  logic                   clear,
  input  logic [QUEUE_DEPTH-1:0] entry_valid,
  output logic [QUEUE_DEPTH-1:0] allocate
);

  logic [QUEUE_DEPTH-1:0] free;
  logic [QUEUE_DEPTH-1:0] lowest_free;

  // An entry freed by select at the end of D4 is seen free only from the next cycle on.
  assign free = ~entry_valid;

  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      lowest_free[entry] = free[entry] & ~lower_free;
      lower_free = lower_free | free[entry];
    end
  end

  assign allocate = {QUEUE_DEPTH{dispatch_valid & ~clear}} & lowest_free;

endmodule
