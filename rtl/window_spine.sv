// Tag spine: six queue broadcasts and two registered load returns.
module window_spine (
  input  logic        clk,
  input  logic        window_reset_n,
  input  logic        scan_en,
  input  logic [1:0]  ldret_valid,
  input  logic [15:0] ldret_tag,
  input  logic [5:0]  bcast_valid,
  input  logic [47:0] bcast_tag,
  output logic [7:0]  wake_valid,
  output logic [63:0] wake_tag
);

  logic [1:0]  return_valid;
  logic [15:0] return_tag;

  // LOAD RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (!window_reset_n)
      return_valid <= '0;
    else
      return_valid <= ldret_valid;
  end

  for (genvar port = 0; port < 2; port++) begin : g_return
    logic       tag_clk;
    logic [7:0] tag_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (ldret_valid[port]),
      .force_on  (!window_reset_n),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= ldret_tag[port*8 +: 8];
    end

    assign return_tag[port*8 +: 8] = tag_q;
  end

  // TAGS HELD WITHOUT A RETURN
  assert property (@(posedge clk) window_reset_n && !ldret_valid[0] |=> $stable(return_tag[7:0]));
  assert property (@(posedge clk) window_reset_n && !ldret_valid[1] |=> $stable(return_tag[15:8]));

  // SPINE
  assign wake_valid = {return_valid, bcast_valid};
  assign wake_tag = {return_tag, bcast_tag};

endmodule
