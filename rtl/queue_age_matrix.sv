// Age matrix with oldest-eligible select, one bit per pair of entries.
module queue_age_matrix #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                   clk,
  input  logic [QUEUE_DEPTH-1:0] allocate,
  input  logic [QUEUE_DEPTH-1:0] eligible,
  input  logic [QUEUE_DEPTH-1:0] request,   // eligible or marked
  output logic [QUEUE_DEPTH-1:0] grant
);

  localparam int PAIRS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  // PAIR ORDER
  // Bit i*(i-1)/2+j, for j below i, is set when entry j was written before entry i.
  // Free entries keep stale bits, which select ignores because they are never eligible.
  logic [PAIRS-1:0] pair_older;

  always_ff @(posedge clk) begin
    for (int newer = 1; newer < QUEUE_DEPTH; newer++) begin
      for (int older = 0; older < newer; older++) begin
        if (allocate[newer]) begin
          pair_older[newer*(newer-1)/2 + older] <= 1'b1;
        end
        else if (allocate[older]) begin
          pair_older[newer*(newer-1)/2 + older] <= 1'b0;
        end
      end
    end
  end

  // SELECT
  logic [QUEUE_DEPTH-1:0] older_request;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      older_request[entry] = 1'b0;
      for (int other = 0; other < QUEUE_DEPTH; other++) begin
        if (other < entry) begin
          older_request[entry] = older_request[entry] | (request[other] & pair_older[entry*(entry-1)/2 + other]);
        end
        else if (other > entry) begin
          older_request[entry] = older_request[entry] | (request[other] & ~pair_older[other*(other-1)/2 + entry]);
        end
      end
    end
  end

  assign grant = eligible & ~older_request;

endmodule
