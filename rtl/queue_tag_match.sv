// Compares one source tag against a set of broadcast tags.
module queue_tag_match #(
  parameter int TAGS = 8
) (
  input  logic [7:0]        source_tag,
  input  logic [TAGS-1:0]   wake_valid,
  input  logic [TAGS*8-1:0] wake_tag,
  output logic              match
);

  logic [TAGS-1:0] tag_hit;

  // Equality as an XNOR and AND tree per tag, kept flat for the wakeup loops.
  always_comb begin
    for (int slot = 0; slot < TAGS; slot++) begin
      tag_hit[slot] = wake_valid[slot] & (&(wake_tag[slot*8 +: 8] ~^ source_tag));
    end
  end

  assign match = |tag_hit;

endmodule
