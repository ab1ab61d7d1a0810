// Register busy table of 256 tags with twelve read ports.
module window_busy_table (
  input  logic         clk,
  input  logic         window_reset_n,
  input  logic         clear_all,
  input  logic [191:0] read_high,      // one-hot tag bits 7:4 per port
  input  logic [191:0] read_low,       // one-hot tag bits 3:0 per port
  output logic [11:0]  read_busy,
  input  logic [3:0]   set_valid,
  input  logic [31:0]  set_tag,
  input  logic [7:0]   wake_valid,
  input  logic [63:0]  wake_tag
);

  logic [255:0] busy;
  logic [255:0] set_hit;
  logic [255:0] clear_hit;

  // SET AND CLEAR DECODE
  always_comb begin
    for (int entry = 0; entry < 256; entry++) begin
      set_hit[entry] = 1'b0;
      clear_hit[entry] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        set_hit[entry] = set_hit[entry] | (set_valid[slot] & (set_tag[slot*8 +: 8] == 8'(entry)));
      end
      for (int spine = 0; spine < 8; spine++) begin
        clear_hit[entry] = clear_hit[entry] | (wake_valid[spine] & (wake_tag[spine*8 +: 8] == 8'(entry)));
      end
    end
  end

  // TABLE
  // A set wins over a clear on one edge, because the clear belongs to the
  // tag's previous producer.
  always_ff @(posedge clk) begin
    if (!window_reset_n || clear_all)
      busy <= '0;
    else
      busy <= set_hit | (busy & ~clear_hit);
  end

  // READ PORTS
  // Each read is an AND-OR over one-hot row and column selects.
  for (genvar port = 0; port < 12; port++) begin : g_read
    logic [15:0] row_busy;

    for (genvar row = 0; row < 16; row++) begin : g_row
      assign row_busy[row] = |(read_low[port*16 +: 16] & busy[row*16 +: 16]);
    end

    assign read_busy[port] = |(read_high[port*16 +: 16] & row_busy);
  end

endmodule
