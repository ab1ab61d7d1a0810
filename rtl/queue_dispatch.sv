// Dispatch register at the partition input, with wakeup in D2 and D3.
module queue_dispatch (
  input  logic        clk,
  input  logic        reset_active,
  input  logic        scan_en,
  input  logic        flush_clear,

  // BUNDLE FROM THE CROSSBAR
  input  logic        disp_valid,
  input  logic [23:0] disp_src_tag,
  input  logic [2:0]  disp_src_ready,
  input  logic [7:0]  disp_dst_tag,
  input  logic        disp_dst_valid,
  input  logic [1:0]  disp_latency,
  input  logic [6:0]  disp_rob_index,
  input  logic [91:0] disp_payload,

  // WAKEUP
  input  logic [7:0]  wake_valid,
  input  logic [63:0] wake_tag,
  input  logic        local_valid,
  input  logic [7:0]  local_tag,

  // D3 BUNDLE
  output logic        dispatch_valid,
  output logic [23:0] dispatch_source_tag,
  output logic [2:0]  dispatch_source_ready,  // ready at the end of D3
  output logic [7:0]  dispatch_dst_tag,
  output logic        dispatch_dst_valid,
  output logic [2:0]  dispatch_broadcast,     // one-hot latency 1 to 3 with a destination
  output logic [6:0]  dispatch_rob_index,
  output logic [91:0] dispatch_payload
);

  // D2 WAKEUP
  logic [2:0] arrival_spine_match;
  logic [2:0] arrival_ready;
  logic [2:0] arrival_broadcast;

  for (genvar source = 0; source < 3; source++) begin : g_arrival_match
    queue_tag_match #(.TAGS(8)) u_spine (
      .source_tag (disp_src_tag[source*8 +: 8]),
      .wake_valid (wake_valid),
      .wake_tag   (wake_tag),
      .match      (arrival_spine_match[source])
    );
  end

  assign arrival_ready = disp_src_ready | arrival_spine_match;

  // Latency 0 and operations without a destination never take a broadcast slot.
  assign arrival_broadcast[0] = disp_dst_valid & (disp_latency == 2'd1);
  assign arrival_broadcast[1] = disp_dst_valid & (disp_latency == 2'd2);
  assign arrival_broadcast[2] = disp_dst_valid & (disp_latency == 2'd3);

  // DISPATCH REGISTER
  logic       bundle_clk;
  logic [2:0] registered_ready;

  always_ff @(posedge clk) begin
    if (reset_active | flush_clear) begin
      dispatch_valid <= 1'b0;
    end
    else begin
      dispatch_valid <= disp_valid;
    end
  end

  clock_gate u_bundle_gate (
    .clk       (clk),
    .enable    (disp_valid),
    .force_on  (reset_active),
    .scan_en   (scan_en),
    .gated_clk (bundle_clk)
  );

  // The entry fields reset here and reach the entries through their open gates during reset.
  always_ff @(posedge bundle_clk) begin
    if (reset_active) begin
      dispatch_source_tag <= '0;
      registered_ready    <= '0;
      dispatch_dst_tag    <= '0;
      dispatch_dst_valid  <= 1'b0;
      dispatch_broadcast  <= '0;
      dispatch_rob_index  <= '0;
    end
    else begin
      dispatch_source_tag <= disp_src_tag;
      registered_ready    <= arrival_ready;
      dispatch_dst_tag    <= disp_dst_tag;
      dispatch_dst_valid  <= disp_dst_valid;
      dispatch_broadcast  <= arrival_broadcast;
      dispatch_rob_index  <= disp_rob_index;
    end
  end

  always_ff @(posedge bundle_clk) begin
    dispatch_payload <= disp_payload;
  end

  // D3 WAKEUP
  logic [2:0] spine_match;
  logic [2:0] own_match;

  for (genvar source = 0; source < 3; source++) begin : g_match
    queue_tag_match #(.TAGS(8)) u_spine (
      .source_tag (dispatch_source_tag[source*8 +: 8]),
      .wake_valid (wake_valid),
      .wake_tag   (wake_tag),
      .match      (spine_match[source])
    );

    queue_tag_match #(.TAGS(1)) u_own (
      .source_tag (dispatch_source_tag[source*8 +: 8]),
      .wake_valid (local_valid),
      .wake_tag   (local_tag),
      .match      (own_match[source])
    );
  end

  assign dispatch_source_ready = registered_ready | spine_match | own_match;

endmodule
