// Retirement output registers toward the free list.
module window_retire (
  input  logic        clk,
  input  logic        window_reset_n,
  input  logic        scan_en,
  input  logic [3:0]  retire_slot,
  input  logic [3:0]  retire_prev_valid,
  input  logic [31:0] retire_prev_tag,
  output logic [3:0]  retire_valid,
  output logic [31:0] retire_tag
);

  logic [3:0] free_valid;

  assign free_valid = retire_slot & retire_prev_valid;

  always_ff @(posedge clk) begin
    if (!window_reset_n)
      retire_valid <= '0;
    else
      retire_valid <= free_valid;
  end

  // Each tag holds its last value while its slot is idle.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic       tag_clk;
    logic [7:0] tag_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (free_valid[slot]),
      .force_on  (!window_reset_n),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (!window_reset_n)
        tag_q <= '0;
      else
        tag_q <= retire_prev_tag[slot*8 +: 8];
    end

    assign retire_tag[slot*8 +: 8] = tag_q;
  end

endmodule
