// Encodes a one-hot entry vector into a binary index.
module queue_encode #(
  parameter int ENTRIES = 32,
  parameter int WIDTH   = 5
) (
  input  logic [ENTRIES-1:0] one_hot,
  output logic [WIDTH-1:0]   index
);

  always_comb begin
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      index = index | ({WIDTH{one_hot[entry]}} & WIDTH'(entry));
    end
  end

endmodule
