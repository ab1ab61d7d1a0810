// AND-OR multiplexer driven by a one-hot select.
module queue_onehot_mux #(
  parameter int ENTRIES = 32,
  parameter int WIDTH   = 8
) (
  input  logic [ENTRIES-1:0]       select,
  input  logic [ENTRIES*WIDTH-1:0] data,
  output logic [WIDTH-1:0]         result
);

  always_comb begin
    result = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      result = result | ({WIDTH{select[entry]}} & data[entry*WIDTH +: WIDTH]);
    end
  end

endmodule
