// Instruction window: six scheduler queues, reorder buffer, busy table and tag spine.
module instruction_window (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [60:0]   scan_in,          // bits 60:48 feed chains stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [60:0]   scan_out,

  input  logic [3:0]    disp_valid,
  input  logic [11:0]   disp_queue,
  input  logic [95:0]   disp_src_tag,
  input  logic [11:0]   disp_src_valid,
  input  logic [31:0]   disp_dst_tag,
  input  logic [3:0]    disp_dst_valid,
  input  logic [31:0]   disp_prev_tag,
  input  logic [7:0]    disp_latency,
  input  logic [367:0]  disp_payload,

  output logic [5:0]    credit_queue,
  output logic [2:0]    credit_rob,
  output logic          credit_reset,

  output logic [5:0]    issue_valid,
  output logic [551:0]  issue_payload,
  output logic [143:0]  issue_src_tag,
  output logic [47:0]   issue_dst_tag,
  output logic [5:0]    issue_dst_valid,
  output logic [41:0]   issue_rob_index,

  input  logic [5:0]    cmpl_valid,
  input  logic [41:0]   cmpl_rob_index,
  input  logic [5:0]    cmpl_exception,
  input  logic [383:0]  cmpl_record,

  input  logic [1:0]    ldret_valid,
  input  logic [15:0]   ldret_tag,

  output logic [3:0]    retire_valid,
  output logic [31:0]   retire_tag,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]   apb_paddr,        // bits 1:0 are ignored
  input  logic [3:0]    apb_pstrb,        // every write is a full word
  input  logic [2:0]    apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  // RESETS
  logic [5:0] partition_reset_n;
  logic       window_reset_n;
  logic       core_in_reset;

  window_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .partition_reset_n (partition_reset_n),
    .window_reset_n    (window_reset_n),
    .credit_reset      (credit_reset),
    .core_in_reset     (core_in_reset)
  );

  // SPINE
  logic [5:0]  bcast_valid;
  logic [47:0] bcast_tag;
  logic [7:0]  wake_valid;
  logic [63:0] wake_tag;

  window_spine u_spine (
    .clk            (clk),
    .window_reset_n (window_reset_n),
    .scan_en        (scan_en),
    .ldret_valid    (ldret_valid),
    .ldret_tag      (ldret_tag),
    .bcast_valid    (bcast_valid),
    .bcast_tag      (bcast_tag),
    .wake_valid     (wake_valid),
    .wake_tag       (wake_tag)
  );

  // DISPATCH
  logic         flush_busy;
  logic         flush_hold;
  logic         flush_clear;
  logic         retire_pause;
  logic [191:0] busy_read_high;
  logic [191:0] busy_read_low;
  logic [11:0]  busy_read;
  logic [3:0]   busy_set_valid;
  logic [31:0]  busy_set_tag;
  logic [3:0]   alloc_valid;
  logic [3:0]   alloc_keep;
  logic [31:0]  alloc_prev_tag;
  logic [3:0]   alloc_dst_valid;
  logic [11:0]  alloc_queue;
  logic [27:0]  alloc_index;
  logic [3:0]   drop_valid;
  logic [11:0]  drop_queue;
  logic         dispatch_error;
  logic [5:0]   queue_valid;
  logic [143:0] queue_src_tag;
  logic [17:0]  queue_src_ready;
  logic [47:0]  queue_dst_tag;
  logic [5:0]   queue_dst_valid;
  logic [11:0]  queue_latency;
  logic [41:0]  queue_rob_index;
  logic [551:0] queue_payload;

  window_dispatch u_dispatch (
    .clk             (clk),
    .window_reset_n  (window_reset_n),
    .scan_en         (scan_en),
    .disp_valid      (disp_valid),
    .disp_queue      (disp_queue),
    .disp_src_tag    (disp_src_tag),
    .disp_src_valid  (disp_src_valid),
    .disp_dst_tag    (disp_dst_tag),
    .disp_dst_valid  (disp_dst_valid),
    .disp_prev_tag   (disp_prev_tag),
    .disp_latency    (disp_latency),
    .disp_payload    (disp_payload),
    .flush_busy      (flush_busy),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .busy_read_high  (busy_read_high),
    .busy_read_low   (busy_read_low),
    .busy_read       (busy_read),
    .busy_set_valid  (busy_set_valid),
    .busy_set_tag    (busy_set_tag),
    .alloc_valid     (alloc_valid),
    .alloc_keep      (alloc_keep),
    .alloc_prev_tag  (alloc_prev_tag),
    .alloc_dst_valid (alloc_dst_valid),
    .alloc_queue     (alloc_queue),
    .alloc_index     (alloc_index),
    .drop_valid      (drop_valid),
    .drop_queue      (drop_queue),
    .dispatch_error  (dispatch_error),
    .queue_valid     (queue_valid),
    .queue_src_tag   (queue_src_tag),
    .queue_src_ready (queue_src_ready),
    .queue_dst_tag   (queue_dst_tag),
    .queue_dst_valid (queue_dst_valid),
    .queue_latency   (queue_latency),
    .queue_rob_index (queue_rob_index),
    .queue_payload   (queue_payload)
  );

  // BUSY TABLE
  window_busy_table u_busy_table (
    .clk            (clk),
    .window_reset_n (window_reset_n),
    .clear_all      (flush_clear),
    .read_high      (busy_read_high),
    .read_low       (busy_read_low),
    .read_busy      (busy_read),
    .set_valid      (busy_set_valid),
    .set_tag        (busy_set_tag),
    .wake_valid     (wake_valid),
    .wake_tag       (wake_tag)
  );

  // REORDER BUFFER
  logic [5:0]  done_valid;
  logic [41:0] done_rob_index;
  logic [5:0]  done_exception;
  logic [3:0]  retire_slot;
  logic [3:0]  retire_prev_valid;
  logic [31:0] retire_prev_tag;
  logic [2:0]  retire_count;
  logic [6:0]  rob_head;
  logic [7:0]  rob_count;
  logic        exception_stop;
  logic [2:0]  exception_queue;
  logic        outstanding;
  logic        completion_error;

  window_rob u_rob (
    .clk               (clk),
    .window_reset_n    (window_reset_n),
    .scan_en           (scan_en),
    .flush_clear       (flush_clear),
    .retire_pause      (retire_pause),
    .alloc_valid       (alloc_valid),
    .alloc_keep        (alloc_keep),
    .alloc_prev_tag    (alloc_prev_tag),
    .alloc_dst_valid   (alloc_dst_valid),
    .alloc_queue       (alloc_queue),
    .alloc_index       (alloc_index),
    .issue_valid       (issue_valid),
    .issue_rob_index   (issue_rob_index),
    .done_valid        (done_valid),
    .done_rob_index    (done_rob_index),
    .done_exception    (done_exception),
    .retire_slot       (retire_slot),
    .retire_prev_valid (retire_prev_valid),
    .retire_prev_tag   (retire_prev_tag),
    .retire_count      (retire_count),
    .head              (rob_head),
    .count             (rob_count),
    .exception_stop    (exception_stop),
    .exception_queue   (exception_queue),
    .outstanding       (outstanding),
    .completion_error  (completion_error)
  );

  window_retire u_retire (
    .clk               (clk),
    .window_reset_n    (window_reset_n),
    .scan_en           (scan_en),
    .retire_slot       (retire_slot),
    .retire_prev_valid (retire_prev_valid),
    .retire_prev_tag   (retire_prev_tag),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag)
  );

  // CREDITS
  logic [5:0]  queue_credit;
  logic [11:0] credit_drop;

  window_credits u_credits (
    .clk            (clk),
    .window_reset_n (window_reset_n),
    .queue_credit   (queue_credit),
    .drop_valid     (drop_valid),
    .drop_queue     (drop_queue),
    .retire_count   (retire_count),
    .flush_clear    (flush_clear),
    .flush_count    (rob_count),
    .credit_queue   (credit_queue),
    .credit_rob     (credit_rob),
    .credit_drop    (credit_drop)
  );

  // FLUSH
  logic hold_issue;
  logic flush_start;

  window_flush u_flush (
    .clk            (clk),
    .window_reset_n (window_reset_n),
    .flush_start    (flush_start),
    .hold_issue     (hold_issue),
    .outstanding    (outstanding),
    .flush_busy     (flush_busy),
    .flush_hold     (flush_hold),
    .flush_clear    (flush_clear),
    .retire_pause   (retire_pause)
  );

  // REGISTERS
  logic         request;
  logic         access_write;
  logic [2:0]   access_register;
  logic [10:0]  access_wdata;
  logic         acknowledge;
  logic         access_error;
  logic [31:0]  core_read_data;
  logic [5:0]   record_read;
  logic [6:0]   record_index;
  logic [383:0] record_data;

  window_core_regs u_core_regs (
    .clk                    (clk),
    .window_reset_n         (window_reset_n),
    .scan_en                (scan_en),
    .request                (request),
    .access_write           (access_write),
    .access_register        (access_register),
    .access_wdata           (access_wdata),
    .acknowledge            (acknowledge),
    .access_error           (access_error),
    .read_data              (core_read_data),
    .flush_busy             (flush_busy),
    .exception_stop         (exception_stop),
    .exception_queue        (exception_queue),
    .rob_head               (rob_head),
    .rob_count              (rob_count),
    .dispatch_error_event   (dispatch_error),
    .completion_error_event (completion_error),
    .hold_issue             (hold_issue),
    .flush_start            (flush_start),
    .record_read            (record_read),
    .record_index           (record_index),
    .record_data            (record_data)
  );

  window_apb u_apb (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_in_reset   (core_in_reset),
    .acknowledge     (acknowledge),
    .access_error    (access_error),
    .core_read_data  (core_read_data),
    .request         (request),
    .access_write    (access_write),
    .access_register (access_register),
    .access_wdata    (access_wdata)
  );

  // PARTITIONS
  scheduler_queue u_queue0 (
    .clk             (clk),
    .rst_n           (partition_reset_n[0]),
    .disp_valid      (queue_valid[0]),
    .disp_src_tag    (queue_src_tag[23:0]),
    .disp_src_ready  (queue_src_ready[2:0]),
    .disp_dst_tag    (queue_dst_tag[7:0]),
    .disp_dst_valid  (queue_dst_valid[0]),
    .disp_latency    (queue_latency[1:0]),
    .disp_rob_index  (queue_rob_index[6:0]),
    .disp_payload    (queue_payload[91:0]),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .bcast_valid     (bcast_valid[0]),
    .bcast_tag       (bcast_tag[7:0]),
    .issue_valid     (issue_valid[0]),
    .issue_payload   (issue_payload[91:0]),
    .issue_src_tag   (issue_src_tag[23:0]),
    .issue_dst_tag   (issue_dst_tag[7:0]),
    .issue_dst_valid (issue_dst_valid[0]),
    .issue_rob_index (issue_rob_index[6:0]),
    .cmpl_valid      (cmpl_valid[0]),
    .cmpl_rob_index  (cmpl_rob_index[6:0]),
    .cmpl_exception  (cmpl_exception[0]),
    .cmpl_record     (cmpl_record[63:0]),
    .done_valid      (done_valid[0]),
    .done_rob_index  (done_rob_index[6:0]),
    .done_exception  (done_exception[0]),
    .record_read     (record_read[0]),
    .record_index    (record_index),
    .record_data     (record_data[63:0]),
    .credit_valid    (queue_credit[0]),
    .credit_drop     (credit_drop[1:0]),
    .flush_hold      (flush_hold),
    .flush_clear     (flush_clear),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  scheduler_queue u_queue1 (
    .clk             (clk),
    .rst_n           (partition_reset_n[1]),
    .disp_valid      (queue_valid[1]),
    .disp_src_tag    (queue_src_tag[47:24]),
    .disp_src_ready  (queue_src_ready[5:3]),
    .disp_dst_tag    (queue_dst_tag[15:8]),
    .disp_dst_valid  (queue_dst_valid[1]),
    .disp_latency    (queue_latency[3:2]),
    .disp_rob_index  (queue_rob_index[13:7]),
    .disp_payload    (queue_payload[183:92]),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .bcast_valid     (bcast_valid[1]),
    .bcast_tag       (bcast_tag[15:8]),
    .issue_valid     (issue_valid[1]),
    .issue_payload   (issue_payload[183:92]),
    .issue_src_tag   (issue_src_tag[47:24]),
    .issue_dst_tag   (issue_dst_tag[15:8]),
    .issue_dst_valid (issue_dst_valid[1]),
    .issue_rob_index (issue_rob_index[13:7]),
    .cmpl_valid      (cmpl_valid[1]),
    .cmpl_rob_index  (cmpl_rob_index[13:7]),
    .cmpl_exception  (cmpl_exception[1]),
    .cmpl_record     (cmpl_record[127:64]),
    .done_valid      (done_valid[1]),
    .done_rob_index  (done_rob_index[13:7]),
    .done_exception  (done_exception[1]),
    .record_read     (record_read[1]),
    .record_index    (record_index),
    .record_data     (record_data[127:64]),
    .credit_valid    (queue_credit[1]),
    .credit_drop     (credit_drop[3:2]),
    .flush_hold      (flush_hold),
    .flush_clear     (flush_clear),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  scheduler_queue u_queue2 (
    .clk             (clk),
    .rst_n           (partition_reset_n[2]),
    .disp_valid      (queue_valid[2]),
    .disp_src_tag    (queue_src_tag[71:48]),
    .disp_src_ready  (queue_src_ready[8:6]),
    .disp_dst_tag    (queue_dst_tag[23:16]),
    .disp_dst_valid  (queue_dst_valid[2]),
    .disp_latency    (queue_latency[5:4]),
    .disp_rob_index  (queue_rob_index[20:14]),
    .disp_payload    (queue_payload[275:184]),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .bcast_valid     (bcast_valid[2]),
    .bcast_tag       (bcast_tag[23:16]),
    .issue_valid     (issue_valid[2]),
    .issue_payload   (issue_payload[275:184]),
    .issue_src_tag   (issue_src_tag[71:48]),
    .issue_dst_tag   (issue_dst_tag[23:16]),
    .issue_dst_valid (issue_dst_valid[2]),
    .issue_rob_index (issue_rob_index[20:14]),
    .cmpl_valid      (cmpl_valid[2]),
    .cmpl_rob_index  (cmpl_rob_index[20:14]),
    .cmpl_exception  (cmpl_exception[2]),
    .cmpl_record     (cmpl_record[191:128]),
    .done_valid      (done_valid[2]),
    .done_rob_index  (done_rob_index[20:14]),
    .done_exception  (done_exception[2]),
    .record_read     (record_read[2]),
    .record_index    (record_index),
    .record_data     (record_data[191:128]),
    .credit_valid    (queue_credit[2]),
    .credit_drop     (credit_drop[5:4]),
    .flush_hold      (flush_hold),
    .flush_clear     (flush_clear),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  scheduler_queue u_queue3 (
    .clk             (clk),
    .rst_n           (partition_reset_n[3]),
    .disp_valid      (queue_valid[3]),
    .disp_src_tag    (queue_src_tag[95:72]),
    .disp_src_ready  (queue_src_ready[11:9]),
    .disp_dst_tag    (queue_dst_tag[31:24]),
    .disp_dst_valid  (queue_dst_valid[3]),
    .disp_latency    (queue_latency[7:6]),
    .disp_rob_index  (queue_rob_index[27:21]),
    .disp_payload    (queue_payload[367:276]),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .bcast_valid     (bcast_valid[3]),
    .bcast_tag       (bcast_tag[31:24]),
    .issue_valid     (issue_valid[3]),
    .issue_payload   (issue_payload[367:276]),
    .issue_src_tag   (issue_src_tag[95:72]),
    .issue_dst_tag   (issue_dst_tag[31:24]),
    .issue_dst_valid (issue_dst_valid[3]),
    .issue_rob_index (issue_rob_index[27:21]),
    .cmpl_valid      (cmpl_valid[3]),
    .cmpl_rob_index  (cmpl_rob_index[27:21]),
    .cmpl_exception  (cmpl_exception[3]),
    .cmpl_record     (cmpl_record[255:192]),
    .done_valid      (done_valid[3]),
    .done_rob_index  (done_rob_index[27:21]),
    .done_exception  (done_exception[3]),
    .record_read     (record_read[3]),
    .record_index    (record_index),
    .record_data     (record_data[255:192]),
    .credit_valid    (queue_credit[3]),
    .credit_drop     (credit_drop[7:6]),
    .flush_hold      (flush_hold),
    .flush_clear     (flush_clear),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  scheduler_queue u_queue4 (
    .clk             (clk),
    .rst_n           (partition_reset_n[4]),
    .disp_valid      (queue_valid[4]),
    .disp_src_tag    (queue_src_tag[119:96]),
    .disp_src_ready  (queue_src_ready[14:12]),
    .disp_dst_tag    (queue_dst_tag[39:32]),
    .disp_dst_valid  (queue_dst_valid[4]),
    .disp_latency    (queue_latency[9:8]),
    .disp_rob_index  (queue_rob_index[34:28]),
    .disp_payload    (queue_payload[459:368]),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .bcast_valid     (bcast_valid[4]),
    .bcast_tag       (bcast_tag[39:32]),
    .issue_valid     (issue_valid[4]),
    .issue_payload   (issue_payload[459:368]),
    .issue_src_tag   (issue_src_tag[119:96]),
    .issue_dst_tag   (issue_dst_tag[39:32]),
    .issue_dst_valid (issue_dst_valid[4]),
    .issue_rob_index (issue_rob_index[34:28]),
    .cmpl_valid      (cmpl_valid[4]),
    .cmpl_rob_index  (cmpl_rob_index[34:28]),
    .cmpl_exception  (cmpl_exception[4]),
    .cmpl_record     (cmpl_record[319:256]),
    .done_valid      (done_valid[4]),
    .done_rob_index  (done_rob_index[34:28]),
    .done_exception  (done_exception[4]),
    .record_read     (record_read[4]),
    .record_index    (record_index),
    .record_data     (record_data[319:256]),
    .credit_valid    (queue_credit[4]),
    .credit_drop     (credit_drop[9:8]),
    .flush_hold      (flush_hold),
    .flush_clear     (flush_clear),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32])
  );

  scheduler_queue u_queue5 (
    .clk             (clk),
    .rst_n           (partition_reset_n[5]),
    .disp_valid      (queue_valid[5]),
    .disp_src_tag    (queue_src_tag[143:120]),
    .disp_src_ready  (queue_src_ready[17:15]),
    .disp_dst_tag    (queue_dst_tag[47:40]),
    .disp_dst_valid  (queue_dst_valid[5]),
    .disp_latency    (queue_latency[11:10]),
    .disp_rob_index  (queue_rob_index[41:35]),
    .disp_payload    (queue_payload[551:460]),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .bcast_valid     (bcast_valid[5]),
    .bcast_tag       (bcast_tag[47:40]),
    .issue_valid     (issue_valid[5]),
    .issue_payload   (issue_payload[551:460]),
    .issue_src_tag   (issue_src_tag[143:120]),
    .issue_dst_tag   (issue_dst_tag[47:40]),
    .issue_dst_valid (issue_dst_valid[5]),
    .issue_rob_index (issue_rob_index[41:35]),
    .cmpl_valid      (cmpl_valid[5]),
    .cmpl_rob_index  (cmpl_rob_index[41:35]),
    .cmpl_exception  (cmpl_exception[5]),
    .cmpl_record     (cmpl_record[383:320]),
    .done_valid      (done_valid[5]),
    .done_rob_index  (done_rob_index[41:35]),
    .done_exception  (done_exception[5]),
    .record_read     (record_read[5]),
    .record_index    (record_index),
    .record_data     (record_data[383:320]),
    .credit_valid    (queue_credit[5]),
    .credit_drop     (credit_drop[11:10]),
    .flush_hold      (flush_hold),
    .flush_clear     (flush_clear),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the layout, so their outputs are
  // tied low here and their inputs are left unread.
  assign scan_out[60:48] = '0;

  // PARTITION PORT ASSERTIONS
  // DONE FIELDS HELD WHILE DONE_VALID IS LOW
  assert property (@(posedge clk) $past(partition_reset_n[0], 2) && !done_valid[0]
                   |-> $stable(done_rob_index[6:0]) && $stable(done_exception[0]));
  assert property (@(posedge clk) $past(partition_reset_n[1], 2) && !done_valid[1]
                   |-> $stable(done_rob_index[13:7]) && $stable(done_exception[1]));
  assert property (@(posedge clk) $past(partition_reset_n[2], 2) && !done_valid[2]
                   |-> $stable(done_rob_index[20:14]) && $stable(done_exception[2]));
  assert property (@(posedge clk) $past(partition_reset_n[3], 2) && !done_valid[3]
                   |-> $stable(done_rob_index[27:21]) && $stable(done_exception[3]));
  assert property (@(posedge clk) $past(partition_reset_n[4], 2) && !done_valid[4]
                   |-> $stable(done_rob_index[34:28]) && $stable(done_exception[4]));
  assert property (@(posedge clk) $past(partition_reset_n[5], 2) && !done_valid[5]
                   |-> $stable(done_rob_index[41:35]) && $stable(done_exception[5]));

  // RECORD DATA HELD WITHOUT A REQUEST
  assert property (@(posedge clk) $past(!record_read[0]) |=> $stable(record_data[63:0]));
  assert property (@(posedge clk) $past(!record_read[1]) |=> $stable(record_data[127:64]));
  assert property (@(posedge clk) $past(!record_read[2]) |=> $stable(record_data[191:128]));
  assert property (@(posedge clk) $past(!record_read[3]) |=> $stable(record_data[255:192]));
  assert property (@(posedge clk) $past(!record_read[4]) |=> $stable(record_data[319:256]));
  assert property (@(posedge clk) $past(!record_read[5]) |=> $stable(record_data[383:320]));

endmodule
