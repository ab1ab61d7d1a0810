// Credit returns to rename for the six queues and the ROB.
module window_credits (
  input  logic        clk,
  input  logic        window_reset_n,
  input  logic [5:0]  queue_credit,       // from the partitions
  input  logic [3:0]  drop_valid,
  input  logic [11:0] drop_queue,
  input  logic [2:0]  retire_count,
  input  logic        flush_clear,
  input  logic [7:0]  flush_count,        // ROB entries cleared by the flush
  output logic [5:0]  credit_queue,
  output logic [2:0]  credit_rob,
  output logic [11:0] credit_drop         // to the partitions
);

  // INPUT REGISTERS
  // Drops and retirements are credited one cycle later, which keeps D1 and
  // the retirement decision out of the counters.
  logic [3:0]  dropped_valid;
  logic [11:0] dropped_queue;
  logic [2:0]  retired;

  always_ff @(posedge clk) begin
    if (!window_reset_n) begin
      dropped_valid <= '0;
      dropped_queue <= '0;
      retired <= '0;
    end else begin
      dropped_valid <= drop_valid;
      dropped_queue <= drop_queue;
      retired <= retire_count;
    end
  end

  // QUEUE CREDITS
  always_ff @(posedge clk) begin
    if (!window_reset_n)
      credit_queue <= '0;
    else
      credit_queue <= queue_credit;
  end

  // DROPPED SLOTS PER QUEUE
  // A partition takes at most three drops per cycle. Four drops for one
  // queue can only come from a group sampled during a flush, and the fourth
  // is carried over to a later cycle.
  for (genvar queue = 0; queue < 6; queue++) begin : g_queue
    logic [2:0] dropped;
    logic [5:0] carried;
    logic [5:0] total;
    logic [1:0] sent;
    logic [1:0] sent_q;

    always_comb begin
      dropped = '0;
      for (int slot = 0; slot < 4; slot++) begin
        dropped = dropped + 3'(dropped_valid[slot] & (dropped_queue[slot*3 +: 3] == 3'(queue)));
      end
    end

    assign total = carried + 6'(dropped);
    assign sent = (total > 6'd3) ? 2'd3 : total[1:0];

    always_ff @(posedge clk) begin
      if (!window_reset_n) begin
        carried <= '0;
        sent_q <= '0;
      end else begin
        carried <= total - 6'(sent);
        sent_q <= sent;
      end
    end

    assign credit_drop[queue*2 +: 2] = sent_q;
  end

  // ROB CREDITS
  // The pending count starts at 128 after a reset and returns up to four
  // credits per cycle.
  logic [7:0] pending;
  logic [2:0] returned;
  logic [2:0] dropped_total;
  logic [7:0] flush_added;

  assign returned = (pending > 8'd4) ? 3'd4 : pending[2:0];
  assign dropped_total = 3'(dropped_valid[0]) + 3'(dropped_valid[1]) + 3'(dropped_valid[2]) + 3'(dropped_valid[3]);
  assign flush_added = flush_clear ? flush_count : 8'd0;

  always_ff @(posedge clk) begin
    if (!window_reset_n) begin
      pending <= 8'd128;
      credit_rob <= '0;
    end else begin
      pending <= pending - 8'(returned) + 8'(retired) + 8'(dropped_total) + flush_added;
      credit_rob <= returned;
    end
  end

endmodule
