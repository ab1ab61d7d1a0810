// Winner register in D5 and issue register in D6.
module queue_issue (
  input  logic        clk,
  input  logic        reset_active,
  input  logic        scan_en,

  // WINNER OF THIS CYCLE
  input  logic        winner_valid,
  input  logic [23:0] winner_source_tag,
  input  logic [7:0]  winner_dst_tag,
  input  logic        winner_dst_valid,
  input  logic [6:0]  winner_rob_index,

  input  logic [91:0] payload_data,         // from the payload memory in D5

  output logic        issue_valid,
  output logic [91:0] issue_payload,
  output logic [23:0] issue_src_tag,
  output logic [7:0]  issue_dst_tag,
  output logic        issue_dst_valid,
  output logic [6:0]  issue_rob_index
);

  // WINNER REGISTER
  logic        selected_valid;
  logic        selected_clk;
  logic [23:0] selected_source_tag;
  logic [7:0]  selected_dst_tag;
  logic        selected_dst_valid;
  logic [6:0]  selected_rob_index;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      selected_valid <= 1'b0;
    end
    else begin
      selected_valid <= winner_valid;
    end
  end

  clock_gate u_selected_gate (
    .clk       (clk),
    .enable    (winner_valid),
    .force_on  (reset_active),
    .scan_en   (scan_en),
    .gated_clk (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    selected_source_tag <= winner_source_tag;
    selected_dst_tag    <= winner_dst_tag;
    selected_dst_valid  <= winner_dst_valid;
    selected_rob_index  <= winner_rob_index;
  end

  // ISSUE REGISTER
  logic issue_clk;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      issue_valid <= 1'b0;
    end
    else begin
      issue_valid <= selected_valid;
    end
  end

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (selected_valid),
    .force_on  (reset_active),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (reset_active) begin
      issue_payload   <= '0;
      issue_src_tag   <= '0;
      issue_dst_tag   <= '0;
      issue_dst_valid <= 1'b0;
      issue_rob_index <= '0;
    end
    else begin
      issue_payload   <= payload_data;
      issue_src_tag   <= selected_source_tag;
      issue_dst_tag   <= selected_dst_tag;
      issue_dst_valid <= selected_dst_valid;
      issue_rob_index <= selected_rob_index;
    end
  end

endmodule
