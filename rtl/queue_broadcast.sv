// Broadcast register with the pending stages for latency 2 and 3.
module queue_broadcast (
  input  logic       clk,
  input  logic       reset_active,
  input  logic       clear,

  // WINNER OF THIS CYCLE
  input  logic [2:0] winner_broadcast,        // one-hot latency 1 to 3, zero for no broadcast
  input  logic [7:0] winner_tag,

  output logic       slot_one_taken_next,
  output logic       slot_two_taken_next,

  output logic       bcast_valid,
  output logic [7:0] bcast_tag
);

  // PENDING STAGES
  // A tag in the second stage goes on the spine at the next edge, one in the third stage an edge later.
  logic       second_valid;
  logic [7:0] second_tag;
  logic       third_valid;
  logic [7:0] third_tag;
  logic       second_valid_next;
  logic       third_valid_next;
  logic       bcast_valid_next;

  assign third_valid_next = ~(reset_active | clear) & winner_broadcast[2];
  assign second_valid_next = ~(reset_active | clear) & (winner_broadcast[1] | third_valid);
  assign bcast_valid_next = ~(reset_active | clear) & (winner_broadcast[0] | second_valid);

  // Select passes over latency 1 while the second stage is full and latency 2 while the third is.
  assign slot_one_taken_next = second_valid_next;
  assign slot_two_taken_next = third_valid_next;

  always_ff @(posedge clk) begin
    third_valid  <= third_valid_next;
    second_valid <= second_valid_next;
  end

  always_ff @(posedge clk) begin
    if (winner_broadcast[2]) begin
      third_tag <= winner_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (winner_broadcast[1]) begin
      second_tag <= winner_tag;
    end
    else if (third_valid) begin
      second_tag <= third_tag;
    end
  end

  // BROADCAST REGISTER
  // The register holds the complement, so that the inverting output of the flop drives the port with no
  // gate between them. The spine budget leaves little time after the clock edge.
  logic       bcast_valid_inverted;
  logic [7:0] bcast_tag_inverted;

  always_ff @(posedge clk) begin
    bcast_valid_inverted <= ~bcast_valid_next;
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      bcast_tag_inverted <= '1;
    end
    else if (bcast_valid_next) begin
      bcast_tag_inverted <= ~(winner_broadcast[0] ? winner_tag : second_tag);
    end
  end

  assign bcast_valid = ~bcast_valid_inverted;
  assign bcast_tag = ~bcast_tag_inverted;

  // ASSERTIONS
  // EMPTY AFTER A RESET EDGE
  assert property (@(posedge clk) reset_active |=> !second_valid && !third_valid && !bcast_valid);

endmodule
