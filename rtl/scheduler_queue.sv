// Scheduler queue of one execution port.
module scheduler_queue #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // DISPATCH
  input  logic        disp_valid,
  input  logic [23:0] disp_src_tag,
  input  logic [2:0]  disp_src_ready,
  input  logic [7:0]  disp_dst_tag,
  input  logic        disp_dst_valid,
  input  logic [1:0]  disp_latency,
  input  logic [6:0]  disp_rob_index,
  input  logic [91:0] disp_payload,

  // SPINE
  input  logic [7:0]  wake_valid,
  input  logic [63:0] wake_tag,
  output logic        bcast_valid,
  output logic [7:0]  bcast_tag,

  // ISSUE
  output logic        issue_valid,
  output logic [91:0] issue_payload,
  output logic [23:0] issue_src_tag,
  output logic [7:0]  issue_dst_tag,
  output logic        issue_dst_valid,
  output logic [6:0]  issue_rob_index,

  // COMPLETION
  input  logic        cmpl_valid,
  input  logic [6:0]  cmpl_rob_index,
  input  logic        cmpl_exception,
  input  logic [63:0] cmpl_record,
  output logic        done_valid,
  output logic [6:0]  done_rob_index,
  output logic        done_exception,
  input  logic        record_read,
  input  logic [6:0]  record_index,
  output logic [63:0] record_data,

  // CREDITS AND FLUSH
  output logic        credit_valid,
  input  logic [1:0]  credit_drop,
  input  logic        flush_hold,
  input  logic        flush_clear,

  // TEST
  // Scan chains are stitched in layout, and test mode only acts on the top's reset synchronizers.
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int ENTRY_FIELDS = 43;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = QUEUE_DEPTH / GROUP_SIZE;

  // RESET AND FLUSH REGISTERS
  logic reset_n_registered;
  logic reset_active;
  logic clear;
  logic hold_next;

  always_ff @(posedge clk) begin
    reset_n_registered <= rst_n;
  end

  assign reset_active = ~reset_n_registered;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      clear <= 1'b0;
    end
    else begin
      clear <= flush_clear;
    end
  end

  // The hold is registered in every entry's selectable bit.
  assign hold_next = flush_hold | flush_clear;

  // DISPATCH REGISTER
  logic        dispatch_valid;
  logic [23:0] dispatch_source_tag;
  logic [2:0]  dispatch_source_ready;
  logic [7:0]  dispatch_dst_tag;
  logic        dispatch_dst_valid;
  logic [2:0]  dispatch_broadcast;
  logic [6:0]  dispatch_rob_index;
  logic [91:0] dispatch_payload;
  logic        local_valid;
  logic [7:0]  local_tag;

  queue_dispatch u_dispatch (
    .clk                   (clk),
    .reset_active          (reset_active),
    .scan_en               (scan_en),
    .flush_clear           (clear),
    .disp_valid            (disp_valid),
    .disp_src_tag          (disp_src_tag),
    .disp_src_ready        (disp_src_ready),
    .disp_dst_tag          (disp_dst_tag),
    .disp_dst_valid        (disp_dst_valid),
    .disp_latency          (disp_latency),
    .disp_rob_index        (disp_rob_index),
    .disp_payload          (disp_payload),
    .wake_valid            (wake_valid),
    .wake_tag              (wake_tag),
    .local_valid           (local_valid),
    .local_tag             (local_tag),
    .dispatch_valid        (dispatch_valid),
    .dispatch_source_tag   (dispatch_source_tag),
    .dispatch_source_ready (dispatch_source_ready),
    .dispatch_dst_tag      (dispatch_dst_tag),
    .dispatch_dst_valid    (dispatch_dst_valid),
    .dispatch_broadcast    (dispatch_broadcast),
    .dispatch_rob_index    (dispatch_rob_index),
    .dispatch_payload      (dispatch_payload)
  );

  // ALLOCATION
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] allocate;

  queue_alloc #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_alloc (
    .dispatch_valid (dispatch_valid),
    .clear          (clear),
    .entry_valid    (entry_valid),
    .allocate       (allocate)
  );

  // ENTRIES
  logic [QUEUE_DEPTH-1:0]              eligible;
  logic [QUEUE_DEPTH-1:0]              request;
  logic [QUEUE_DEPTH-1:0]              grant;
  logic [QUEUE_DEPTH*ENTRY_FIELDS-1:0] entry_fields;
  logic                                slot_one_taken_next;
  logic                                slot_two_taken_next;
  logic [QUEUE_DEPTH*9-1:0]            local_fields;
  logic [GROUPS-1:0]                   group_local_valid;
  logic [GROUPS*8-1:0]                 group_local_tag;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic [23:0] source_tag;
    logic [7:0]  dst_tag;
    logic        dst_valid;
    logic [2:0]  broadcast;
    logic [6:0]  rob_index;

    queue_entry u_entry (
      .clk                 (clk),
      .reset_active        (reset_active),
      .scan_en             (scan_en),
      .clear               (clear),
      .allocate            (allocate[entry]),
      .grant               (grant[entry]),
      .write_source_tag    (dispatch_source_tag),
      .write_source_ready  (dispatch_source_ready),
      .write_dst_tag       (dispatch_dst_tag),
      .write_dst_valid     (dispatch_dst_valid),
      .write_broadcast     (dispatch_broadcast),
      .write_rob_index     (dispatch_rob_index),
      .wake_valid          (wake_valid),
      .wake_tag            (wake_tag),
      .local_valid         (group_local_valid[entry / GROUP_SIZE]),
      .local_tag           (group_local_tag[(entry / GROUP_SIZE)*8 +: 8]),
      .hold_next           (hold_next),
      .slot_one_taken_next (slot_one_taken_next),
      .slot_two_taken_next (slot_two_taken_next),
      .valid               (entry_valid[entry]),
      .eligible            (eligible[entry]),
      .request             (request[entry]),
      .source_tag          (source_tag),
      .dst_tag             (dst_tag),
      .dst_valid           (dst_valid),
      .broadcast           (broadcast),
      .rob_index           (rob_index)
    );

    assign entry_fields[entry*ENTRY_FIELDS +: ENTRY_FIELDS] = {broadcast, rob_index, dst_valid, dst_tag, source_tag};
    assign local_fields[entry*9 +: 9] = {broadcast[0], dst_tag};
  end

  // LOCAL WAKEUP COPIES
  // Each group of entries compares its sources against its own copy of the latency-1 winner's tag, so
  // that no single net carries the tag to every comparator. Only the last OR stage is copied: the group
  // terms are kept as shared wires, and each copy is held apart by dont_touch.
  (* keep *) logic [GROUPS*9-1:0] group_terms;

  for (genvar group = 0; group < GROUPS; group++) begin : g_local_terms
    queue_onehot_mux #(.ENTRIES(GROUP_SIZE), .WIDTH(9)) u_term_mux (
      .select (grant[group*GROUP_SIZE +: GROUP_SIZE]),
      .data   (local_fields[group*GROUP_SIZE*9 +: GROUP_SIZE*9]),
      .result (group_terms[group*9 +: 9])
    );
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_local
    (* dont_touch *) logic [8:0] local_copy;

    always_comb begin
      local_copy = '0;
      for (int term = 0; term < GROUPS; term++) begin
        local_copy = local_copy | group_terms[term*9 +: 9];
      end
    end

    assign {group_local_valid[group], group_local_tag[group*8 +: 8]} = local_copy;
  end

  // SELECT
  queue_age_matrix #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_age_matrix (
    .clk      (clk),
    .allocate (allocate),
    .eligible (eligible),
    .request  (request),
    .grant    (grant)
  );

  // WINNER FIELDS
  logic [ENTRY_FIELDS-1:0] winner_fields;
  logic                    winner_valid;
  logic [2:0]              winner_broadcast;
  logic [6:0]              winner_rob_index;
  logic                    winner_dst_valid;
  logic [7:0]              winner_dst_tag;
  logic [23:0]             winner_source_tag;

  queue_onehot_mux #(.ENTRIES(QUEUE_DEPTH), .WIDTH(ENTRY_FIELDS)) u_winner_mux (
    .select (grant),
    .data   (entry_fields),
    .result (winner_fields)
  );

  assign {winner_broadcast, winner_rob_index, winner_dst_valid, winner_dst_tag, winner_source_tag} = winner_fields;
  assign winner_valid = |grant;

  // A latency-1 winner wakes its own queue in the cycle it is selected.
  assign local_valid = winner_broadcast[0];
  assign local_tag = winner_dst_tag;

  // BROADCAST
  queue_broadcast u_broadcast (
    .clk                 (clk),
    .reset_active        (reset_active),
    .clear               (clear),
    .winner_broadcast    (winner_broadcast),
    .winner_tag          (winner_dst_tag),
    .slot_one_taken_next (slot_one_taken_next),
    .slot_two_taken_next (slot_two_taken_next),
    .bcast_valid         (bcast_valid),
    .bcast_tag           (bcast_tag)
  );

  // PAYLOAD MEMORY
  logic [4:0]  write_address;
  logic [4:0]  read_address;
  logic [91:0] payload_data;

  queue_encode #(.ENTRIES(QUEUE_DEPTH), .WIDTH(5)) u_write_encode (
    .one_hot (allocate),
    .index   (write_address)
  );

  queue_encode #(.ENTRIES(QUEUE_DEPTH), .WIDTH(5)) u_read_encode (
    .one_hot (grant),
    .index   (read_address)
  );

  // Allocation skips an entry freed on the same edge, so a write never meets a read of its word.
  payload_ram u_payload_ram (
    .clk           (clk),
    .write_enable  (|allocate),
    .write_address (write_address),
    .write_data    (dispatch_payload),
    .read_enable   (winner_valid),
    .read_address  (read_address),
    .read_data     (payload_data)
  );

  // ISSUE
  queue_issue u_issue (
    .clk               (clk),
    .reset_active      (reset_active),
    .scan_en           (scan_en),
    .winner_valid      (winner_valid),
    .winner_source_tag (winner_source_tag),
    .winner_dst_tag    (winner_dst_tag),
    .winner_dst_valid  (winner_dst_valid),
    .winner_rob_index  (winner_rob_index),
    .payload_data      (payload_data),
    .issue_valid       (issue_valid),
    .issue_payload     (issue_payload),
    .issue_src_tag     (issue_src_tag),
    .issue_dst_tag     (issue_dst_tag),
    .issue_dst_valid   (issue_dst_valid),
    .issue_rob_index   (issue_rob_index)
  );

  // COMPLETION
  queue_completion u_completion (
    .clk            (clk),
    .reset_active   (reset_active),
    .scan_en        (scan_en),
    .cmpl_valid     (cmpl_valid),
    .cmpl_rob_index (cmpl_rob_index),
    .cmpl_exception (cmpl_exception),
    .cmpl_record    (cmpl_record),
    .done_valid     (done_valid),
    .done_rob_index (done_rob_index),
    .done_exception (done_exception),
    .record_read    (record_read),
    .record_index   (record_index),
    .record_data    (record_data)
  );

  // CREDITS
  queue_credit #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_credit (
    .clk            (clk),
    .reset_active   (reset_active),
    .clear          (clear),
    .entry_valid    (entry_valid),
    .dispatch_valid (dispatch_valid),
    .arrival_valid  (disp_valid),
    .entry_freed    (winner_valid),
    .credit_drop    (credit_drop),
    .credit_valid   (credit_valid)
  );

  // SCAN
  assign scan_out = '0;

endmodule
