// Dispatch stages D0 and D1 and the crossbar into the six queues.
module window_dispatch (
  input  logic         clk,
  input  logic         window_reset_n,
  input  logic         scan_en,

  input  logic [3:0]   disp_valid,
  input  logic [11:0]  disp_queue,
  input  logic [95:0]  disp_src_tag,
  input  logic [11:0]  disp_src_valid,
  input  logic [31:0]  disp_dst_tag,
  input  logic [3:0]   disp_dst_valid,
  input  logic [31:0]  disp_prev_tag,
  input  logic [7:0]   disp_latency,
  input  logic [367:0] disp_payload,

  input  logic         flush_busy,
  input  logic [7:0]   wake_valid,
  input  logic [63:0]  wake_tag,

  output logic [191:0] busy_read_high,      // one-hot tag bits 7:4 per source
  output logic [191:0] busy_read_low,       // one-hot tag bits 3:0 per source
  input  logic [11:0]  busy_read,
  output logic [3:0]   busy_set_valid,
  output logic [31:0]  busy_set_tag,

  output logic [3:0]   alloc_valid,
  output logic [3:0]   alloc_keep,
  output logic [31:0]  alloc_prev_tag,
  output logic [3:0]   alloc_dst_valid,
  output logic [11:0]  alloc_queue,
  input  logic [27:0]  alloc_index,

  output logic [3:0]   drop_valid,
  output logic [11:0]  drop_queue,
  output logic         dispatch_error,

  output logic [5:0]   queue_valid,
  output logic [143:0] queue_src_tag,
  output logic [17:0]  queue_src_ready,
  output logic [47:0]  queue_dst_tag,
  output logic [5:0]   queue_dst_valid,
  output logic [11:0]  queue_latency,
  output logic [41:0]  queue_rob_index,
  output logic [551:0] queue_payload
);

  // D0 REGISTERS
  logic [3:0]   slot_valid;
  logic [11:0]  slot_queue;
  logic [95:0]  slot_src_tag;
  logic [11:0]  slot_src_valid;
  logic [31:0]  slot_dst_tag;
  logic [3:0]   slot_dst_valid;
  logic [31:0]  slot_prev_tag;
  logic [7:0]   slot_latency;
  logic [367:0] slot_payload;
  logic [191:0] slot_src_high;
  logic [191:0] slot_src_low;

  always_ff @(posedge clk) begin
    if (!window_reset_n)
      slot_valid <= '0;
    else
      slot_valid <= disp_valid;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clk;
    logic [2:0]  queue_q;
    logic [23:0] src_tag_q;
    logic [2:0]  src_valid_q;
    logic [7:0]  dst_tag_q;
    logic        dst_valid_q;
    logic [7:0]  prev_tag_q;
    logic [1:0]  latency_q;
    logic [91:0] payload_q;
    logic [47:0] src_high_next;
    logic [47:0] src_low_next;
    logic [47:0] src_high_q;
    logic [47:0] src_low_q;

    // The source tags are also stored decoded, which takes the decode off
    // the busy table's read in D1.
    always_comb begin
      for (int source = 0; source < 3; source++) begin
        src_high_next[source*16 +: 16] = 16'b1 << disp_src_tag[(3*slot+source)*8+4 +: 4];
        src_low_next[source*16 +: 16] = 16'b1 << disp_src_tag[(3*slot+source)*8 +: 4];
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (disp_valid[slot]),
      .force_on  (!window_reset_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      queue_q <= disp_queue[slot*3 +: 3];
      src_tag_q <= disp_src_tag[slot*24 +: 24];
      src_valid_q <= disp_src_valid[slot*3 +: 3];
      dst_tag_q <= disp_dst_tag[slot*8 +: 8];
      dst_valid_q <= disp_dst_valid[slot];
      prev_tag_q <= disp_prev_tag[slot*8 +: 8];
      latency_q <= disp_latency[slot*2 +: 2];
      payload_q <= disp_payload[slot*92 +: 92];
      src_high_q <= src_high_next;
      src_low_q <= src_low_next;
    end

    assign slot_queue[slot*3 +: 3] = queue_q;
    assign slot_src_tag[slot*24 +: 24] = src_tag_q;
    assign slot_src_valid[slot*3 +: 3] = src_valid_q;
    assign slot_dst_tag[slot*8 +: 8] = dst_tag_q;
    assign slot_dst_valid[slot] = dst_valid_q;
    assign slot_prev_tag[slot*8 +: 8] = prev_tag_q;
    assign slot_latency[slot*2 +: 2] = latency_q;
    assign slot_payload[slot*92 +: 92] = payload_q;
    assign slot_src_high[slot*48 +: 48] = src_high_q;
    assign slot_src_low[slot*48 +: 48] = src_low_q;
  end

  // D1 CONFLICTS
  // A slot conflicts when it names queue 6 or 7 or the queue of an older
  // valid slot. It and every younger slot are dropped, and so is every slot
  // while a flush is in progress.
  logic [3:0] conflict;
  logic [3:0] stop;
  logic [3:0] keep;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      conflict[slot] = slot_queue[slot*3+1 +: 2] == 2'b11;
      for (int older = 0; older < slot; older++) begin
        conflict[slot] = conflict[slot] | (slot_valid[older] & (slot_queue[older*3 +: 3] == slot_queue[slot*3 +: 3]));
      end
      conflict[slot] = conflict[slot] & slot_valid[slot];
    end
  end

  assign stop[0] = conflict[0];
  assign stop[1] = stop[0] | conflict[1];
  assign stop[2] = stop[1] | conflict[2];
  assign stop[3] = stop[2] | conflict[3];
  assign keep = slot_valid & ~stop & {4{!flush_busy}};

  assign drop_valid = slot_valid & ~keep;
  assign drop_queue = slot_queue;
  assign dispatch_error = |drop_valid;

  // D1 SOURCE READINESS
  // A source is ready when unused, or written by no older slot of the group
  // and either not busy or on the spine in this cycle. A spine tag never
  // overrides a same-group writer, because it belongs to the tag's previous producer.
  logic [11:0] src_ready;

  assign busy_read_high = slot_src_high;
  assign busy_read_low = slot_src_low;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int source = 0; source < 3; source++) begin
        logic [7:0] tag;
        logic       group_hit;
        logic       spine_hit;
        tag = slot_src_tag[(3*slot+source)*8 +: 8];
        group_hit = 1'b0;
        spine_hit = 1'b0;
        for (int older = 0; older < slot; older++) begin
          group_hit = group_hit | (slot_valid[older] & slot_dst_valid[older] & (slot_dst_tag[older*8 +: 8] == tag));
        end
        for (int spine = 0; spine < 8; spine++) begin
          spine_hit = spine_hit | (wake_valid[spine] & (wake_tag[spine*8 +: 8] == tag));
        end
        src_ready[3*slot+source] = !slot_src_valid[3*slot+source] | (!group_hit & (!busy_read[3*slot+source] | spine_hit));
      end
    end
  end

  // D1 BUSY SET AND ROB ALLOCATION
  assign busy_set_valid = keep & slot_dst_valid;
  assign busy_set_tag = slot_dst_tag;

  assign alloc_valid = slot_valid;
  assign alloc_keep = keep;
  assign alloc_prev_tag = slot_prev_tag;
  assign alloc_dst_valid = slot_dst_valid;
  assign alloc_queue = slot_queue;

  // CROSSBAR AND D1 OUTPUT REGISTERS
  for (genvar queue = 0; queue < 6; queue++) begin : g_queue
    logic [3:0]  select;
    logic        bundle_valid;
    logic        bundle_clk;
    logic        valid_q;
    logic [23:0] src_tag_next;
    logic [2:0]  src_ready_next;
    logic [7:0]  dst_tag_next;
    logic        dst_valid_next;
    logic [1:0]  latency_next;
    logic [6:0]  rob_index_next;
    logic [91:0] payload_next;
    logic [23:0] src_tag_q;
    logic [2:0]  src_ready_q;
    logic [7:0]  dst_tag_q;
    logic        dst_valid_q;
    logic [1:0]  latency_q;
    logic [6:0]  rob_index_q;
    logic [91:0] payload_q;

    // The data select and the clock gate take the oldest valid slot that
    // names the queue, and keep only decides whether the bundle is valid.
    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        select[slot] = slot_valid[slot] & (slot_queue[slot*3 +: 3] == 3'(queue));
        for (int older = 0; older < slot; older++) begin
          select[slot] = select[slot] & !(slot_valid[older] & (slot_queue[older*3 +: 3] == 3'(queue)));
        end
      end
    end

    assign bundle_valid = |(select & keep);

    always_comb begin
      src_tag_next = '0;
      src_ready_next = '0;
      dst_tag_next = '0;
      dst_valid_next = 1'b0;
      latency_next = '0;
      rob_index_next = '0;
      payload_next = '0;
      for (int slot = 0; slot < 4; slot++) begin
        src_tag_next = src_tag_next | ({24{select[slot]}} & slot_src_tag[slot*24 +: 24]);
        src_ready_next = src_ready_next | ({3{select[slot]}} & src_ready[slot*3 +: 3]);
        dst_tag_next = dst_tag_next | ({8{select[slot]}} & slot_dst_tag[slot*8 +: 8]);
        dst_valid_next = dst_valid_next | (select[slot] & slot_dst_valid[slot]);
        latency_next = latency_next | ({2{select[slot]}} & slot_latency[slot*2 +: 2]);
        rob_index_next = rob_index_next | ({7{select[slot]}} & alloc_index[slot*7 +: 7]);
        payload_next = payload_next | ({92{select[slot]}} & slot_payload[slot*92 +: 92]);
      end
    end

    always_ff @(posedge clk) begin
      if (!window_reset_n)
        valid_q <= 1'b0;
      else
        valid_q <= bundle_valid;
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (|select),
      .force_on  (!window_reset_n),
      .scan_en   (scan_en),
      .gated_clk (bundle_clk)
    );

    always_ff @(posedge bundle_clk) begin
      src_tag_q <= src_tag_next;
      src_ready_q <= src_ready_next;
      dst_tag_q <= dst_tag_next;
      dst_valid_q <= dst_valid_next;
      latency_q <= latency_next;
      rob_index_q <= rob_index_next;
      payload_q <= payload_next;
    end

    assign queue_valid[queue] = valid_q;
    assign queue_src_tag[queue*24 +: 24] = src_tag_q;
    assign queue_src_ready[queue*3 +: 3] = src_ready_q;
    assign queue_dst_tag[queue*8 +: 8] = dst_tag_q;
    assign queue_dst_valid[queue] = dst_valid_q;
    assign queue_latency[queue*2 +: 2] = latency_q;
    assign queue_rob_index[queue*7 +: 7] = rob_index_q;
    assign queue_payload[queue*92 +: 92] = payload_q;
  end

endmodule
