// Self-checking top-level testbench of the instruction window.
module tb;
  // The cell models' 10 ps precision would otherwise carry over to the bench
  // in some file lists, round the core period and merge the fine setup steps.
  timeunit 1ns;
  timeprecision 1ps;

  import window_model_pkg::*;

  localparam int ARCH_REGS = 32;
  localparam int STIM_BITS = 1024;
  localparam int EXPECT_BITS = 834;
  localparam int VECTOR_LINES = 8192;
  localparam int APB_TIMEOUT = 64;
  localparam int READY_ISSUE_BOUND = 8;
  localparam int BURST_CYCLES = 20;
  localparam int BROADCAST_STREAM = 16;
  localparam int RECORD_TRIALS = 36;

  // CLOCKS
  real period_ns;
  logic clk = 0;
  logic apb_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // One low phase of apb_clk can be lengthened, which moves the phase of
  // apb_clk against clk, as asynchronous clocks may.
  real apb_stretch = 0.0;
  initial forever begin
    #5.0 apb_clk = ~apb_clk;
    if (!apb_clk && apb_stretch > 0.0) begin
      #(apb_stretch);
      apb_stretch = 0.0;
    end
  end

  realtime clk_edge_seen = 0.0;
  real clk_period_seen = 1.0;

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_edge_seen;
    clk_edge_seen = $realtime;
  end


  // DESIGN
  logic rst_n = 0;
  logic apb_rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [60:0] scan_in = '0;
  logic [60:0] scan_out;

  logic [3:0] disp_valid;
  logic [11:0] disp_queue;
  logic [95:0] disp_src_tag;
  logic [11:0] disp_src_valid;
  logic [31:0] disp_dst_tag;
  logic [3:0] disp_dst_valid;
  logic [31:0] disp_prev_tag;
  logic [7:0] disp_latency;
  logic [367:0] disp_payload;
  logic [5:0] credit_queue;
  logic [2:0] credit_rob;
  logic credit_reset;
  logic [5:0] issue_valid;
  logic [551:0] issue_payload;
  logic [143:0] issue_src_tag;
  logic [47:0] issue_dst_tag;
  logic [5:0] issue_dst_valid;
  logic [41:0] issue_rob_index;
  logic [5:0] cmpl_valid;
  logic [41:0] cmpl_rob_index;
  logic [5:0] cmpl_exception;
  logic [383:0] cmpl_record;
  logic [1:0] ldret_valid;
  logic [15:0] ldret_tag;
  logic [3:0] retire_valid;
  logic [31:0] retire_tag;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  initial begin
    #45.0;
    apb_rst_n = 1;
  end

  instruction_window dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .disp_valid     (disp_valid),
    .disp_queue     (disp_queue),
    .disp_src_tag   (disp_src_tag),
    .disp_src_valid (disp_src_valid),
    .disp_dst_tag   (disp_dst_tag),
    .disp_dst_valid (disp_dst_valid),
    .disp_prev_tag  (disp_prev_tag),
    .disp_latency   (disp_latency),
    .disp_payload   (disp_payload),
    .credit_queue   (credit_queue),
    .credit_rob     (credit_rob),
    .credit_reset   (credit_reset),
    .issue_valid    (issue_valid),
    .issue_payload  (issue_payload),
    .issue_src_tag  (issue_src_tag),
    .issue_dst_tag  (issue_dst_tag),
    .issue_dst_valid(issue_dst_valid),
    .issue_rob_index(issue_rob_index),
    .cmpl_valid     (cmpl_valid),
    .cmpl_rob_index (cmpl_rob_index),
    .cmpl_exception (cmpl_exception),
    .cmpl_record    (cmpl_record),
    .ldret_valid    (ldret_valid),
    .ldret_tag      (ldret_tag),
    .retire_valid   (retire_valid),
    .retire_tag     (retire_tag),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // RUN CONTROL
  string test_name;
  int seed;
  int errors = 0;
  int unsigned cycle = 0;
  event cycle_done;
  bit trace = 0;
  bit vector_mode = 0;
  string fail_context = "";   // names the round of a sweep in its failures

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s%s", cycle, fail_context, message);
    if (errors >= 10) begin
      $error("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: no end after %0d us", limit_us);
    $finish;
  end

  // OPERATIONS
  typedef struct {
    int unsigned id;
    slot_t slot;
    int dst_arch;
    int producer [3];
    int epoch;
    bit kept;
    bit dropped;
    int dispatch_cycle;
    int issue_cycle;
    int ldret_cycle;
    int cmpl_cycle;
    bit exception;
    bit [63:0] record;
    bit hold;          // completion held by the test
    int ldret_delay;
    int cmpl_delay;
  } operation_t;

  operation_t ops [int unsigned];
  int unsigned labelled [int];
  int unsigned next_id = 1;
  int epoch = 0;
  int unsigned op_rob_index [int unsigned];
  bit [7:0] stray_tags [$];     // load returns of tags that are not busy

  // DIRECTED REQUESTS
  typedef struct {
    int queue;
    int latency;
    int dst_arch;       // -1: no destination
    int src_arch [3];   // -1: source unused
    bit exception;
    bit hold;
    int ldret_delay;
    int cmpl_delay;
    int label;          // 0: none, else a name for the test to find the operation
    int dst_pick;       // -1: the next free tag, else this one if it is free
    bit stray_ldret;    // a load return of the new tag on the edge that samples it
  } request_t;

  typedef struct {
    request_t slot [4];
    bit valid [4];
  } group_t;

  group_t directed [$];

  // RENAME
  int queue_credits [QUEUES];
  int rob_credits;
  bit [7:0] rename_map [ARCH_REGS];
  bit [7:0] committed_map [ARCH_REGS];
  bit [7:0] free_tags [$];
  int tag_producer [256];

  // Stimulus knobs
  bit generate_traffic = 0;
  int slot_percent = 70;
  int latency_weight [4] = '{1, 1, 1, 1};
  int dst_percent = 85;
  int src_percent = 60;
  int arch_span = ARCH_REGS;
  int conflict_percent = 0;
  int queue_focus = -1;
  int focus_percent = 0;
  bit workload_pattern = 0;
  int workload_group = 0;
  bit workload_sources = 1;
  int cmpl_delay_min = 1;
  int cmpl_delay_max = 4;
  int ldret_delay_min = 1;
  int ldret_delay_max = 8;
  bit hold_all_completions = 0;
  int exception_percent = 0;

  function automatic int pick_latency();
    int total;
    int draw;
    total = 0;
    foreach (latency_weight[i])
      total += latency_weight[i];
    draw = $urandom_range(total - 1);
    foreach (latency_weight[i]) begin
      if (draw < latency_weight[i])
        return i;
      draw -= latency_weight[i];
    end
    return 1;
  endfunction

  function automatic void rename_reset();
    for (int a = 0; a < ARCH_REGS; a++) begin
      rename_map[a] = a[7:0];
      committed_map[a] = a[7:0];
    end
    free_tags.delete();
    for (int t = ARCH_REGS; t < 256; t++)
      free_tags.push_back(t[7:0]);
    foreach (tag_producer[t])
      tag_producer[t] = -1;
    foreach (queue_credits[q])
      queue_credits[q] = 0;
    rob_credits = 0;
  endfunction

  // Rename gets back its committed map after a flush.
  function automatic void rename_restore();
    bit mapped [256];
    foreach (mapped[t])
      mapped[t] = 0;
    for (int a = 0; a < ARCH_REGS; a++) begin
      rename_map[a] = committed_map[a];
      mapped[committed_map[a]] = 1;
    end
    free_tags.delete();
    for (int t = 0; t < 256; t++)
      if (!mapped[t])
        free_tags.push_back(t[7:0]);
    foreach (tag_producer[t])
      tag_producer[t] = -1;
  endfunction

  function automatic request_t random_request(int queue, int group_index, int slot_index);
    request_t request;
    request.queue = queue;
    request.latency = pick_latency();
    request.exception = 0;
    request.hold = 0;
    request.ldret_delay = $urandom_range(ldret_delay_max, ldret_delay_min);
    request.cmpl_delay = $urandom_range(cmpl_delay_max, cmpl_delay_min);
    request.label = 0;
    request.dst_pick = -1;
    request.stray_ldret = 0;
    request.exception = $urandom_range(99) < exception_percent;
    if (workload_pattern) begin
      request.dst_arch = (4 * group_index + slot_index) % ARCH_REGS;
      for (int j = 0; j < 3; j++) begin
        int age;
        age = $urandom_range(7, 5);
        request.src_arch[j] = workload_sources && $urandom_range(99) < src_percent
                              ? (4 * (group_index - age) + $urandom_range(3) + 4 * ARCH_REGS) % ARCH_REGS : -1;
      end
    end else begin
      request.dst_arch = $urandom_range(99) < dst_percent ? $urandom_range(arch_span - 1) : -1;
      for (int j = 0; j < 3; j++)
        request.src_arch[j] = $urandom_range(99) < src_percent ? $urandom_range(arch_span - 1) : -1;
    end
    return request;
  endfunction

  // Slot of one request, booked in the operation table
  function automatic slot_t rename_slot(request_t request, int dispatch_cycle);
    operation_t op;
    slot_t slot;
    op.id = next_id++;
    slot = '0;
    slot.queue = request.queue[2:0];
    slot.latency = request.latency[1:0];
    for (int j = 0; j < 3; j++) begin
      op.producer[j] = -1;
      if (request.src_arch[j] >= 0) begin
        slot.src_valid[j] = 1;
        slot.src_tag[j] = rename_map[request.src_arch[j]];
        op.producer[j] = tag_producer[slot.src_tag[j]];
      end else begin
        slot.src_tag[j] = $urandom_range(255);
      end
    end
    op.dst_arch = request.dst_arch;
    if (request.dst_arch >= 0 && free_tags.size() > 0) begin
      slot.dst_valid = 1;
      slot.dst_tag = free_tags.pop_front();
      if (request.dst_pick >= 0)
        foreach (free_tags[i])
          if (free_tags[i] == request.dst_pick) begin
            free_tags[i] = slot.dst_tag;
            slot.dst_tag = request.dst_pick[7:0];
            break;
          end
      slot.prev_tag = rename_map[request.dst_arch];
      rename_map[request.dst_arch] = slot.dst_tag;
      tag_producer[slot.dst_tag] = op.id;
    end else begin
      op.dst_arch = -1;
      slot.dst_tag = $urandom_range(255);
      slot.prev_tag = $urandom_range(255);
    end
    slot.payload = {$urandom(), $urandom(), 28'($urandom()), op.id};
    op.slot = slot;
    op.epoch = epoch;
    op.kept = 0;
    op.dropped = 0;
    op.dispatch_cycle = dispatch_cycle;
    op.issue_cycle = -1;
    op.ldret_cycle = -1;
    op.cmpl_cycle = -1;
    op.exception = request.exception;
    op.record = {$urandom(), $urandom()};
    op.hold = request.hold;
    op.ldret_delay = request.ldret_delay;
    op.cmpl_delay = request.cmpl_delay;
    ops[op.id] = op;
    if (request.label != 0)
      labelled[request.label] = op.id;
    return slot;
  endfunction

  // Dispatch group within the credits rename owns
  function automatic void rename_group(ref edge_inputs_t drive, input int dispatch_cycle);
    bit [5:0] used;
    int rob_left;
    int queue_left [QUEUES];
    int conflict_slot;
    drive.disp_valid = '0;
    for (int k = 0; k < SLOTS; k++)
      drive.slot[k] = junk_slot();
    used = '0;
    rob_left = rob_credits;
    foreach (queue_left[q])
      queue_left[q] = queue_credits[q];

    if (directed.size() > 0) begin
      group_t group;
      bit fits;
      group = directed[0];
      fits = 1;
      for (int k = 0; k < SLOTS; k++)
        if (group.valid[k]) begin
          if (rob_left == 0)
            fits = 0;
          rob_left--;
          if (group.slot[k].queue < QUEUES) begin
            if (queue_left[group.slot[k].queue] == 0)
              fits = 0;
            queue_left[group.slot[k].queue]--;
          end
          if (group.slot[k].dst_arch >= 0 && free_tags.size() < 4)
            fits = 0;
        end
      if (!fits) begin
        if (trace)
          $display("trace %0d directed group waits: ROB credits %0d, queue credits %p, free tags %0d", cycle,
                   rob_credits, queue_credits, free_tags.size());
        return;
      end
      void'(directed.pop_front());
      for (int k = 0; k < SLOTS; k++)
        if (group.valid[k]) begin
          drive.disp_valid[k] = 1;
          drive.slot[k] = rename_slot(group.slot[k], dispatch_cycle);
          take_credits(group.slot[k].queue);
          if (group.slot[k].stray_ldret)
            stray_tags.push_front(drive.slot[k].dst_tag);
        end
      return;
    end

    if (!generate_traffic)
      return;
    conflict_slot = conflict_percent > 0 && $urandom_range(99) < conflict_percent ? $urandom_range(SLOTS - 1) : -1;
    for (int k = 0; k < SLOTS; k++) begin
      int queue;
      request_t request;
      if (workload_pattern) begin
        queue = (4 * workload_group + k) % QUEUES;
      end else if (k == conflict_slot) begin
        // A used queue or a queue number of 6 or 7
        queue = $urandom_range(7);
        if (queue < QUEUES && queue_left[queue] == 0)
          continue;
        if (queue >= QUEUES) begin
          if (rob_left == 0 || free_tags.size() < 8)
            continue;
          rob_left--;
          request = random_request(queue, 0, k);
          drive.disp_valid[k] = 1;
          drive.slot[k] = rename_slot(request, dispatch_cycle);
          take_credits(queue);
          continue;
        end
      end else begin
        if ($urandom_range(99) >= slot_percent)
          continue;
        if (queue_focus >= 0 && $urandom_range(99) < focus_percent)
          queue = queue_focus;
        else
          queue = $urandom_range(QUEUES - 1);
        if (used[queue])
          continue;
      end
      if (queue_left[queue] == 0 || rob_left == 0 || free_tags.size() < 8)
        continue;
      used[queue] = 1;
      queue_left[queue]--;
      rob_left--;
      request = random_request(queue, workload_group, k);
      if (workload_pattern)
        request.latency = queue % 4;
      drive.disp_valid[k] = 1;
      drive.slot[k] = rename_slot(request, dispatch_cycle);
      take_credits(queue);
    end
    if (workload_pattern && drive.disp_valid == 4'b1111)
      workload_group++;
  endfunction

  function automatic void take_credits(int queue);
    if (queue < QUEUES) begin
      if (queue_credits[queue] <= 0)
        $error("rename: slot for queue %0d sent without a queue credit", queue);
      queue_credits[queue]--;
    end
    if (rob_credits <= 0)
      $error("rename: slot sent without a ROB credit");
    rob_credits--;
  endfunction

  // EXECUTION
  typedef struct {
    int unsigned id;
    int due;
    int port;
  } pending_t;

  // One flat list for all ports: arrays of queues are not handled alike by every simulator
  pending_t cmpl_pending [$];
  pending_t ldret_pending [$];
  int ldret_sent_cycle [int unsigned];

  function automatic void execution_reset();
    cmpl_pending.delete();
    ldret_pending.delete();
  endfunction

  function automatic bit execution_idle();
    return cmpl_pending.size() == 0 && ldret_pending.size() == 0;
  endfunction

  // Completion schedule of an issued operation
  function automatic void execution_accept(int port, int unsigned id);
    pending_t item;
    operation_t op;
    op = ops[id];
    item.id = id;
    item.port = port;
    if (op.slot.latency == 0 && op.slot.dst_valid) begin
      item.due = cycle + op.ldret_delay;
      ldret_pending.push_back(item);
      item.due = cycle + op.ldret_delay + op.cmpl_delay - 1;
    end else begin
      item.due = cycle + op.cmpl_delay;
    end
    cmpl_pending.push_back(item);
  endfunction

  // Completions and load returns of the coming edge
  function automatic void execution_drive(ref edge_inputs_t drive);
    int sent;
    drive.cmpl_valid = '0;
    drive.ldret_valid = '0;
    for (int q = 0; q < QUEUES; q++) begin
      drive.cmpl_rob_index[q] = $urandom_range(127);
      drive.cmpl_exception[q] = $urandom_range(1);
      drive.cmpl_record[q] = {$urandom(), $urandom()};
    end
    for (int p = 0; p < LOAD_PORTS; p++)
      drive.ldret_tag[p] = $urandom_range(255);

    sent = 0;
    while (sent < LOAD_PORTS && stray_tags.size() > 0) begin
      drive.ldret_valid[sent] = 1;
      drive.ldret_tag[sent] = stray_tags.pop_front();
      sent++;
    end
    for (int i = 0; i < ldret_pending.size(); i++) begin
      operation_t op;
      op = ops[ldret_pending[i].id];
      if (sent == LOAD_PORTS || ldret_pending[i].due > cycle || op.hold || hold_all_completions)
        continue;
      assert (op.epoch == epoch)
        else $error("execution: load return of operation %0d issued before a core reset", op.id);
      drive.ldret_valid[sent] = 1;
      drive.ldret_tag[sent] = op.slot.dst_tag;
      ops[op.id].ldret_cycle = cycle;
      ldret_pending[i].due = -1;
      sent++;
    end
    for (int i = ldret_pending.size() - 1; i >= 0; i--)
      if (ldret_pending[i].due < 0)
        ldret_pending.delete(i);

    for (int i = 0; i < cmpl_pending.size(); i++) begin
      operation_t op;
      int q;
      q = cmpl_pending[i].port;
      op = ops[cmpl_pending[i].id];
      if (drive.cmpl_valid[q] || cmpl_pending[i].due > cycle || op.hold || hold_all_completions)
        continue;
      if (op.slot.latency == 0 && op.slot.dst_valid && op.ldret_cycle < 0)
        continue;
      // Ordering rules of the execution side
      assert (!(op.slot.latency == 0 && op.slot.dst_valid) || (op.ldret_cycle >= 0 && op.ldret_cycle <= cycle))
        else $error("execution: completion of load %0d before its load return", op.id);
      assert (op.epoch == epoch)
        else $error("execution: completion of operation %0d issued before a core reset", op.id);
      drive.cmpl_valid[q] = 1;
      drive.cmpl_rob_index[q] = op_rob_index[op.id];
      drive.cmpl_exception[q] = op.exception;
      drive.cmpl_record[q] = op.record;
      ops[op.id].cmpl_cycle = cycle;
      cmpl_pending[i].due = -1;
    end
    for (int i = cmpl_pending.size() - 1; i >= 0; i--)
      if (cmpl_pending[i].due < 0)
        cmpl_pending.delete(i);
  endfunction


  // Data fields of cmpl_ and ldret_ while no transfer is driven. They draw
  // from a seed of their own, so that the traffic of every run stays as it was.
  int idle_seed = 7;

  function automatic void idle_fields(ref edge_inputs_t drive);
    for (int q = 0; q < QUEUES; q++) begin
      drive.cmpl_rob_index[q] = 7'($random(idle_seed));
      drive.cmpl_exception[q] = 1'($random(idle_seed));
      drive.cmpl_record[q] = {$random(idle_seed), $random(idle_seed)};
    end
    for (int p = 0; p < LOAD_PORTS; p++)
      drive.ldret_tag[p] = 8'($random(idle_seed));
  endfunction

  function automatic slot_t junk_slot();
    slot_t slot;
    slot.queue = $urandom_range(7);
    slot.src_tag = {$urandom(), $urandom()};
    slot.src_valid = $urandom_range(7);
    slot.dst_tag = $urandom_range(255);
    slot.dst_valid = $urandom_range(1);
    slot.prev_tag = $urandom_range(255);
    slot.latency = $urandom_range(3);
    slot.payload = {$urandom(), $urandom(), $urandom()};
    return slot;
  endfunction

  // SCOREBOARD
  window_model model;
  window_model snapshot [$];
  edge_inputs_t snapshot_inputs [$];
  edge_inputs_t drive;
  edge_inputs_t last_drive;
  bit active = 0;             // model running against the design
  bit in_reset = 1;
  int reset_cycles = 0;
  bit hold_now = 0;
  bit hold_window = 0;
  bit hold_target = 0;
  bit credit_check = 1;
  bit flush_drop = 0;
  int dut_queue_credits [QUEUES];
  int dut_rob_credits;
  int credit_reset_cycles = 0;
  int release_cycles = 0;                // core edges from the end of the last core reset to credit_reset low
  bit reset_transfers = 0;
  bit reset_transfers_now = 0;
  bit stray_completion = 0;
  bit garbage_in_reset = 0;

  // Figures
  bit measure = 0;
  int measured_cycles = 0;
  int measured_dispatch = 0;
  int measured_retire = 0;
  bit burst_armed = 0;
  int burst_left = 0;
  int burst_issues = 0;
  int ready_issue_worst = 0;
  int queued_issue_worst = 0;
  int slot_waits = 0;

  // Ready operations not yet issued
  int unsigned ready_watch [$];

  // Flush end watch
  bit flush_watch = 0;
  bit flush_clear_seen = 0;
  int flush_slack_queue [QUEUES];
  int flush_slack_rob = 0;

  // Retirements seen on retire_
  int retired_seen = 0;

  function automatic int compare_outputs(bit report);
    int mismatches;
    mismatches = 0;
    if (issue_valid !== model.issue_valid) begin
      mismatches++;
      if (report)
        fail($sformatf("issue_valid expected %b seen %b", model.issue_valid, issue_valid));
    end
    for (int q = 0; q < QUEUES; q++) begin
      entry_t expected;
      expected = model.issue_entry[q];
      if (issue_payload[q*92 +: 92] !== expected.op.payload
          || issue_src_tag[q*24 +: 24] !== expected.op.src_tag
          || issue_dst_tag[q*8 +: 8] !== expected.op.dst_tag
          || issue_dst_valid[q] !== expected.op.dst_valid
          || issue_rob_index[q*7 +: 7] !== expected.rob_index) begin
        mismatches++;
        if (report)
          fail($sformatf("issue port %0d expected op %0d rob %0d src %h dst %h/%b, seen op %0d rob %0d src %h dst %h/%b",
                         q, expected.op.payload[31:0], expected.rob_index, expected.op.src_tag,
                         expected.op.dst_tag, expected.op.dst_valid, issue_payload[q*92 +: 32],
                         issue_rob_index[q*7 +: 7], issue_src_tag[q*24 +: 24], issue_dst_tag[q*8 +: 8],
                         issue_dst_valid[q]));
      end
    end
    return mismatches;
  endfunction

  function automatic void compare_retire();
    if (retire_valid !== model.retire_valid)
      fail($sformatf("retire_valid expected %b seen %b", model.retire_valid, retire_valid));
    for (int k = 0; k < SLOTS; k++)
      if (retire_tag[k*8 +: 8] !== model.retire_tag[k])
        fail($sformatf("retire slot %0d tag expected %h seen %h", k, model.retire_tag[k], retire_tag[k*8 +: 8]));
  endfunction

  function automatic void compare_credits();
    if (credit_reset !== 1'b0)
      fail("credit_reset high outside a core reset");
    if (!credit_check)
      return;
    for (int q = 0; q < QUEUES; q++) begin
      if (dut_queue_credits[q] > model.queue_sent[q])
        fail($sformatf("queue %0d returned %0d credits, only %0d entries were free", q,
                       dut_queue_credits[q], model.queue_sent[q]));
      if (dut_queue_credits[q] < model.queue_history[q][CREDIT_LAG])
        fail($sformatf("queue %0d returned %0d credits, %0d were owed %0d cycles ago", q,
                       dut_queue_credits[q], model.queue_history[q][CREDIT_LAG], CREDIT_LAG));
    end
    if (dut_rob_credits > model.rob_sent)
      fail($sformatf("ROB returned %0d credits, only %0d entries were free", dut_rob_credits, model.rob_sent));
    if (dut_rob_credits < model.rob_history[CREDIT_LAG])
      fail($sformatf("ROB returned %0d credits, %0d were owed %0d cycles ago", dut_rob_credits,
                     model.rob_history[CREDIT_LAG], CREDIT_LAG));
  endfunction

  // A source must be usable when its consumer is seen on issue_.
  function automatic void check_sources(int unsigned id);
    operation_t op;
    op = ops[id];
    for (int j = 0; j < 3; j++) begin
      operation_t producer;
      if (!op.slot.src_valid[j] || op.producer[j] < 0)
        continue;
      producer = ops[op.producer[j]];
      if (producer.dropped || producer.epoch != op.epoch)
        continue;
      if (producer.issue_cycle < 0) begin
        fail($sformatf("op %0d issued before its producer %0d of tag %h", id, producer.id, op.slot.src_tag[j]));
      end else if (producer.slot.latency != 0) begin
        if (cycle < producer.issue_cycle + producer.slot.latency)
          fail($sformatf("op %0d issued %0d cycles after its latency-%0d producer %0d", id,
                         cycle - producer.issue_cycle, producer.slot.latency, producer.id));
      end else if (producer.ldret_cycle < 0 || cycle < producer.ldret_cycle + 4) begin
        fail($sformatf("op %0d issued at %0d before the load return of its producer %0d (at %0d)", id, cycle,
                       producer.id, producer.ldret_cycle));
      end
    end
  endfunction

  function automatic void observe_issue();
    for (int q = 0; q < QUEUES; q++) begin
      int unsigned id;
      int delay;
      if (issue_valid[q] !== 1'b1)
        continue;
      id = issue_payload[q*92 +: 32];
      if (!ops.exists(id) || ops[id].epoch != epoch || !ops[id].kept) begin
        fail($sformatf("issue port %0d shows operation %0d that is not in the window", q, id));
        continue;
      end
      if (ops[id].issue_cycle >= 0) begin
        fail($sformatf("operation %0d issued twice", id));
        continue;
      end
      if (ops[id].slot.queue != q)
        fail($sformatf("operation %0d of queue %0d issued on port %0d", id, ops[id].slot.queue, q));
      ops[id].issue_cycle = cycle;
      check_sources(id);
      delay = cycle - ops[id].dispatch_cycle;
      if (delay > queued_issue_worst)
        queued_issue_worst = delay;
      if (model.rob[issue_rob_index[q*7 +: 7]].clear_path) begin
        if (delay > ready_issue_worst)
          ready_issue_worst = delay;
        if (delay > 6)
          slot_waits++;
      end
      execution_accept(q, id);
    end
  endfunction

  // Ready issue bound
  function automatic void check_ready_bound();
    for (int i = ready_watch.size() - 1; i >= 0; i--) begin
      operation_t op;
      int waited;
      op = ops[ready_watch[i]];
      if (op.epoch != epoch || !op_rob_index.exists(op.id) || !model.rob[op_rob_index[op.id]].clear_path) begin
        ready_watch.delete(i);
        continue;
      end
      waited = (op.issue_cycle >= 0 ? op.issue_cycle : cycle) - op.dispatch_cycle;
      if (waited > READY_ISSUE_BOUND) begin
        string message;
        message = $sformatf("ready operation %0d of queue %0d (latency %0d, ROB %0d) sampled at cycle %0d is %s %0d cycles later, bound %0d",
                            op.id, op.slot.queue, op.slot.latency, op_rob_index[op.id], op.dispatch_cycle,
                            op.issue_cycle >= 0 ? "on issue_" : "not on issue_", waited, READY_ISSUE_BOUND);
        fail(message);
        $error("%s", message);
        ready_watch.delete(i);
      end else if (op.issue_cycle >= 0) begin
        ready_watch.delete(i);
      end
    end
  endfunction

  // Nothing issued may still be owed by execution when a flush ends, or its
  // late completion and load return would reach a reused ROB index and tag.
  function automatic void check_flush_end(string seen_by);
    foreach (cmpl_pending[i]) begin
      operation_t op;
      bit load;
      op = ops[cmpl_pending[i].id];
      load = op.slot.latency == 0 && op.slot.dst_valid;
      fail($sformatf("flush ended (%s) while operation %0d, issued at cycle %0d on port %0d with ROB index %0d, still lacks its %s",
                     seen_by, op.id, op.issue_cycle, cmpl_pending[i].port, op_rob_index[op.id],
                     load && op.ldret_cycle < 0 ? "load return and completion" : "completion"));
    end
  endfunction

  // The design returns credits for entries that the model still holds only
  // when a flush clears them.
  function automatic bit flush_credits_seen();
    for (int q = 0; q < QUEUES; q++)
      if (dut_queue_credits[q] > model.queue_sent[q] + flush_slack_queue[q])
        return 1;
    return dut_rob_credits > model.rob_sent + flush_slack_rob;
  endfunction

  function automatic void start_flush_watch();
    flush_watch = 1;
    flush_clear_seen = 0;
  endfunction

  // Kept, dropped and retired operations of the last edge
  function automatic void observe_model_events();
    foreach (model.clear_ids[i])
      ready_watch.push_back(model.clear_ids[i]);
    foreach (model.kept_ids[i]) begin
      ops[model.kept_ids[i]].kept = 1;
      op_rob_index[model.kept_ids[i]] = model.kept_index[i];
    end
    foreach (model.dropped_ids[i])
      ops[model.dropped_ids[i]].dropped = 1;
    foreach (model.retired_ids[i]) begin
      operation_t op;
      op = ops[model.retired_ids[i]];
      if (op.slot.dst_valid && op.dst_arch >= 0) begin
        free_tags.push_back(op.slot.prev_tag);
        committed_map[op.dst_arch] = op.slot.dst_tag;
      end
    end
    if (measure) begin
      measured_dispatch += model.kept_ids.size();
    end
  endfunction

  // The model's hold changed within the last two edges: replay them with it.
  function automatic bit replay_hold();
    window_model trial;
    if (snapshot.size() < 2)
      return 0;
    trial = snapshot[snapshot.size() - 2].copy();
    for (int i = snapshot_inputs.size() - 2; i < snapshot_inputs.size(); i++) begin
      edge_inputs_t replayed;
      replayed = snapshot_inputs[i];
      replayed.hold = hold_target;
      trial.step(replayed);
    end
    begin
      window_model saved;
      int mismatches;
      saved = model;
      model = trial;
      mismatches = compare_outputs(0);
      if (mismatches != 0) begin
        model = saved;
        return 0;
      end
    end
    hold_now = hold_target;
    hold_window = 0;
    return 1;
  endfunction

  // CORE CYCLE
  // Outputs are read at the falling edge, which holds the values that the
  // next rising edge samples, and inputs for that edge are driven right after.
  initial begin
    int process_seed;
    if (!$value$plusargs("seed=%d", process_seed))
      process_seed = 1;
    void'($urandom(process_seed * 7919 + 13));
    model = new();
    drive = '0;
    last_drive = '0;
    apply_drive();
    forever begin
      @(negedge clk);
      cycle++;
      core_cycle();
      apply_drive();
      -> cycle_done;
    end
  end

  function automatic void apply_drive();
    for (int k = 0; k < SLOTS; k++) begin
      disp_queue[k*3 +: 3] = drive.slot[k].queue;
      disp_src_tag[k*24 +: 24] = drive.slot[k].src_tag;
      disp_src_valid[k*3 +: 3] = drive.slot[k].src_valid;
      disp_dst_tag[k*8 +: 8] = drive.slot[k].dst_tag;
      disp_dst_valid[k] = drive.slot[k].dst_valid;
      disp_prev_tag[k*8 +: 8] = drive.slot[k].prev_tag;
      disp_latency[k*2 +: 2] = drive.slot[k].latency;
      disp_payload[k*92 +: 92] = drive.slot[k].payload;
    end
    disp_valid = drive.disp_valid;
    for (int q = 0; q < QUEUES; q++) begin
      cmpl_rob_index[q*7 +: 7] = drive.cmpl_rob_index[q];
      cmpl_exception[q] = drive.cmpl_exception[q];
      cmpl_record[q*64 +: 64] = drive.cmpl_record[q];
    end
    cmpl_valid = drive.cmpl_valid;
    ldret_valid = drive.ldret_valid;
    ldret_tag = {drive.ldret_tag[1], drive.ldret_tag[0]};
  endfunction


  function automatic void core_cycle();
    edge_inputs_t sampled;
    sampled = last_drive;
    last_drive = '0;

    if (vector_mode) begin
      vector_cycle();
      last_drive = drive;
      return;
    end

    // No output is judged before the reset has acted
    if (in_reset || (active == 0 && credit_reset !== 1'b0)) begin
      reset_cycles++;
      drive = '0;
      idle_fields(drive);
      if (garbage_in_reset && !rst_n && reset_cycles > 2) begin
        // Every core input toggles while the reset lasts and must be ignored
        for (int k = 0; k < SLOTS; k++)
          drive.slot[k] = junk_slot();
        drive.disp_valid = $urandom_range(15);
        drive.cmpl_valid = $urandom_range(63);
        drive.ldret_valid = $urandom_range(3);
        for (int q = 0; q < QUEUES; q++)
          drive.cmpl_rob_index[q] = $urandom_range(127);
        drive.ldret_tag[0] = $urandom_range(255);
        drive.ldret_tag[1] = $urandom_range(255);
        last_drive = drive;
      end
      if (!rst_n && reset_cycles >= 3 && credit_reset !== 1'b1)
        fail("credit_reset low during a core reset");
      if (!rst_n && reset_cycles >= 16 && (issue_valid !== '0 || retire_valid !== '0
                                          || credit_queue !== '0 || credit_rob !== '0))
        fail("outputs not 0 after 16 cycles of core reset");
      if (rst_n) begin
        credit_reset_cycles++;
        if (credit_reset_cycles > 40)
          fail("credit_reset still high 40 cycles after the core reset ended");
      end
      if (rst_n && credit_reset === 1'b0) begin
        release_cycles = credit_reset_cycles;
        in_reset = 0;
        start_window();
      end else begin
        return;
      end
    end else if (!active) begin
      drive = '0;
      idle_fields(drive);
      return;
    end else begin
      // EDGE OF THE SAMPLED INPUTS
      if (hold_window) begin
        snapshot.push_back(model.copy());
        if (snapshot.size() > 3)
          void'(snapshot.pop_front());
      end
      sampled.hold = hold_now;
      model.step(sampled);
      if (hold_window) begin
        snapshot_inputs.push_back(sampled);
        if (snapshot_inputs.size() > 3)
          void'(snapshot_inputs.pop_front());
      end
      observe_model_events();
    end

    if (trace)
      trace_cycle(sampled);

    // OUTPUTS DRIVEN FROM THAT EDGE
    for (int q = 0; q < QUEUES; q++)
      dut_queue_credits[q] += credit_queue[q] === 1'b1;
    dut_rob_credits += credit_rob;
    if (credit_rob > 4)
      fail($sformatf("credit_rob %0d above 4", credit_rob));
    if (compare_outputs(0) != 0) begin
      if (!(hold_window && replay_hold()))
        void'(compare_outputs(1));
    end
    compare_retire();
    compare_credits();
    observe_issue();
    check_ready_bound();
    if (flush_watch && !flush_clear_seen && flush_credits_seen()) begin
      flush_clear_seen = 1;
      check_flush_end("credits of cleared entries");
    end
    for (int k = 0; k < SLOTS; k++)
      retired_seen += retire_valid[k] === 1'b1;
    if (measure) begin
      measured_cycles++;
      for (int k = 0; k < SLOTS; k++)
        measured_retire += retire_valid[k] === 1'b1;
    end

    // Issue burst window
    if (burst_armed && issue_valid === '1) begin
      burst_armed = 0;
      burst_left = BURST_CYCLES;
      burst_issues = 0;
    end
    if (burst_left > 0) begin
      for (int q = 0; q < QUEUES; q++)
        burst_issues += issue_valid[q] === 1'b1;
      burst_left--;
    end

    // INPUTS FOR THE NEXT EDGE
    drive = '0;
    rename_group(drive, cycle);
    execution_drive(drive);
    if (reset_transfers_now) begin
      // A completion and a load return on every port in the first cycle
      reset_transfers_now = 0;
      for (int q = 0; q < QUEUES; q++) begin
        drive.cmpl_valid[q] = 1;
        drive.cmpl_rob_index[q] = 7'(q * 9 + 3);
      end
      drive.ldret_valid = '1;
    end
    if (stray_completion) begin
      stray_completion = 0;
      drive.cmpl_valid[5] = 1;
      drive.cmpl_rob_index[5] = model.tail + 7'd10;
      drive.cmpl_exception[5] = 0;
    end
    drive.drop = flush_drop;
    last_drive = drive;

    // Credits seen now are owned from the next cycle on
    for (int q = 0; q < QUEUES; q++) begin
      queue_credits[q] += credit_queue[q] === 1'b1;
      if (queue_credits[q] > DEPTH)
        fail($sformatf("rename holds %0d credits for queue %0d", queue_credits[q], q));
    end
    rob_credits += credit_rob;
    if (rob_credits > ROB_SIZE)
      fail($sformatf("rename holds %0d ROB credits", rob_credits));
  endfunction

  // First cycle with credit_reset low
  function automatic void start_window();
    model.reset();
    model.leave_reset();
    snapshot.delete();
    snapshot_inputs.delete();
    foreach (dut_queue_credits[q])
      dut_queue_credits[q] = 0;
    dut_rob_credits = 0;
    active = 1;
    credit_reset_cycles = 0;
    reset_cycles = 0;
    hold_now = 0;
    hold_window = 0;
    credit_check = 1;
    flush_drop = 0;
    reset_transfers_now = reset_transfers;
    reset_transfers = 0;
  endfunction


  // Cycle trace for a failing run (+trace)
  function automatic void trace_cycle(edge_inputs_t sampled);
    string line;
    line = $sformatf("trace %0d hold %0d", cycle, sampled.hold);
    for (int k = 0; k < SLOTS; k++)
      if (sampled.disp_valid[k])
        line = {line, $sformatf(" | disp q%0d op %0d src %h/%b dst %h/%b lat %0d", sampled.slot[k].queue,
                                sampled.slot[k].payload[31:0], sampled.slot[k].src_tag, sampled.slot[k].src_valid,
                                sampled.slot[k].dst_tag, sampled.slot[k].dst_valid, sampled.slot[k].latency)};
    for (int q = 0; q < QUEUES; q++) begin
      if (sampled.cmpl_valid[q])
        line = {line, $sformatf(" | cmpl p%0d rob %0d", q, sampled.cmpl_rob_index[q])};
      if (issue_valid[q] === 1'b1 || model.issue_valid[q])
        line = {line, $sformatf(" | issue p%0d seen %0d/%0d model %0d/%0d", q, issue_valid[q],
                                issue_payload[q*92 +: 32], model.issue_valid[q], model.issue_entry[q].op.payload[31:0])};
    end
    for (int p = 0; p < LOAD_PORTS; p++)
      if (sampled.ldret_valid[p])
        line = {line, $sformatf(" | ldret %h", sampled.ldret_tag[p])};
    if (retire_valid !== '0 || model.retire_valid != '0)
      line = {line, $sformatf(" | retire seen %b model %b", retire_valid, model.retire_valid)};
    $display("%s", line);
  endfunction

  // CORE RESET
  task automatic core_reset(int length, bit transfers);
    rst_n = 0;
    in_reset = 1;
    active = 0;
    reset_cycles = 0;
    epoch++;
    generate_traffic = 0;
    directed.delete();
    rename_reset();
    execution_reset();
    drive = '0;
    last_drive = '0;
    apply_drive();
    if (transfers) begin
      // Rename sends a full group as soon as it owns the credits
      group_t group;
      group.valid = '{1, 1, 1, 1};
      for (int k = 0; k < SLOTS; k++)
        group.slot[k] = plain(k + 2, 1, k + 1);
      directed.push_back(group);
      reset_transfers = 1;
    end
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    while (!active)
      @(cycle_done);
  endtask

  // WAITING

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic bit window_empty();
    bit empty;
    empty = model.count == 0 && model.stage1_valid == '0 && execution_idle() && directed.size() == 0;
    for (int q = 0; q < QUEUES; q++)
      if (model.stage2_valid[q] || model.stage3_valid[q] || model.read_valid[q])
        empty = 0;
    return empty;
  endfunction

  // Drain and credit totals
  task automatic drain(string where);
    int waited;
    generate_traffic = 0;
    waited = 0;
    while (!window_empty() && waited < 3000) begin
      @(cycle_done);
      waited++;
    end
    if (!window_empty()) begin
      rob_entry_t oldest;
      oldest = model.rob[model.head];
      fail($sformatf("%s: window does not drain (%0d ROB entries left)", where, model.count));
      if (ops.exists(oldest.id))
        $display("oldest op %0d queue %0d done %0d issued at %0d, load return at %0d, completed at %0d, %0d completions owed",
                 oldest.id, oldest.queue, oldest.done, ops[oldest.id].issue_cycle, ops[oldest.id].ldret_cycle,
                 ops[oldest.id].cmpl_cycle, cmpl_pending.size());
    end
    wait_cycles(ROB_SIZE / 4 + 2 * CREDIT_LAG + 8);
    check_totals(where);
  endtask

  task automatic check_totals(string where);
    for (int q = 0; q < QUEUES; q++)
      if (queue_credits[q] != DEPTH)
        fail($sformatf("%s: rename holds %0d credits of queue %0d when idle", where, queue_credits[q], q));
    if (rob_credits != ROB_SIZE)
      fail($sformatf("%s: rename holds %0d ROB credits when idle", where, rob_credits));
  endtask

  // APB
  bit [31:0] apb_rdata;
  bit apb_error;
  int apb_waits;
  event access_done;   // at the sample of the completing edge

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] wdata);
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = 4'hf;
    apb_pprot = $urandom_range(7);
    @(negedge apb_clk);
    apb_penable = 1;
    apb_waits = 0;
    #4.5;
    while (apb_pready !== 1'b1 && apb_waits < APB_TIMEOUT) begin
      @(negedge apb_clk);
      #4.5;
      apb_waits++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("APB access to %h never completes", address));
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr;
    -> access_done;
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // Edges of the last access: the first of its access phase and the one that completes it
  realtime access_first_edge;
  realtime access_last_edge;
  bit access_phase = 0;

  always @(posedge apb_clk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if (!access_phase)
        access_first_edge = $realtime;
      access_phase = 1;
      if (apb_pready === 1'b1) begin
        access_last_edge = $realtime;
        access_phase = 0;
      end
    end else begin
      access_phase = 0;
    end
  end

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    apb_access(0, address, $urandom());
    data = apb_rdata;
    if (apb_error !== 1'b0)
      fail($sformatf("APB read of %h ends with PSLVERR", address));
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    apb_access(1, address, data);
    if (apb_error !== 1'b0)
      fail($sformatf("APB write of %h ends with PSLVERR", address));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, address, expected, mask));
  endtask

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] APB_STATUS = 12'h004;
  localparam bit [11:0] SCRATCH = 12'h008;
  localparam bit [11:0] CONTROL = 12'h100;
  localparam bit [11:0] COMMAND = 12'h104;
  localparam bit [11:0] STATUS = 12'h108;
  localparam bit [11:0] EXCEPTION = 12'h10C;
  localparam bit [11:0] RECORD_SEL = 12'h110;
  localparam bit [11:0] RECORD_LOW = 12'h114;
  localparam bit [11:0] RECORD_HIGH = 12'h118;
  bit [11:0] unmapped [5] = '{12'h00C, 12'h0FC, 12'h11C, 12'h200, 12'hFFC};

  // STATUS of an idle window
  function automatic bit [31:0] expected_status(bit flush_busy);
    bit [31:0] status;
    status = '0;
    status[0] = flush_busy;
    status[1] = model.exception_stop();
    status[2] = model.dispatch_error;
    status[3] = model.completion_error;
    status[14:8] = model.head;
    status[23:16] = model.count;
    return status;
  endfunction

  task automatic check_status(string where);
    apb_expect(STATUS, expected_status(0), 32'h00FF_7F0F, where);
  endtask

  // Sticky errors cleared
  task automatic clear_errors();
    apb_write(STATUS, 32'h0000_000C);
    model.dispatch_error = 0;
    model.completion_error = 0;
  endtask

  // Opens a window in which the model follows a hold that the design takes up
  // at an edge the bench cannot know.
  function automatic void open_hold_window(bit value);
    snapshot.delete();
    snapshot_inputs.delete();
    hold_target = value;
    hold_window = 1;
  endfunction

  task automatic set_hold_issue(bit value);
    open_hold_window(value);
    apb_write(CONTROL, {31'b0, value});
    wait_cycles(12);
    if (hold_window) begin
      hold_now = value;
      hold_window = 0;
    end
  endtask

  task automatic check_record(int queue, int index, bit [63:0] expected, string where);
    bit [31:0] low;
    bit [31:0] high;
    apb_write(RECORD_SEL, {21'b0, queue[2:0], 1'b0, index[6:0]});
    apb_read(RECORD_LOW, low);
    apb_read(RECORD_HIGH, high);
    if ({high, low} !== expected)
      fail($sformatf("%s: record of queue %0d entry %0d read %h, expected %h", where, queue, index,
                     {high, low}, expected));
  endtask

  // DIRECTED GROUPS
  function automatic request_t plain(int queue, int latency, int dst_arch);
    request_t request;
    request.queue = queue;
    request.latency = latency;
    request.dst_arch = dst_arch;
    request.src_arch = '{-1, -1, -1};
    request.exception = 0;
    request.hold = 0;
    request.ldret_delay = 1;
    request.cmpl_delay = 1;
    request.label = 0;
    request.dst_pick = -1;
    request.stray_ldret = 0;
    return request;
  endfunction

  function automatic void push_single(request_t request);
    group_t group;
    group.valid = '{1, 0, 0, 0};
    group.slot[0] = request;
    directed.push_back(group);
  endfunction

  function automatic void push_gap(int count);
    group_t group;
    group.valid = '{0, 0, 0, 0};
    repeat (count) directed.push_back(group);
  endfunction

  task automatic wait_directed();
    while (directed.size() > 0)
      @(cycle_done);
  endtask

  // RUNS
  task automatic run_workload();
    int burst_load;
    request_t request;
    int queue;
    real lowest;
    latency_weight = '{1, 1, 1, 1};
    ldret_delay_min = 1;
    ldret_delay_max = 1;
    cmpl_delay_min = 1;
    cmpl_delay_max = 1;
    src_percent = 70;
    workload_pattern = 1;
    generate_traffic = 1;
    wait_cycles(200);
    measure = 1;
    wait_cycles(1200);
    measure = 0;
    $display("FIGURE dispatch_per_cycle %0.3f", real'(measured_dispatch) / measured_cycles);
    $display("FIGURE retire_per_cycle %0.3f", real'(measured_retire) / measured_cycles);
    drain("workload steady state");
    workload_pattern = 0;

    // Issue bursts behind one load
    lowest = -1.0;
    for (int burst = 0; burst < 3; burst++) begin
      int waited;
      real rate;
      request = plain(0, 0, 0);
      request.hold = 1;
      request.label = 1;
      push_single(request);
      for (int i = 1; i < ROB_SIZE; i += 4) begin
        group_t group;
        for (int k = 0; k < SLOTS; k++) begin
          group.valid[k] = i + k < ROB_SIZE;
          queue = (i + k) % QUEUES;
          group.slot[k] = plain(queue, 1 + (i + k) % 3, 1 + (i + k) % (ARCH_REGS - 1));
          group.slot[k].src_arch[0] = 0;
        end
        directed.push_back(group);
      end
      wait_directed();
      while (model.count < ROB_SIZE)
        @(cycle_done);
      wait_cycles(8);
      burst_load = labelled[1];
      src_percent = 0;
      dst_percent = 100;
      slot_percent = 100;
      latency_weight = '{0, 1, 0, 0};
      generate_traffic = 1;
      ops[burst_load].hold = 0;
      while (ops[burst_load].ldret_cycle < 0)
        @(cycle_done);
      burst_armed = 1;
      waited = 0;
      while ((burst_armed || burst_left > 0) && waited < 100) begin
        @(cycle_done);
        waited++;
      end
      if (burst_armed) begin
        burst_armed = 0;
        fail($sformatf("issue burst %0d: no cycle with all six ports issuing after the load return", burst));
        rate = 0.0;
      end else begin
        rate = real'(burst_issues) / BURST_CYCLES;
      end
      $display("issue burst %0d: %0d issues in %0d cycles", burst, burst_issues, BURST_CYCLES);
      if (lowest < 0.0 || rate < lowest)
        lowest = rate;
      drain("workload burst");
    end
    $display("FIGURE issue_per_cycle %0.3f", lowest);
    $display("FIGURE ready_issue_cycles %0d", ready_issue_worst);
    $display("FIGURE queued_issue_cycles %0d", queued_issue_worst);
  endtask

  task automatic run_random(int cycles);
    for (int phase = 0; phase < cycles / 250; phase++) begin
      slot_percent = $urandom_range(100, 20);
      latency_weight = '{$urandom_range(3), $urandom_range(3) + 1, $urandom_range(3), $urandom_range(3)};
      arch_span = $urandom_range(ARCH_REGS, 4);
      src_percent = $urandom_range(90, 10);
      dst_percent = $urandom_range(100, 50);
      cmpl_delay_max = $urandom_range(12, 1);
      ldret_delay_max = $urandom_range(20, 1);
      queue_focus = $urandom_range(1) ? $urandom_range(QUEUES - 1) : -1;
      focus_percent = $urandom_range(80);
      generate_traffic = 1;
      wait_cycles(250);
    end
    drain("random traffic");
  endtask

  // One operation a cycle into one queue
  function automatic void push_stream(int queue, int latencies [$], bit some_without_destination);
    foreach (latencies[i]) begin
      request_t request;
      request = plain(queue, latencies[i], 1 + i % 24);
      if (some_without_destination && i % 5 == 4)
        request.dst_arch = -1;
      request.ldret_delay = 1 + i % 4;
      request.cmpl_delay = 1 + i % 3;
      push_single(request);
    end
    push_gap(16);
  endfunction

  // Broadcast slot streams
  task automatic slot_streams();
    int waits_before;
    int latencies [$];
    waits_before = slot_waits;
    latencies = {3, 3, 1};
    repeat (14) latencies.push_back(2);
    push_stream(2, latencies, 0);
    latencies = {3, 3, 3, 1};
    repeat (14) latencies.push_back(2);
    push_stream(5, latencies, 0);
    latencies = {3, 2, 1, 2, 2, 1, 2, 2, 2, 3, 3, 1, 2, 2, 2, 2, 1, 3, 2, 2, 2, 2};
    push_stream(0, latencies, 0);
    latencies = {2, 2, 3, 1, 1, 2, 3, 2, 1, 2, 3, 3, 1, 2, 2, 2, 2, 2};
    push_stream(3, latencies, 0);
    for (int stream = 0; stream < 6; stream++) begin
      latencies.delete();
      repeat (48) latencies.push_back(stream < 4 ? $urandom_range(3, 1) : $urandom_range(3));
      push_stream(stream, latencies, stream >= 4);
    end
    wait_directed();
    drain("broadcast slot streams");
    if (slot_waits == waits_before)
      fail("broadcast slot streams: no ready operation waited for its slot");
    $display("broadcast slot streams: %0d ready operations waited for their slot", slot_waits - waits_before);
  endtask

  // PASSED-OVER MARK AT EVERY ENTRY
  // Each pattern is released by one load return into three queues at once,
  // with its key entry built at a chosen index. Fillers below the key wait on a
  // second load and a placeholder on a third. Allocation takes the lowest free
  // index, so the placeholder frees the key's index when the key would
  // otherwise land above it, or frees index 0 for the younger operation when
  // the key sits at the top.
  localparam int PATTERN_ARCH = 28;
  localparam int FILLER_ARCH = 29;
  localparam int PLACEHOLDER_ARCH = 30;
  localparam int MARK_LOADS = 4000;
  localparam int MARK_PLACEHOLDERS = 4100;
  localparam int MARK_PATTERN = 4200;

  function automatic request_t waiting_on(int latency, int dst_arch, int source_arch);
    request_t request;
    request = plain(0, latency, dst_arch);
    request.src_arch[0] = source_arch;
    return request;
  endfunction

  // One group with the same request for each queue
  function automatic void push_across(int queues [$], request_t request, int label);
    group_t group;
    group.valid = '{0, 0, 0, 0};
    foreach (queues[i]) begin
      group.valid[i] = 1;
      group.slot[i] = request;
      group.slot[i].queue = queues[i];
      group.slot[i].label = label == 0 ? 0 : label + queues[i];
    end
    directed.push_back(group);
  endfunction

  task automatic wait_issued(int queues [$], int label, string what);
    int waited;
    waited = 0;
    foreach (queues[i])
      while (ops[labelled[label + queues[i]]].issue_cycle < 0 && waited < 60) begin
        @(cycle_done);
        waited++;
      end
    if (waited >= 60)
      fail($sformatf("mark sweep: %s never issued", what));
  endtask

  task automatic mark_pattern(int queues [$], int load_queues [$], int key, int latencies [$], int key_position,
                              int offsets [$]);
    int older;
    int younger;
    bit early;
    bit late;
    int fillers;
    int waited;
    group_t loads;
    older = key_position;
    younger = latencies.size() - key_position - 1;
    early = key < older;
    late = key + younger >= DEPTH;

    // Loads of the pattern, the fillers and the placeholder
    loads.valid = '{1, 1, 1, 0};
    foreach (load_queues[i]) begin
      loads.slot[i] = plain(load_queues[i], 0, PATTERN_ARCH + i);
      loads.slot[i].hold = 1;
      loads.slot[i].label = MARK_LOADS + i;
    end
    directed.push_back(loads);

    // Entries up to the key
    if (late)
      push_across(queues, waiting_on(1, -1, PLACEHOLDER_ARCH), MARK_PLACEHOLDERS);
    fillers = early ? key : key - older - late;
    repeat (fillers) push_across(queues, waiting_on(1, -1, FILLER_ARCH), 0);
    if (early)
      push_across(queues, waiting_on(1, -1, PLACEHOLDER_ARCH), MARK_PLACEHOLDERS);
    for (int i = 0; i < older; i++)
      push_across(queues, waiting_on(latencies[i], 1 + i, PATTERN_ARCH), MARK_PATTERN + 10 * i);
    if (early) begin
      wait_directed();
      wait_cycles(6);
      ops[labelled[MARK_LOADS + 2]].hold = 0;
      wait_issued(queues, MARK_PLACEHOLDERS, "placeholder");
    end
    push_across(queues, waiting_on(latencies[older], 1 + older, PATTERN_ARCH), MARK_PATTERN + 10 * older);
    if (late) begin
      wait_directed();
      wait_cycles(6);
      ops[labelled[MARK_LOADS + 2]].hold = 0;
      wait_issued(queues, MARK_PLACEHOLDERS, "placeholder");
    end
    for (int i = older + 1; i < latencies.size(); i++)
      push_across(queues, waiting_on(latencies[i], 1 + i, PATTERN_ARCH), MARK_PATTERN + 10 * i);
    wait_directed();
    wait_cycles(6);

    foreach (queues[i]) begin
      int unsigned id;
      id = labelled[MARK_PATTERN + 10 * older + queues[i]];
      if (!model.entry_valid[queues[i]][key] || model.entry[queues[i]][key].op.payload[31:0] != id)
        fail($sformatf("mark sweep: key operation %0d of queue %0d is not at entry %0d", id, queues[i], key));
    end

    // Release the pattern, then the fillers
    ops[labelled[MARK_LOADS]].hold = 0;
    for (int i = 0; i < latencies.size(); i++)
      wait_issued(queues, MARK_PATTERN + 10 * i, "pattern operation");
    foreach (queues[q]) begin
      int seen [$];
      int first;
      bit differs;
      first = ops[labelled[MARK_PATTERN + queues[q]]].issue_cycle;
      seen.delete();
      differs = 0;
      for (int i = 0; i < latencies.size(); i++) begin
        seen.push_back(ops[labelled[MARK_PATTERN + 10 * i + queues[q]]].issue_cycle - first);
        differs |= seen[i] != offsets[i];
      end
      if (differs)
        fail($sformatf("mark sweep: latencies %p with the key at entry %0d of queue %0d issue at offsets %p, expected %p",
                       latencies, key, queues[q], seen, offsets));
    end
    ops[labelled[MARK_LOADS + 1]].hold = 0;
    ops[labelled[MARK_LOADS + 2]].hold = 0;
    waited = 0;
    while (!window_empty() && waited < 400) begin
      @(cycle_done);
      waited++;
    end
    if (!window_empty())
      fail($sformatf("mark sweep: window not empty after the pattern at entry %0d", key));
  endtask

  // Latencies 2, 1, 3 pass over the latency-1 entry only after it lost to an
  // older entry, and 3, 3, 1, 2 need the mark of the latency-1 entry to hold
  // back the younger latency-2 entry.
  task automatic mark_sweep();
    for (int half = 0; half < 2; half++) begin
      int queues [$];
      int load_queues [$];
      int first_latencies [$];
      int first_offsets [$];
      int second_latencies [$];
      int second_offsets [$];
      queues = {3 * half, 3 * half + 1, 3 * half + 2};
      load_queues = {3 - 3 * half, 4 - 3 * half, 5 - 3 * half};
      first_latencies = {2, 1, 3};
      first_offsets = {0, 2, 1};
      second_latencies = {3, 3, 1, 2};
      second_offsets = {0, 1, 4, 5};
      for (int key = 0; key < DEPTH; key++) begin
        mark_pattern(queues, load_queues, key, first_latencies, 1, first_offsets);
        mark_pattern(queues, load_queues, key, second_latencies, 2, second_offsets);
      end
    end
    drain("passed-over mark at every entry");
    $display("mark sweep: both patterns with the key at each of the %0d entries of every queue", DEPTH);
  endtask

  task automatic run_latency();
    slot_streams();
    mark_sweep();
    latency_weight = '{2, 1, 1, 1};
    arch_span = 8;
    src_percent = 80;
    dst_percent = 95;
    slot_percent = 90;
    ldret_delay_min = 1;
    ldret_delay_max = 16;
    cmpl_delay_min = 1;
    cmpl_delay_max = 6;
    generate_traffic = 1;
    wait_cycles(1500);
    arch_span = 3;
    src_percent = 95;
    wait_cycles(1000);
    drain("mixed latencies");
  endtask

  task automatic run_wakeup();
    // Consumer sampled at every offset from a producer of every latency,
    // in the producer's queue and in another one.
    for (int latency = 0; latency < 4; latency++)
      for (int same = 0; same < 2; same++)
        for (int offset = 0; offset < 9; offset++)
          for (int delay = 1; delay < (latency == 0 ? 4 : 2); delay++) begin
            request_t producer;
            request_t consumer;
            producer = plain(2, latency, 5);
            producer.ldret_delay = delay;
            consumer = plain(same ? 2 : 4, 1, 6);
            consumer.src_arch = '{7, 5, -1};
            push_single(producer);
            if (offset == 0) begin
              group_t group;
              group = directed[directed.size() - 1];
              group.valid[1] = 1;
              group.slot[1] = consumer;
              directed[directed.size() - 1] = group;
            end else begin
              push_gap(offset - 1);
              push_single(consumer);
            end
            push_gap(10);
          end
    wait_directed();
    drain("dispatch against wakeup");

    // A load return of a tag on the edge that sets it busy again: the set wins
    for (int i = 0; i < 6; i++) begin
      request_t producer;
      request_t consumer;
      producer = plain(i, 0, 9);
      producer.ldret_delay = 6 + i;
      producer.stray_ldret = 1;
      consumer = plain((i + 2) % QUEUES, 1, 10);
      consumer.src_arch[1] = 9;
      push_single(producer);
      push_gap(i % 3);
      push_single(consumer);
      push_gap(20);
    end
    wait_directed();
    drain("busy set against a load return");

    // Same-group dependences on tags that the busy table shows free
    for (int i = 0; i < 200; i++) begin
      group_t group;
      bit [5:0] used;
      used = '0;
      for (int k = 0; k < SLOTS; k++) begin
        int queue;
        do queue = $urandom_range(QUEUES - 1); while (used[queue]);
        used[queue] = 1;
        group.valid[k] = $urandom_range(3) != 0;
        group.slot[k] = plain(queue, $urandom_range(3), 8 + k + 4 * (i % 2));
        group.slot[k].ldret_delay = $urandom_range(6, 1);
        group.slot[k].cmpl_delay = $urandom_range(4, 1);
        for (int j = 0; j < 3; j++)
          group.slot[k].src_arch[j] = $urandom_range(1) ? 8 + $urandom_range(7) : -1;
      end
      directed.push_back(group);
      if ($urandom_range(3) == 0)
        push_gap($urandom_range(4));
    end
    wait_directed();
    drain("same-group dependences");

    // Random traffic on few registers keeps sources in flight at dispatch
    arch_span = 4;
    src_percent = 90;
    latency_weight = '{1, 3, 1, 1};
    ldret_delay_max = 5;
    cmpl_delay_max = 3;
    slot_percent = 80;
    generate_traffic = 1;
    wait_cycles(1200);
    drain("wakeup traffic");
  endtask

  task automatic run_reuse();
    for (int queue = 0; queue < QUEUES; queue++) begin
      request_t load;
      int load_id;
      load = plain((queue + 3) % QUEUES, 0, 0);
      load.hold = 1;
      load.label = 100 + queue;
      push_single(load);
      // A chain of latency-1 entries, each woken by the one before it in the same queue
      for (int i = 0; i < DEPTH; i++) begin
        request_t waiting;
        waiting = plain(queue, 1, 1 + i % 20);
        waiting.src_arch[(i + 1) % 3] = 0;
        if (i > 0)
          waiting.src_arch[i % 3] = 1 + (i - 1) % 20;
        push_single(waiting);
      end
      wait_directed();
      wait_cycles(6);
      load_id = labelled[100 + queue];
      // The queue is full: each entry is refilled as soon as its credit returns
      queue_focus = queue;
      focus_percent = 100;
      slot_percent = 100;
      src_percent = 30;
      arch_span = 16;
      dst_percent = 90;
      latency_weight = '{1, 2, 1, 1};
      generate_traffic = 1;
      ops[load_id].hold = 0;
      wait_cycles(150);
      drain("entry reuse");
    end
    queue_focus = -1;
    slot_percent = 100;
    generate_traffic = 1;
    wait_cycles(600);
    drain("entry reuse, all queues");

    // Full queues wait on three loads while tags one bit away from theirs pass.
    // Every other pair of rounds leaves one entry free, so that the waiting queues
    // broadcast them too, and three rotations take each tag through every queue.
    for (int round = 0; round < 12; round++) begin
      bit [7:0] waited [3];
      int half;
      int own;
      int sender;
      half = round % 2;
      own = (round / 2) % 2;
      sender = own ? 3 * half : 3 * (1 - half);
      // Each load takes a tag that a queue broadcast last, so that queue's idle
      // broadcast register holds the waited tag.
      for (int j = 0; j < 3; j++) begin
        request_t first;
        request_t second;
        first = plain((3 * round + j) % QUEUES, 1, 24 + j);
        first.label = 2000 + 10 * round + j;
        second = plain((3 * round + j + 3) % QUEUES, 0, 24 + j);
        push_single(first);
        push_single(second);
      end
      wait_directed();
      wait_cycles(20);
      for (int j = 0; j < 3; j++) begin
        request_t load;
        load = plain(3 * (1 - half) + j, 0, j);
        load.hold = 1;
        load.label = 400 + 10 * round + j;
        load.dst_pick = ops[labelled[2000 + 10 * round + j]].slot.dst_tag;
        push_single(load);
      end
      for (int i = 0; i < (own ? DEPTH - 1 : DEPTH); i++)
        for (int j = 0; j < 3; j++) begin
          request_t waiting;
          waiting = plain(3 * half + j, 1 + (i + j) % 3, -1);
          waiting.src_arch = '{0, 1, 2};
          push_single(waiting);
        end
      wait_directed();
      wait_cycles(6);
      for (int j = 0; j < 3; j++)
        waited[j] = ops[labelled[400 + 10 * round + j]].slot.dst_tag;
      for (int j = 0; j < 3; j++)
        for (int b = 0; b < 8; b++) begin
          bit [7:0] near;
          near = waited[j] ^ (8'd1 << b);
          // Once on each load return port
          if (!model.busy[near] && near != waited[0] && near != waited[1] && near != waited[2]) begin
            stray_tags.push_back(near);
            stray_tags.push_back(near);
          end
        end
      wait_cycles(20);
      // The same tags broadcast by the queues, as many as the ROB has room for
      for (int j = 0; j < 3; j++)
        for (int b = 0; b < 8; b++) begin
          request_t neighbour;
          neighbour = plain(sender + (j + b + round / 4) % 3, 1 + b % 3, 20 + b % 8);
          neighbour.dst_pick = waited[j] ^ (8'd1 << b);
          push_single(neighbour);
        end
      wait_directed();
      wait_cycles(20);
      for (int j = 0; j < 3; j++)
        ops[labelled[400 + 10 * round + j]].hold = 0;
      drain("near-miss tags");
    end
  endtask

  task automatic run_conflict();
    conflict_percent = 30;
    slot_percent = 75;
    arch_span = 12;
    generate_traffic = 1;
    wait_cycles(1500);
    generate_traffic = 0;
    conflict_percent = 0;
    drain("dispatch conflicts");
    apb_expect(STATUS, 32'h4, 32'h4, "dispatch_error after conflicts");
    for (int i = 0; i < 3; i++) begin
      group_t group;
      group.valid = '{1, 1, 1, 1};
      for (int k = 0; k < SLOTS; k++)
        group.slot[k] = plain(k, 1, 20 + k);
      group.slot[i + 1].queue = i == 2 ? 6 + $urandom_range(1) : group.slot[i].queue;
      directed.push_back(group);
      push_gap(3);
    end
    for (int q = 0; q < QUEUES; q++) begin
      group_t group;
      group.valid = '{1, 1, 1, 1};
      for (int k = 0; k < SLOTS; k++)
        group.slot[k] = plain(q, 1 + k % 3, 20 + k);
      directed.push_back(group);
      push_gap(q % 3);
    end
    wait_directed();
    drain("conflict groups");
    check_status("status after conflicts");
    clear_errors();
    check_status("dispatch_error cleared");
    do_flush("flush after conflicts");
    rename_restore();
    conflict_percent = 0;
    generate_traffic = 1;
    wait_cycles(500);
    drain("traffic after the flush");
    check_status("status at the end");
  endtask

  // Flush with nothing held
  task automatic do_flush(string where);
    bit [31:0] status;
    int polls;
    credit_check = 0;
    open_hold_window(1);
    start_flush_watch();
    apb_write(COMMAND, 32'h1);
    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[0] && polls < 50);
    if (status[0])
      fail($sformatf("%s: flush_busy still set", where));
    else
      check_flush_end("STATUS.flush_busy low");
    finish_flush(where);
  endtask

  task automatic finish_flush(string where);
    model.flush_clear();
    hold_window = 0;
    hold_now = 0;
    flush_drop = 0;
    flush_watch = 0;
    flush_slack_rob = 0;
    foreach (flush_slack_queue[q])
      flush_slack_queue[q] = 0;
    wait_cycles(ROB_SIZE / 4 + 2 * CREDIT_LAG + 8);
    check_totals(where);
    model.credit_resync(dut_queue_credits, dut_rob_credits);
    credit_check = 1;
    check_status(where);
  endtask

  // A load's group is sampled 0 to 30 cycles after the setup phase of a
  // COMMAND write, so that one round selects it in the last cycle before the
  // flush hold. Groups sampled once the flush has started are dropped, which
  // only STATUS.dispatch_error tells apart, so the credit watch allows them.
  task automatic flush_sweep();
    int issued_rounds;
    int last_issued;
    issued_rounds = 0;
    last_issued = -1;
    for (int offset = 0; offset <= 30; offset++) begin
      request_t stop;
      request_t load;
      request_t reader;
      group_t group;
      int load_id;
      int polls;
      bit [31:0] status;

      // Exception at the head
      stop = plain(3, 1, 14);
      stop.exception = 1;
      push_single(stop);
      wait_directed();
      wait_cycles(12);
      if (!model.exception_stop() || !execution_idle())
        fail("flush sweep: the window is not stopped on its exception");

      load = plain(0, 0, 16);
      load.ldret_delay = 30 + (offset * 13) % 31;
      load.cmpl_delay = 1 + offset % 3;
      load.label = 600 + offset;
      reader = plain(4, 1, 17);
      reader.src_arch[0] = 16;
      group.valid = '{1, 1, 0, 0};
      group.slot[0] = load;
      group.slot[1] = reader;
      group.slot[2] = reader;
      group.slot[3] = reader;

      credit_check = 0;
      flush_slack_queue[0] = 1;
      flush_slack_queue[4] = 1;
      flush_slack_rob = 2;
      open_hold_window(1);
      start_flush_watch();
      fork
        apb_write(COMMAND, 32'h1);
        begin
          @(negedge apb_clk);
          repeat (offset) @(cycle_done);
          directed.push_back(group);
        end
      join
      wait_cycles(12);
      if (hold_window) begin
        hold_now = 1;
        hold_window = 0;
      end

      polls = 0;
      do begin
        apb_read(STATUS, status);
        polls++;
      end while (status[0] && polls < 50);
      if (status[0])
        fail($sformatf("flush sweep offset %0d: flush_busy never clears", offset));
      else
        check_flush_end("STATUS.flush_busy low");

      load_id = labelled[600 + offset];
      if (ops[load_id].issue_cycle >= 0) begin
        issued_rounds++;
        last_issued = offset;
        if (status[2])
          fail($sformatf("flush sweep offset %0d: load %0d issued, yet dispatch_error is set", offset, load_id));
      end
      model.dispatch_error = status[2];
      finish_flush($sformatf("flush sweep offset %0d", offset));
      clear_errors();
      rename_restore();
    end
    $display("flush sweep: the load issued in %0d of 31 rounds, the last at offset %0d", issued_rounds, last_issued);
    if (issued_rounds == 0 || last_issued == 30)
      fail("flush sweep: the offsets do not span the last select cycle");
  endtask

  task automatic run_flush();
    int victim;
    int loads [$];
    bit [31:0] status;
    int polls;
    for (int round = 0; round < 3; round++) begin
      int older;
      // Older operations retire, then one raises an exception
      older = ((round == 0 ? 12 : round == 1 ? 60 : 117) - model.tail + ROB_SIZE) % ROB_SIZE;
      for (int i = 0; i < older; i++)
        push_single(plain(i % QUEUES, 1 + i % 3, 1 + i % 12));
      begin
        request_t request;
        request = plain(3, 1, 14);
        request.exception = 1;
        request.cmpl_delay = 3;
        request.label = 200 + round;
        push_single(request);
      end
      // Younger loads stay outstanding. Behind them every other entry waits on a
      // load and the rest complete with an exception, so the flush meets both.
      loads.delete();
      for (int i = 0; i < 4; i++) begin
        request_t load;
        load = plain(i % 2 == 0 ? 0 : 5, 0, 16 + i);
        load.hold = 1;
        load.label = 300 + 10 * round + i;
        push_single(load);
      end
      for (int i = 0; i < 90; i++) begin
        request_t younger;
        younger = plain(1 + i % 4, 1 + i % 3, 20 + i % 8);
        if ((i + round) % 2 == 1)
          younger.src_arch[0] = 16 + i % 4;
        else
          younger.exception = 1;
        push_single(younger);
      end
      wait_directed();
      victim = labelled[200 + round];
      for (int i = 0; i < 4; i++)
        loads.push_back(labelled[300 + 10 * round + i]);
      polls = 0;
      do begin
        apb_read(STATUS, status);
        polls++;
      end while (!status[1] && polls < 40);
      if (!status[1])
        fail("exception_stop never set");
      check_status("exception at the head");
      apb_expect(EXCEPTION, {1'b1, 20'b0, 3'd3, 1'b0, op_rob_index[victim][6:0]}, 32'h8000_07FF,
                 "EXCEPTION register");
      check_record(3, op_rob_index[victim], ops[victim].record, "record of the exception");

      // Flush while the loads are still out
      credit_check = 0;
      open_hold_window(1);
      start_flush_watch();
      apb_write(COMMAND, 32'h1);
      apb_expect(STATUS, 32'h1, 32'h1, "flush_busy while loads are out");
      hold_now = 1;
      hold_window = 0;

      // Dispatch during the flush is dropped like a conflict
      flush_drop = 1;
      for (int q = 0; q < QUEUES + 1; q++) begin
        group_t group;
        group.valid = '{1, 1, 1, 1};
        for (int k = 0; k < SLOTS; k++)
          group.slot[k] = plain(q < QUEUES ? q : 6 + k % 2, 1, 28 + k);
        directed.push_back(group);
      end
      wait_directed();
      wait_cycles(3);
      flush_drop = 0;
      wait_cycles(20);
      apb_expect(STATUS, 32'h5, 32'h5, "flush waits for the outstanding loads");
      foreach (loads[i])
        ops[loads[i]].hold = 0;
      polls = 0;
      do begin
        apb_read(STATUS, status);
        polls++;
      end while (status[0] && polls < 50);
      if (status[0])
        fail("flush_busy never clears");
      else
        check_flush_end("STATUS.flush_busy low");
      if (!execution_idle())
        fail("completions still owed after the flush");
      finish_flush("after the flush");
      clear_errors();
      rename_restore();

      // ROB index 0 after the flush
      push_single(plain(2, 1, 5));
      wait_directed();
      wait_cycles(12);
      if (op_rob_index[next_id - 1] != 0)
        fail($sformatf("first operation after the flush took ROB index %0d", op_rob_index[next_id - 1]));
      slot_percent = 80;
      arch_span = 16;
      generate_traffic = 1;
      wait_cycles(400);
      drain("traffic after the flush");
    end
    flush_sweep();
    do_flush("flush of an idle window");
    rename_restore();
    check_status("status at the end");
  endtask

  // First groups after a reset
  function automatic void push_fresh_groups();
    for (int g = 0; g < 6; g++) begin
      group_t group;
      group.valid = '{1, 1, 1, 1};
      for (int k = 0; k < SLOTS; k++) begin
        group.slot[k] = plain((g + k) % QUEUES, (g + k) % 4, 1 + (4 * g + k) % 30);
        group.slot[k].ldret_delay = 2;
        group.slot[k].cmpl_delay = 1 + k % 2;
      end
      directed.push_back(group);
    end
  endfunction

  // Core reset during a COMMAND write. Operations are sent once the write has
  // ended and, if it ended OKAY, once its flush is over, because rename must
  // not dispatch in a flush. Every one of them must issue and retire.
  task automatic reset_during_flush_write();
    int lengths [6] = '{16, 18, 21, 25, 31, 40};
    int span_ns;
    int rounds;
    int refused;
    int polls;
    bit [31:0] value;
    rounds = 0;
    refused = 0;
    apb_access(1, CONTROL, 32'h0);
    if (apb_error !== 1'b0)
      fail("CONTROL write before the reset sweep ends with PSLVERR");
    span_ns = 10 * (apb_waits + 4);
    foreach (lengths[l])
      for (int step = 0; 2.0 + 4 * step * period_ns < span_ns; step++) begin
        real start_ns;
        int unsigned first_id;
        int retired_before;
        int waited;
        start_ns = 2.0 + 4 * step * period_ns;
        first_id = next_id;
        retired_before = retired_seen;
        fork
          begin
            @(negedge apb_clk);
            apb_access(1, COMMAND, 32'h1);
          end
          begin
            @(negedge apb_clk);
            #(start_ns);
            core_reset(lengths[l], 0);
          end
        join
        rounds++;
        refused += apb_error === 1'b1;

        if (apb_error !== 1'b1) begin
          polls = 0;
          do begin
            apb_access(0, APB_STATUS, 0);
            polls++;
          end while (apb_rdata[0] && polls < 8);
          polls = 0;
          do begin
            apb_read(STATUS, value);
            polls++;
          end while (value[0] && polls < 20);
          if (value[0])
            fail($sformatf("reset %0d cycles long at %0.1f ns into a COMMAND write: flush_busy never clears",
                           lengths[l], start_ns));
        end
        push_fresh_groups();

        waited = 0;
        while (!window_empty() && waited < 200) begin
          @(cycle_done);
          waited++;
        end
        for (int unsigned id = first_id; id < next_id; id++)
          if (ops[id].issue_cycle < 0)
            fail($sformatf("reset %0d cycles long at %0.1f ns into a COMMAND write: operation %0d sent after the reset never issued",
                           lengths[l], start_ns, id));
        if (retired_seen - retired_before != next_id - first_id || next_id - first_id != 24)
          fail($sformatf("reset %0d cycles long at %0.1f ns into a COMMAND write: %0d of %0d operations sent after the reset retired",
                         lengths[l], start_ns, retired_seen - retired_before, next_id - first_id));
        apb_expect(APB_STATUS, 32'h0, 32'h1, "core_in_reset after a reset during a COMMAND write");
        check_status($sformatf("STATUS after a reset %0d cycles long at %0.1f ns into a COMMAND write",
                               lengths[l], start_ns));
      end
    $display("core reset during a COMMAND write: %0d rounds, %0d ended with PSLVERR, %0d completed", rounds, refused,
             rounds - refused);
    drain("core resets during COMMAND writes");
  endtask

  // CORE RESET BESIDE A CORE-REGISTER ACCESS
  localparam int BESIDE_KINDS = 4;
  string beside_names [BESIDE_KINDS] = '{"CONTROL write", "COMMAND write", "CONTROL read", "RECORD_SEL read"};
  int beside_refused [BESIDE_KINDS];
  int beside_before [BESIDE_KINDS];
  int beside_after [BESIDE_KINDS];

  // One access whose setup edge comes setup_ns after the fall of rst_n (before
  // it when negative). An access set up before the fall can be taken only
  // before the reset, which then clears what it wrote, and one set up after
  // the fall only after the reset. Rename sends 24 operations as soon as a
  // COMMAND write ends with PSLVERR, and after the flush of one that ends
  // OKAY. Each must issue and retire, with no dispatch_error.
  task automatic reset_beside_access(int kind, int length, real setup_ns);
    bit write;
    bit [11:0] address;
    bit [31:0] prior;
    bit after_fall;
    bit fell;
    bit refused;
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] value;
    int unsigned first_id;
    int retired_before;
    int polls;
    int waited;
    real shift;
    string side;
    string outcome;

    write = kind < 2;
    address = kind == 1 ? COMMAND : kind == 3 ? RECORD_SEL : CONTROL;
    prior = 32'h1;
    if (kind == 3)
      prior = {21'b0, 3'(1 + next_id % 5), 1'b0, 7'(next_id)};
    if (!write)
      apb_write(address, prior);
    after_fall = setup_ns > 0.0;
    fell = 0;
    first_id = next_id;
    retired_before = retired_seen;
    side = "before";
    if (after_fall)
      side = "after";
    fail_context = $sformatf("core reset of %0d cycles, %s set up %0.3f ns %s the fall of rst_n: ", length,
                             beside_names[kind], after_fall ? setup_ns : -setup_ns, side);

    // At 1.111 ns nine core periods almost equal one apb_clk period, so the
    // phase of the two clocks barely moves. The next low phase of apb_clk is
    // lengthened instead, by less than a core period, so that rst_n falls half
    // a core period before a core clock edge and the setup edge follows the
    // offset alone.
    @(negedge apb_clk);
    shift = clk_edge_seen - $realtime - 35.0 + setup_ns - 0.5 * clk_period_seen;
    shift -= clk_period_seen * $floor(shift / clk_period_seen);
    apb_stretch = shift;
    @(negedge apb_clk);
    #(shift);

    // Setup edge 25 ns from here
    fork
      begin
        #12.0;
        apb_access(write, address, 32'h1);
      end
      begin
        #(25.0 - setup_ns);
        fell = 1;
        core_reset(length, 0);
      end
      begin
        @(access_done);
        #0.6;
        outcome = "OKAY";
        if (apb_error === 1'b1)
          outcome = "PSLVERR";
        fail_context = {fail_context, outcome, ", then "};
        if (kind == 1 && apb_error === 1'b1) begin
          wait (fell);
          push_fresh_groups();
        end
      end
    join
    refused = apb_error === 1'b1;
    data = apb_rdata;
    if (refused)
      beside_refused[kind]++;
    else if (after_fall)
      beside_after[kind]++;
    else
      beside_before[kind]++;

    polls = 0;
    do begin
      apb_access(0, APB_STATUS, 0);
      polls++;
    end while (apb_rdata[0] && polls < 8);
    if (apb_rdata[0])
      fail("core_in_reset still 1 after the reset");

    case (kind)
      0: begin
        expected = !refused && after_fall;
        apb_read(CONTROL, value);
        if (value !== expected)
          fail($sformatf("CONTROL reads %h, expected %h", value, expected));
        if (value[0])
          apb_write(CONTROL, 32'h0);
      end
      1: begin
        if (!refused) begin
          polls = 0;
          do begin
            apb_read(STATUS, value);
            polls++;
          end while (value[0] && polls < 20);
          if (value[0])
            fail("flush_busy never clears");
          push_fresh_groups();
        end
        waited = 0;
        while (!window_empty() && waited < 200) begin
          @(cycle_done);
          waited++;
        end
        for (int unsigned id = first_id; id < next_id; id++)
          if (ops[id].issue_cycle < 0)
            fail($sformatf("operation %0d sent after the reset never issued", id));
        if (retired_seen - retired_before != next_id - first_id || next_id - first_id != 24)
          fail($sformatf("%0d of %0d operations sent after the reset retired", retired_seen - retired_before,
                         next_id - first_id));
        check_status("STATUS");
      end
      default: begin
        expected = refused || after_fall ? 32'h0 : prior;
        if (data !== expected)
          fail($sformatf("the read returns %h, expected %h", data, expected));
      end
    endcase
    fail_context = "";
  endtask

  // Setup edges from three apb_clk periods before the fall of rst_n to two
  // after it, in steps of a third of a core period, with resets of 16 and 17
  // cycles. Even steps write CONTROL.hold_issue and COMMAND.flush, odd steps
  // read CONTROL or RECORD_SEL. Both writes then take 2 ps steps across the
  // last setup that the APB side sends to the core in a 16-cycle reset.
  task automatic reset_beside_accesses();
    localparam int FINE_SPAN_PS = 41;
    int lengths [2] = '{16, 17};
    real step_ns;
    real bound_ns;
    int rounds;
    int fine_rounds;
    step_ns = period_ns / 3.0;
    rounds = 0;
    fine_rounds = 0;
    for (int kind = 0; kind < BESIDE_KINDS; kind++) begin
      beside_refused[kind] = 0;
      beside_before[kind] = 0;
      beside_after[kind] = 0;
    end
    for (int step = 0; step * step_ns <= 50.0; step++)
      foreach (lengths[l]) begin
        if (step % 2 == 0) begin
          reset_beside_access(0, lengths[l], step * step_ns - 30.0);
          reset_beside_access(1, lengths[l], step * step_ns - 30.0);
          rounds += 2;
        end else begin
          reset_beside_access(2 + (step / 2 + l) % 2, lengths[l], step * step_ns - 30.0);
          rounds++;
        end
      end

    // Fine steps for 16-cycle resets
    // A setup edge up to 1.5 core periods plus one apb_clk period after the
    // fall still raises a request, as the APB side has not yet seen
    // core_in_reset. A request raised more than 18.5 core periods after the
    // fall still looks low to the core at its first edge out of the reset.
    // Setups between the two bounds meet both, in a window 20 ns less 17 core
    // periods wide (8 ps at 1.176 ns). The steps are 2 ps, at odd picoseconds
    // from the bound so that no apb_clk edge meets a clk edge.
    bound_ns = $floor((1.5 * clk_period_seen + 10.0) * 1000.0 + 0.5) / 1000.0;
    for (int offset = -FINE_SPAN_PS; offset <= FINE_SPAN_PS; offset += 2) begin
      reset_beside_access(0, 16, bound_ns + offset / 1000.0);
      reset_beside_access(1, 16, bound_ns + offset / 1000.0);
      fine_rounds += 2;
    end

    for (int kind = 0; kind < BESIDE_KINDS; kind++) begin
      $display("core reset beside a %s: %0d ended with PSLVERR, %0d OKAY set up before the fall, %0d OKAY set up after it",
               beside_names[kind], beside_refused[kind], beside_before[kind], beside_after[kind]);
      if (beside_refused[kind] == 0 || beside_before[kind] == 0)
        fail($sformatf("core reset beside a %s: the setup edges do not span both outcomes", beside_names[kind]));
    end
    $display("core reset beside an access: %0d rounds in steps of %0.3f ns, %0d in steps of 2 ps around %0.3f ns",
             rounds, step_ns, fine_rounds, bound_ns);
    drain("core resets beside accesses");
    check_status("status after the core resets beside accesses");
  endtask

  // Operations that retire, then one that stops the ROB head with an
  // exception beside a slot for queue 6, which sets dispatch_error. None of
  // them goes to queue 0, whose record at ROB index 0 the read sweep reads.
  task automatic stop_on_exception(int retiring, int queue, string where);
    group_t group;
    request_t stop;
    int waited;
    if (retiring > 0) begin
      for (int k = 0; k < SLOTS; k++) begin
        group.valid[k] = k < retiring;
        group.slot[k] = plain(1 + k, 1 + k % 3, 1 + k);
      end
      directed.push_back(group);
    end
    stop = plain(queue, 1 + retiring % 3, 14);
    stop.exception = 1;
    group.valid = '{1, 1, 0, 0};
    group.slot[0] = stop;
    group.slot[1] = plain(0, 1, -1);
    group.slot[1].queue = 6;
    directed.push_back(group);
    wait_directed();
    waited = 0;
    while (!model.exception_stop() && waited < 40) begin
      @(cycle_done);
      waited++;
    end
    if (!model.exception_stop() || model.head != 7'(retiring) || !model.dispatch_error)
      fail($sformatf("%s: the head stopped at %0d with dispatch_error %0b, expected the exception at ROB index %0d",
                     where, model.head, model.dispatch_error, retiring));
    wait_cycles(8);
  endtask

  // Core resets during reads of the six core registers that can hold values
  // other than 0. A read that a reset meets ends with OKAY and the value from
  // before it, or with PSLVERR and 0. The reset start moves by a sixth of a
  // core clock period per round, from before the edge that raises the request
  // to the edge that ends the transfer, and the registers take turns, so each
  // sees a start in every core clock period of the span. The resets of every
  // other period last 40 cycles, the rest 16. A reset clears every register
  // but the record memory, so each round sets its register up again.
  // RECORD_LOW and RECORD_HIGH read the record selected from reset.
  task automatic reset_during_reads();
    localparam int REGISTERS = 6;
    bit [11:0] addresses [REGISTERS] = '{CONTROL, STATUS, EXCEPTION, RECORD_SEL, RECORD_LOW, RECORD_HIGH};
    string names [REGISTERS] = '{"CONTROL", "STATUS", "EXCEPTION", "RECORD_SEL", "RECORD_LOW", "RECORD_HIGH"};
    int lengths [2] = '{16, 40};
    int completed [REGISTERS];
    int refused [REGISTERS];
    int long_completed;
    int long_refused;
    bit [63:0] record;
    int waits;
    real step_ns;
    real first_ns;
    real last_ns;

    // Record of queue 0 at ROB index 0
    core_reset(16, 0);
    push_single(plain(0, 1, 1));
    wait_directed();
    drain("record for the reads in a core reset");
    if (!model.record_known[0][0])
      fail("reads in a core reset: no record at ROB index 0 of queue 0");
    record = model.record[0][0];
    if (record[31:0] == '0 || record[63:32] == '0)
      fail($sformatf("reads in a core reset: the record %h has a word of 0", record));

    // Reads without a reset, whose wait states set the span
    apb_expect(RECORD_LOW, record[31:0], '1, "RECORD_LOW before the reads in a core reset");
    waits = apb_waits;
    apb_expect(RECORD_HIGH, record[63:32], '1, "RECORD_HIGH before the reads in a core reset");
    waits = apb_waits > waits ? apb_waits : waits;
    apb_write(CONTROL, 32'h1);
    apb_expect(CONTROL, 32'h1, '1, "CONTROL before the reads in a core reset");
    waits = apb_waits > waits ? apb_waits : waits;
    apb_write(RECORD_SEL, 32'h0000_0305);
    apb_expect(RECORD_SEL, 32'h0000_0305, '1, "RECORD_SEL before the reads in a core reset");
    waits = apb_waits > waits ? apb_waits : waits;
    core_reset(16, 0);
    stop_on_exception(2, 3, "before the reads in a core reset");
    apb_expect(STATUS, expected_status(0), '1, "STATUS before the reads in a core reset");
    waits = apb_waits > waits ? apb_waits : waits;
    apb_expect(EXCEPTION, 32'h8000_0302, '1, "EXCEPTION before the reads in a core reset");
    waits = apb_waits > waits ? apb_waits : waits;
    step_ns = period_ns / REGISTERS;
    first_ns = 10.0;                 // between the setup edge and the edge that raises the request
    last_ns = 10.0 * waits + 15.0;   // the edge that ends the transfer

    foreach (names[r]) begin
      completed[r] = 0;
      refused[r] = 0;
    end
    long_completed = 0;
    long_refused = 0;
    for (int round = 0; first_ns + round * step_ns <= last_ns; round++) begin
      int turn;
      int length;
      int queue;
      real offset;
      bit [31:0] expected;
      string outcome;
      turn = round % REGISTERS;
      length = lengths[(round / REGISTERS) % 2];
      offset = first_ns + round * step_ns;
      queue = 1 + round % 5;
      // The queues are empty, so the model needs no hold window for hold_issue
      case (addresses[turn])
        CONTROL: begin
          expected = 32'h1;
          apb_write(CONTROL, expected);
        end
        STATUS: begin
          stop_on_exception((round / REGISTERS) % (SLOTS + 1), queue, "STATUS read in a core reset");
          expected = expected_status(0);
        end
        EXCEPTION: begin
          stop_on_exception((round / REGISTERS) % (SLOTS + 1), queue, "EXCEPTION read in a core reset");
          expected = {1'b1, 20'b0, 3'(queue), 1'b0, model.head};
        end
        RECORD_SEL: begin
          expected = {21'b0, 3'(queue), 1'b0, 7'(round)};
          apb_write(RECORD_SEL, expected);
        end
        RECORD_LOW: expected = record[31:0];
        default: expected = record[63:32];
      endcase

      // Offsets count from the start of the setup phase
      fork
        apb_access(0, addresses[turn], $urandom());
        begin
          @(negedge apb_clk);
          #(offset);
          core_reset(length, 0);
        end
      join
      if (trace)
        $display("trace %0d %s read, core reset of %0d cycles %0.3f ns after its setup phase: PSLVERR %b data %h after %0d waits",
                 cycle, names[turn], length, offset, apb_error, apb_rdata, apb_waits);
      if (apb_error === 1'b1 && apb_rdata === 32'h0) begin
        refused[turn]++;
        long_refused += length > 16;
      end else if (apb_error === 1'b0 && apb_rdata === expected) begin
        completed[turn]++;
        long_completed += length > 16;
      end else begin
        outcome = "OKAY";
        if (apb_error)
          outcome = "PSLVERR";
        fail($sformatf("%s read with a core reset %0.3f ns after its setup phase: %s with %h, expected OKAY with %h or PSLVERR with 0",
                       names[turn], offset, outcome, apb_rdata, expected));
      end
      // The APB block sees the core out of reset two apb_clk edges later
      repeat (2) @(posedge apb_clk);
    end

    foreach (names[r]) begin
      $display("core reset during %s reads: %0d completed with the value, %0d ended with PSLVERR", names[r],
               completed[r], refused[r]);
      if (completed[r] == 0 || refused[r] == 0)
        fail($sformatf("core reset during %s reads: %0d completed and %0d refused, so no reset met the acknowledge",
                       names[r], completed[r], refused[r]));
    end
    $display("core resets of 40 cycles during reads: %0d completed with the value, %0d ended with PSLVERR",
             long_completed, long_refused);
    if (long_completed == 0 || long_refused == 0)
      fail($sformatf("core resets of 40 cycles during reads: %0d completed and %0d refused", long_completed,
                     long_refused));
    drain("reads in a core reset");
    check_status("status after the reads in a core reset");
  endtask

  // Test mode takes the core reset synchronizer out of the path, so a core
  // reset ends two core edges sooner than in functional mode.
  task automatic reset_in_test_mode();
    int functional;
    core_reset(16, 0);
    functional = release_cycles;
    test_mode = 1;
    core_reset(16, 0);
    // The synchronizer's own stages are high by now, so leaving test mode changes nothing
    repeat (4) @(posedge clk);
    test_mode = 0;
    if (release_cycles != functional - 2)
      fail($sformatf("core reset in test mode ends %0d edges after rst_n rises, %0d in functional mode",
                     release_cycles, functional));
    $display("core reset ends %0d edges after rst_n rises in functional mode, %0d in test mode", functional,
             release_cycles);
    drain("after a core reset in test mode");
    check_status("status after a core reset in test mode");
  endtask

  // Exception at every ROB index. Each round starts from a core reset, so
  // that the index is reached by operations that retire, and ends with the
  // window stopped on the exception until the next reset.
  task automatic exception_sweep();
    for (int index = 0; index < ROB_SIZE; index++) begin
      request_t stop;
      group_t group;
      int waited;
      core_reset(16, 0);
      for (int i = 0; i < index; i += SLOTS) begin
        for (int k = 0; k < SLOTS; k++) begin
          group.valid[k] = i + k < index;
          group.slot[k] = plain((i / SLOTS + k) % QUEUES, 1 + k % 3, 1 + k);
        end
        directed.push_back(group);
      end
      stop = plain(index % QUEUES, 1 + index % 3, 14);
      stop.exception = 1;
      group.valid = '{1, 1, 1, 0};
      group.slot[0] = stop;
      for (int k = 1; k < 3; k++)
        group.slot[k] = plain((index + k) % QUEUES, 1, 14 + k);
      directed.push_back(group);
      wait_directed();
      waited = 0;
      while (!model.exception_stop() && waited < 40) begin
        @(cycle_done);
        waited++;
      end
      if (!model.exception_stop() || model.head != index[6:0])
        fail($sformatf("exception sweep: the head stopped at %0d, not on the exception at ROB index %0d", model.head,
                       index));
      wait_cycles(8);
      if (index % 8 == 3)
        apb_expect(EXCEPTION, {1'b1, 20'b0, 3'(index % QUEUES), 1'b0, index[6:0]}, 32'h8000_07FF,
                   $sformatf("EXCEPTION at ROB index %0d", index));
    end
    $display("exception sweep: the window stopped on an exception at each of the %0d ROB indices", ROB_SIZE);
    core_reset(16, 0);
    generate_traffic = 1;
    wait_cycles(100);
    drain("after the exception sweep");
    check_status("status after the exception sweep");
  endtask

  task automatic run_core_reset();
    apb_write(SCRATCH, 32'hA5C3_0F96);
    for (int round = 0; round < 2; round++) begin
      slot_percent = 90;
      latency_weight = '{2, 1, 1, 1};
      ldret_delay_max = 30;
      cmpl_delay_max = 10;
      generate_traffic = 1;
      wait_cycles(300 + $urandom_range(50));
      if (round == 1) begin
        // Every entry left in the ROB completes with an exception before the reset
        exception_percent = 100;
        cmpl_delay_max = 2;
        ldret_delay_max = 2;
        wait_cycles(120);
        exception_percent = 0;
      end
      @(posedge clk);
      #(period_ns * (0.1 + 0.8 * $urandom_range(100) / 100.0));
      garbage_in_reset = round == 1;
      fork
        core_reset(150, round == 0);
        begin
          repeat (3) @(posedge apb_clk);
          apb_expect(APB_STATUS, 32'h1, 32'h1, "core_in_reset during the core reset");
          apb_access(0, STATUS, 0);
          if (apb_error !== 1'b1 || apb_rdata !== 32'h0 || apb_waits != 0)
            fail($sformatf("STATUS read in a core reset: PSLVERR %b data %h after %0d waits", apb_error,
                           apb_rdata, apb_waits));
          apb_access(1, CONTROL, 32'h1);
          if (apb_error !== 1'b1 || apb_waits != 0)
            fail("CONTROL write in a core reset not refused at once");
          apb_expect(SCRATCH, 32'hA5C3_0F96, '1, "SCRATCH kept through a core reset");
        end
      join
      garbage_in_reset = 0;
      wait_cycles(20);
      apb_expect(APB_STATUS, 32'h0, 32'h1, "core_in_reset after the core reset");
      apb_expect(CONTROL, 32'h0, '1, "CONTROL after the core reset");
      // First-cycle completions set completion_error, those during the reset are ignored
      if (round == 0) begin
        if (!model.completion_error)
          fail("the first-cycle completions were not driven");
        check_status("completion_error from the first cycle");
        clear_errors();
      end else begin
        check_status("inputs ignored during the core reset");
      end
      generate_traffic = 1;
      wait_cycles(300);
      drain("traffic after the core reset");
      check_status("status after the core reset");
    end
    reset_during_reads();
    reset_in_test_mode();
    reset_during_flush_write();
    reset_beside_accesses();
    exception_sweep();
    reset_during_broadcasts();
  endtask

  // Core resets while every queue selects an operation with a broadcast in
  // every cycle, so that the reset finds the pending stages full. Latency 2
  // fills the second stage from select and latency 3 both stages, and the two
  // rounds give each queue both.
  task automatic reset_during_broadcasts();
    for (int round = 0; round < 2; round++) begin
      request_t load;
      int unsigned load_id;
      load = plain(0, 0, 0);
      load.hold = 1;
      load.label = 4;
      push_single(load);
      for (int i = 0; i < QUEUES * BROADCAST_STREAM; i += SLOTS) begin
        group_t group;
        for (int k = 0; k < SLOTS; k++) begin
          int queue;
          queue = (i + k) % QUEUES;
          group.valid[k] = 1;
          group.slot[k] = plain(queue, 2 + (queue + round) % 2, 1 + (i + k) % (ARCH_REGS - 1));
          group.slot[k].src_arch[0] = 0;
        end
        directed.push_back(group);
      end
      wait_directed();
      wait_cycles(8);
      load_id = labelled[4];
      ops[load_id].hold = 0;
      while (ops[load_id].ldret_cycle < 0)
        @(cycle_done);
      wait_cycles(4 + 2 * round);
      if (model.issue_valid != '1)
        fail($sformatf("reset during broadcasts, round %0d: issue_valid %b before the reset", round,
                       model.issue_valid));
      core_reset(16, 0);
    end
    generate_traffic = 1;
    wait_cycles(100);
    drain("after resets during broadcasts");
    check_status("status after resets during broadcasts");
  endtask

  task automatic run_apb_reset();
    slot_percent = 80;
    generate_traffic = 1;
    for (int round = 0; round < 3; round++) begin
      apb_write(SCRATCH, 32'h1234_0000 + round);
      apb_write(RECORD_SEL, 32'h0000_0305);
      // Rounds 1 and 2 abandon an access in flight to a core register
      @(negedge apb_clk);
      if (round > 0) begin
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = 0;
        apb_paddr = round == 1 ? CONTROL : STATUS;
        @(negedge apb_clk);
        apb_penable = 1;
      end
      #(1.0 + round);
      apb_rst_n = 0;
      repeat (4) begin
        @(negedge apb_clk);
        #4.5;
        if (apb_pready !== 1'b0)
          fail("apb_pready high during an APB reset");
      end
      @(negedge apb_clk);
      apb_psel = 0;
      apb_penable = 0;
      @(negedge apb_clk);
      apb_rst_n = 1;
      // First access after the reset. Its setup phase falls on the second
      // apb_clk edge after the release, which the two-stage synchronizer still
      // holds in reset, so it completes with exactly one wait state.
      apb_access(0, SCRATCH, 0);
      if (apb_error !== 1'b0 || apb_rdata !== 32'h0)
        fail($sformatf("first access after the APB reset: SCRATCH %h PSLVERR %b", apb_rdata, apb_error));
      if (apb_waits != 1)
        fail($sformatf("first access after the APB reset: %0d wait states, expected 1", apb_waits));
      apb_expect(ID, 32'h4957_0100, '1, "ID after the APB reset");
      apb_expect(RECORD_SEL, 32'h0000_0305, 32'h0000_07FF, "RECORD_SEL kept through an APB reset");
      apb_expect(APB_STATUS, 32'h0, 32'h1, "core_in_reset after the APB reset");
      apb_expect(CONTROL, 32'h0, 32'h1, "CONTROL after the APB reset");
      wait_cycles(200);
    end
    reset_in_access_phase();
    drain("traffic through the APB resets");
    check_status("status after the APB resets");
  endtask

  function automatic void expect_apb_quiet(string where);
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)
      fail($sformatf("%s: apb_pready %b, apb_pslverr %b, apb_prdata %h in an APB reset", where, apb_pready,
                     apb_pslverr, apb_prdata));
  endfunction

  // APB resets falling inside the access phase of each APB-domain register and
  // of unmapped addresses, at six points of the cycle after the setup edge. The
  // requester holds the access through the reset, as APB requires, so the
  // access is taken after the reset as if its setup fell on the release edge.
  task automatic reset_in_access_phase();
    bit [11:0] addresses [6] = '{ID, APB_STATUS, SCRATCH, SCRATCH, unmapped[0], unmapped[3]};
    bit writes [6] = '{0, 0, 0, 1, 0, 1};
    bit [31:0] results [6] = '{32'h4957_0100, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    bit errors_expected [6] = '{0, 0, 0, 0, 1, 1};
    real falls [6] = '{0.5, 2.5, 4.5, 5.5, 7.5, 9.5};
    foreach (addresses[a])
      foreach (falls[f]) begin
        bit [31:0] wdata;
        realtime setup_edge;
        string access;
        string where;
        wdata = $urandom() | 32'h1;
        access = "read";
        if (writes[a])
          access = "write";
        where = $sformatf("APB reset %0.1f ns after the setup edge of a %s of %h", falls[f], access, addresses[a]);
        apb_write(SCRATCH, ~wdata);

        // Setup phase
        @(negedge apb_clk);
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = writes[a];
        apb_paddr = addresses[a];
        apb_pwdata = wdata;
        apb_pstrb = 4'hf;
        @(posedge apb_clk);
        setup_edge = $realtime;

        // Fall inside the access phase
        if (falls[f] > 5.0) begin
          @(negedge apb_clk);
          apb_penable = 1;
        end
        #(setup_edge + falls[f] - $realtime);
        apb_rst_n = 0;
        #0.05;
        expect_apb_quiet({where, ", just after the fall"});
        if (falls[f] < 5.0) begin
          @(negedge apb_clk);
          apb_penable = 1;
        end
        #(setup_edge + 9.9 - $realtime);
        expect_apb_quiet({where, ", at the next apb_clk edge"});
        repeat (4) begin
          @(posedge apb_clk);
          #0.05;
          expect_apb_quiet({where, ", held through the reset"});
        end

        // Release, then the edges up to the one that completes the held access
        @(negedge apb_clk);
        apb_rst_n = 1;
        for (int edge_count = 1; edge_count <= 4; edge_count++) begin
          #4.9;
          if (edge_count <= 2)
            expect_apb_quiet($sformatf("%s, apb_clk edge %0d after the release", where, edge_count));
          else if (apb_pready !== (edge_count == 4))
            fail($sformatf("%s: apb_pready %b at apb_clk edge %0d after the release, expected at edge 4 alone",
                           where, apb_pready, edge_count));
          if (edge_count == 4 && (apb_pslverr !== errors_expected[a] || (!writes[a] && apb_prdata !== results[a])))
            fail($sformatf("%s: held access ends with PSLVERR %b and %h, expected PSLVERR %b and %h", where,
                           apb_pslverr, apb_prdata, errors_expected[a], results[a]));
          #5.1;
        end
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 0;
        apb_expect(SCRATCH, addresses[a] == SCRATCH && writes[a] ? wdata : 32'h0, '1,
                   {where, ", SCRATCH after the reset"});
        apb_expect(CONTROL, 32'h0, 32'h1, {where, ", CONTROL after the reset"});
      end
    $display("APB resets in the access phase: %0d registers and addresses, %0d points of the fall each",
             $size(addresses), $size(falls));
  endtask

  task automatic run_registers();
    apb_access(0, ID, 0);
    if (apb_waits != 0 || apb_error !== 1'b0 || apb_rdata !== 32'h4957_0100)
      fail($sformatf("ID read %h with %0d waits", apb_rdata, apb_waits));
    apb_expect(APB_STATUS, 32'h0, '1, "APB_STATUS");
    apb_expect(SCRATCH, 32'h0, '1, "SCRATCH after reset");
    apb_access(1, SCRATCH, 32'hDEAD_BEEF);
    if (apb_waits != 0 || apb_error !== 1'b0)
      fail("SCRATCH write waited or failed");
    apb_expect(SCRATCH, 32'hDEAD_BEEF, '1, "SCRATCH");
    apb_write(ID, 32'h0);
    apb_expect(ID, 32'h4957_0100, '1, "ID after a write");
    apb_write(APB_STATUS, 32'hFFFF_FFFF);
    apb_expect(APB_STATUS, 32'h0, '1, "APB_STATUS after a write");
    foreach (unmapped[i]) begin
      apb_access(1, unmapped[i], 32'hFFFF_FFFF);
      if (apb_error !== 1'b1)
        fail($sformatf("write to unmapped %h without PSLVERR", unmapped[i]));
      apb_access(0, unmapped[i], 0);
      if (apb_error !== 1'b1 || apb_rdata !== 32'h0)
        fail($sformatf("read of unmapped %h: PSLVERR %b data %h", unmapped[i], apb_error, apb_rdata));
    end
    apb_expect(CONTROL, 32'h0, '1, "CONTROL after reset");
    apb_expect(COMMAND, 32'h0, '1, "COMMAND reads 0");
    check_status("STATUS after reset");
    apb_expect(EXCEPTION, 32'h0, 32'h8000_0000, "EXCEPTION after reset");
    apb_write(RECORD_SEL, 32'hFFFF_FFFF);
    apb_expect(RECORD_SEL, 32'h0000_077F, 32'h0000_07FF, "RECORD_SEL");
    apb_expect(RECORD_LOW, 32'h0, '1, "RECORD_LOW of queue 7");
    apb_expect(RECORD_HIGH, 32'h0, '1, "RECORD_HIGH of queue 7");
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(EXCEPTION, 32'hFFFF_FFFF);
    check_status("STATUS after writes");
    apb_expect(EXCEPTION, 32'h0, 32'h8000_0000, "EXCEPTION after a write");

    // Hold issue while operations arrive, then let them go
    set_hold_issue(1);
    apb_expect(CONTROL, 32'h1, '1, "CONTROL.hold_issue");
    slot_percent = 70;
    generate_traffic = 1;
    wait_cycles(20);
    generate_traffic = 0;
    wait_cycles(30);
    if (queued_count() == 0)
      fail("nothing waits in the queues under hold_issue");
    check_status("STATUS under hold_issue");
    set_hold_issue(0);
    drain("after hold_issue");
    // Hold in traffic
    generate_traffic = 1;
    wait_cycles(100);
    set_hold_issue(1);
    wait_cycles(40);
    set_hold_issue(0);
    wait_cycles(100);
    drain("hold_issue in traffic");

    // Records of every queue
    record_sweep();
    record_read_beside_completion();

    // Completion to an unallocated entry
    for (int i = 0; i < 8; i++)
      push_single(plain(i % QUEUES, 1, 1 + i));
    wait_directed();
    hold_all_completions = 1;
    wait_cycles(20);
    check_status("entries allocated, not complete");
    stray_completion = 1;
    wait_cycles(2);
    stray_completion = 0;
    wait_cycles(4);
    check_status("stray completion dropped");
    hold_all_completions = 0;
    drain("after a stray completion");
    apb_expect(STATUS, 32'h8, 32'h8, "completion_error");
    clear_errors();
    check_status("completion_error cleared");
    generate_traffic = 1;
    wait_cycles(300);
    drain("registers run end");
  endtask


  function automatic int queued_count();
    int total;
    total = 0;
    for (int q = 0; q < QUEUES; q++)
      for (int i = 0; i < DEPTH; i++)
        total += model.entry_valid[q][i];
    return total;
  endfunction

  task automatic record_sweep();
    slot_percent = 90;
    generate_traffic = 1;
    wait_cycles(120);
    drain("records");
    // Each queue's reads cover every record bit at 0 and at 1
    for (int queue = 0; queue < QUEUES; queue++) begin
      bit [63:0] seen_one;
      bit [63:0] seen_zero;
      seen_one = '0;
      seen_zero = '0;
      for (int index = 0; index < ROB_SIZE; index++) begin
        bit [63:0] value;
        if (!model.record_known[queue][index])
          continue;
        value = model.record[queue][index];
        if ((value & ~seen_one) == '0 && (~value & ~seen_zero) == '0)
          continue;
        check_record(queue, index, value, "record sweep");
        seen_one |= value;
        seen_zero |= ~value;
      end
      if (seen_one != '1 || seen_zero != '1)
        fail($sformatf("record sweep: queue %0d has too few completed records", queue));
    end
  endtask

  // A completion to the selected record, released at offsets of 0 to 87.5 ns
  // from a point 10 ns before the setup phase of a record read. The read
  // returns the new record for a completion sampled before the first edge of
  // its access phase, the old one for a completion sampled after the edge that
  // completes it, and either in between.
  task automatic record_read_beside_completion();
    int early;
    int between;
    int late;
    int trial;
    early = 0;
    between = 0;
    late = 0;
    trial = 0;
    while (trial < RECORD_TRIALS) begin
      int queue;
      int index;
      int unsigned id;
      request_t request;
      bit [63:0] old_record;
      bit [63:0] new_record;
      bit [31:0] old_half;
      bit [31:0] new_half;
      bit [11:0] address;
      realtime completion_edge;
      string where;

      // A queue whose record at the next ROB index is known
      index = model.tail;
      queue = -1;
      for (int q = 0; q < QUEUES; q++)
        if (queue < 0 && model.record_known[(trial + q) % QUEUES][index])
          queue = (trial + q) % QUEUES;
      if (queue < 0) begin
        push_single(plain(trial % QUEUES, 1, 1));
        wait_directed();
        drain("record read beside a completion");
        continue;
      end
      old_record = model.record[queue][index];

      request = plain(queue, 1, 1 + trial % (ARCH_REGS - 1));
      request.hold = 1;
      request.label = 5;
      push_single(request);
      wait_directed();
      id = labelled[5];
      while (ops[id].issue_cycle < 0)
        @(cycle_done);
      if (op_rob_index[id] != index)
        fail($sformatf("record read beside a completion: operation %0d took ROB index %0d, not %0d", id,
                       op_rob_index[id], index));
      if (ops[id].record == old_record)
        ops[id].record = ~old_record;
      new_record = ops[id].record;
      apb_write(RECORD_SEL, {21'b0, queue[2:0], 1'b0, index[6:0]});

      address = trial % 2 ? RECORD_HIGH : RECORD_LOW;
      fork
        begin
          @(negedge apb_clk);
          apb_access(0, address, $urandom());
        end
        begin
          @(negedge apb_clk);
          #(2.5 * trial);
          ops[id].hold = 0;
          while (ops[id].cmpl_cycle < 0)
            @(cycle_done);
          @(posedge clk);
          completion_edge = $realtime;
        end
      join

      old_half = address == RECORD_HIGH ? old_record[63:32] : old_record[31:0];
      new_half = address == RECORD_HIGH ? new_record[63:32] : new_record[31:0];
      where = $sformatf("record read of queue %0d entry %0d at %0.3f to %0.3f ns, completion sampled at %0.3f ns",
                        queue, index, access_first_edge, access_last_edge, completion_edge);
      if (apb_error !== 1'b0)
        fail($sformatf("%s: PSLVERR", where));
      if (completion_edge < access_first_edge) begin
        early++;
        if (apb_rdata !== new_half)
          fail($sformatf("%s: read %h, expected the new record's %h", where, apb_rdata, new_half));
      end else if (completion_edge > access_last_edge) begin
        late++;
        if (apb_rdata !== old_half)
          fail($sformatf("%s: read %h, expected the old record's %h", where, apb_rdata, old_half));
      end else begin
        between++;
        if (apb_rdata !== new_half && apb_rdata !== old_half)
          fail($sformatf("%s: read %h, neither the old record's %h nor the new one's %h", where, apb_rdata,
                         old_half, new_half));
      end
      drain("record read beside a completion");
      trial++;
    end
    $display("record reads beside a completion: %0d sampled before the access phase, %0d within the access, %0d after it",
             early, between, late);
    if (early == 0 || between == 0 || late == 0)
      fail("record reads beside a completion: no completion sampled before, within or after an access");
  endtask

  // VECTORS
  logic [STIM_BITS:0] stim [VECTOR_LINES];
  logic [EXPECT_BITS:0] expect_line [VECTOR_LINES];
  string stim_file;
  string expect_file;
  int vector_index = 0;
  int vector_count = 0;
  bit vector_started = 0;
  bit vectors_done = 0;
  logic [11:0] disp_fields_queue;
  logic [95:0] disp_fields_src;
  logic [11:0] disp_fields_src_valid;
  logic [31:0] disp_fields_dst;
  logic [3:0] disp_fields_dst_valid;
  logic [31:0] disp_fields_prev;
  logic [7:0] disp_fields_latency;
  logic [367:0] disp_fields_payload;
  logic [41:0] cmpl_fields_index;
  logic [383:0] cmpl_fields_record;
  logic [15:0] ldret_fields_tag;

  function automatic void vector_cycle();
    logic [STIM_BITS-1:0] line;
    logic [EXPECT_BITS-1:0] seen;
    edge_inputs_t idle;
    // Ports without a transfer get changing data, which no expected line may depend on
    idle = '0;
    idle_fields(idle);
    drive = idle;
    if (!vector_started) begin
      if (rst_n !== 1'b1 || credit_reset !== 1'b0)
        return;
      vector_started = 1;
    end
    if (vector_index >= vector_count) begin
      vectors_done = 1;
      return;
    end
    seen = {issue_valid, issue_payload, issue_src_tag, issue_dst_tag, issue_dst_valid, issue_rob_index,
            retire_valid, retire_tag};
    if (seen !== expect_line[vector_index][EXPECT_BITS-1:0]) begin
      logic [EXPECT_BITS-1:0] difference;
      difference = seen ^ expect_line[vector_index][EXPECT_BITS-1:0];
      fail($sformatf("vector line %0d differs in bits %h", vector_index, difference));
    end
    line = stim[vector_index][STIM_BITS-1:0];
    {drive.disp_valid, disp_fields_queue, disp_fields_src, disp_fields_src_valid, disp_fields_dst,
     disp_fields_dst_valid, disp_fields_prev, disp_fields_latency, disp_fields_payload, drive.cmpl_valid,
     cmpl_fields_index, drive.cmpl_exception, cmpl_fields_record, drive.ldret_valid, ldret_fields_tag} = line;
    for (int k = 0; k < SLOTS; k++) begin
      drive.slot[k].queue = disp_fields_queue[k*3 +: 3];
      drive.slot[k].src_tag = disp_fields_src[k*24 +: 24];
      drive.slot[k].src_valid = disp_fields_src_valid[k*3 +: 3];
      drive.slot[k].dst_tag = disp_fields_dst[k*8 +: 8];
      drive.slot[k].dst_valid = disp_fields_dst_valid[k];
      drive.slot[k].prev_tag = disp_fields_prev[k*8 +: 8];
      drive.slot[k].latency = disp_fields_latency[k*2 +: 2];
      drive.slot[k].payload = disp_fields_payload[k*92 +: 92];
    end
    for (int q = 0; q < QUEUES; q++) begin
      drive.cmpl_rob_index[q] = cmpl_fields_index[q*7 +: 7];
      drive.cmpl_record[q] = cmpl_fields_record[q*64 +: 64];
    end
    drive.ldret_tag[0] = ldret_fields_tag[7:0];
    drive.ldret_tag[1] = ldret_fields_tag[15:8];

    for (int q = 0; q < QUEUES; q++)
      if (!drive.cmpl_valid[q]) begin
        drive.cmpl_rob_index[q] = idle.cmpl_rob_index[q];
        drive.cmpl_exception[q] = idle.cmpl_exception[q];
        drive.cmpl_record[q] = idle.cmpl_record[q];
      end
    for (int p = 0; p < LOAD_PORTS; p++)
      if (!drive.ldret_valid[p])
        drive.ldret_tag[p] = idle.ldret_tag[p];
    vector_index++;
  endfunction


  task automatic run_vectors();
    foreach (stim[i])
      stim[i] = {1'b1, {STIM_BITS{1'b0}}};
    foreach (expect_line[i])
      expect_line[i] = {1'b1, {EXPECT_BITS{1'b0}}};
    if (!$value$plusargs("vectors_stim=%s", stim_file))
      stim_file = "tb/vectors/directed.stim";
    if (!$value$plusargs("vectors_expect=%s", expect_file))
      expect_file = "tb/vectors/directed.expect";
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_line);
    vector_count = 0;
    while (vector_count < VECTOR_LINES && stim[vector_count][STIM_BITS] === 1'b0)
      vector_count++;
    if (vector_count == 0) begin
      fail($sformatf("vectors: %s is missing or empty", stim_file));
      return;
    end
    for (int i = 0; i < vector_count; i++)
      if (expect_line[i][EXPECT_BITS] !== 1'b0) begin
        fail($sformatf("vectors: %s has no line %0d", expect_file, i));
        return;
      end
    if (vector_count < VECTOR_LINES && expect_line[vector_count][EXPECT_BITS] === 1'b0)
      fail($sformatf("vectors: %s is longer than %s", expect_file, stim_file));
    vector_mode = 1;
    core_reset_vectors();
    wait (vectors_done);
    $display("vectors: %0d lines compared", vector_count);
  endtask

  task automatic core_reset_vectors();
    rst_n = 0;
    repeat (40) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    rename_reset();
    execution_reset();
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    if (test_name == "vectors") begin
      run_vectors();
    end else begin
      in_reset = 1;
      repeat (40) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1;
      while (!active)
        @(cycle_done);
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "wakeup": run_wakeup();
        "reuse": run_reuse();
        "conflict": run_conflict();
        "flush": run_flush();
        "core_reset": run_core_reset();
        "apb_reset": run_apb_reset();
        "registers": run_registers();
        "random": run_random(3000);
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    wait_cycles(4);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
