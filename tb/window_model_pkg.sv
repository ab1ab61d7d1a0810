// Cycle model of the instruction window as seen at its ports.
package window_model_pkg;

  localparam int QUEUES = 6;
  localparam int DEPTH = 32;
  localparam int ROB_SIZE = 128;
  localparam int SLOTS = 4;
  localparam int LOAD_PORTS = 2;
  localparam int CREDIT_LAG = 8;  // latest credit return the bench accepts, in cycles

  typedef struct packed {
    bit [2:0] queue;
    bit [2:0][7:0] src_tag;
    bit [2:0] src_valid;
    bit [7:0] dst_tag;
    bit dst_valid;
    bit [7:0] prev_tag;
    bit [1:0] latency;
    bit [91:0] payload;
  } slot_t;

  typedef struct packed {
    slot_t op;
    bit [2:0] ready;
    bit [6:0] rob_index;
    int unsigned age;
    bit first_cycle;
    bit marked;        // passed over for its broadcast slot
  } entry_t;

  typedef struct packed {
    bit valid;
    bit done;
    bit exception;
    bit [2:0] completed_by;
    bit [7:0] prev_tag;
    bit dst_valid;
    bit [2:0] queue;
    int unsigned id;
    bit clear_path;
  } rob_entry_t;

  typedef struct packed {
    bit [3:0] disp_valid;
    slot_t [3:0] slot;
    bit [5:0] cmpl_valid;
    bit [5:0][6:0] cmpl_rob_index;
    bit [5:0] cmpl_exception;
    bit [5:0][63:0] cmpl_record;
    bit [1:0] ldret_valid;
    bit [1:0][7:0] ldret_tag;
    bit hold;
    bit drop;   // a flush is in progress: every valid slot is dropped
  } edge_inputs_t;

  class window_model;

    // PIPELINE AND QUEUES
    bit [SLOTS-1:0] stage1_valid;
    bit stage1_drop;
    slot_t stage1 [SLOTS];
    bit stage2_valid [QUEUES];
    entry_t stage2 [QUEUES];
    bit stage3_valid [QUEUES];
    entry_t stage3 [QUEUES];
    bit entry_valid [QUEUES][DEPTH];
    entry_t entry [QUEUES][DEPTH];
    int unsigned age_counter;

    // SPINE AND BUSY TABLE
    bit busy [256];
    bit slot_taken [QUEUES][4];  // index 0 is the current cycle
    bit [7:0] slot_tag [QUEUES][4];
    bit load_valid [LOAD_PORTS];
    bit [7:0] load_tag [LOAD_PORTS];

    // ISSUE
    bit read_valid [QUEUES];
    entry_t read_stage [QUEUES];
    bit [5:0] issue_valid;
    entry_t issue_entry [QUEUES];

    // ROB AND RETIREMENT
    rob_entry_t rob [ROB_SIZE];
    bit [6:0] head;
    bit [6:0] tail;
    int count;
    bit [5:0] cmpl_valid;
    bit [6:0] cmpl_index [QUEUES];
    bit cmpl_exception [QUEUES];
    bit [63:0] cmpl_record [QUEUES];
    bit [3:0] retire_valid;
    bit [7:0] retire_tag [SLOTS];
    bit [63:0] record [QUEUES][ROB_SIZE];
    bit record_known [QUEUES][ROB_SIZE];

    // STATUS
    bit dispatch_error;
    bit completion_error;

    // CREDITS
    int queue_pending [QUEUES];
    int rob_pending;
    int queue_sent [QUEUES];
    int rob_sent;
    int queue_history [QUEUES][CREDIT_LAG+1];
    int rob_history [CREDIT_LAG+1];

    // EVENTS OF THE LAST EDGE
    int unsigned retired_ids [$];
    int unsigned dropped_ids [$];
    int unsigned kept_ids [$];
    bit [6:0] kept_index [$];
    int unsigned clear_ids [$];

    function new();
      reset();
    endfunction

    function window_model copy();
      window_model twin;
      twin = new this;
      return twin;
    endfunction

    function void reset();
      stage1_valid = '0;
      stage1_drop = 0;
      age_counter = 0;
      for (int q = 0; q < QUEUES; q++) begin
        stage2_valid[q] = 0;
        stage3_valid[q] = 0;
        read_valid[q] = 0;
        issue_entry[q] = '0;
        for (int i = 0; i < DEPTH; i++)
          entry_valid[q][i] = 0;
        for (int i = 0; i < 4; i++) begin
          slot_taken[q][i] = 0;
          slot_tag[q][i] = '0;
        end
        cmpl_valid[q] = 0;
        queue_pending[q] = 0;
        queue_sent[q] = 0;
        for (int i = 0; i <= CREDIT_LAG; i++)
          queue_history[q][i] = 0;
        for (int i = 0; i < ROB_SIZE; i++)
          record_known[q][i] = 0;
      end
      issue_valid = '0;
      foreach (busy[t])
        busy[t] = 0;
      foreach (load_valid[p])
        load_valid[p] = 0;
      foreach (rob[i])
        rob[i] = '0;
      head = 0;
      tail = 0;
      count = 0;
      retire_valid = '0;
      foreach (retire_tag[k])
        retire_tag[k] = '0;
      dispatch_error = 0;
      completion_error = 0;
      rob_pending = 0;
      rob_sent = 0;
      for (int i = 0; i <= CREDIT_LAG; i++)
        rob_history[i] = 0;
    endfunction

    // First cycle with credit_reset low: every entry is owed to rename again.
    function void leave_reset();
      for (int q = 0; q < QUEUES; q++)
        queue_pending[q] += DEPTH;
      rob_pending += ROB_SIZE;
      send_credits();
    endfunction

    // Steps 4 and 5 of a flush, at the edge the bench has seen them.
    function void flush_clear();
      for (int q = 0; q < QUEUES; q++) begin
        for (int i = 0; i < DEPTH; i++)
          if (entry_valid[q][i]) begin
            entry_valid[q][i] = 0;
            queue_pending[q]++;
          end
        if (stage2_valid[q] || stage3_valid[q])
          $error("model: flush cleared an operation still in the dispatch pipeline");
      end
      rob_pending += count;
      foreach (rob[i])
        rob[i] = '0;
      foreach (busy[t])
        busy[t] = 0;
      head = 0;
      tail = 0;
      count = 0;
    endfunction

    function bit spine_match(bit [7:0] tag, bit [7:0] spine_tag [8], bit spine_valid [8]);
      for (int i = 0; i < 8; i++)
        if (spine_valid[i] && spine_tag[i] == tag)
          return 1;
      return 0;
    endfunction

    function bit exception_stop();
      return rob[head].valid && rob[head].done && rob[head].exception;
    endfunction

    // One rising edge: the cycle before it is evaluated from the state after the
    // previous edge, then the inputs sampled at this edge are registered.
    function void step(edge_inputs_t in);
      bit [7:0] spine_tag [8];
      bit spine_valid [8];
      int winner [QUEUES];
      bit own_wake [QUEUES];
      bit [7:0] own_tag [QUEUES];
      entry_t new_stage2 [QUEUES];
      bit new_stage2_valid [QUEUES];
      bit [7:0] set_tag [$];
      int retire_count;

      retired_ids.delete();
      dropped_ids.delete();
      kept_ids.delete();
      kept_index.delete();
      clear_ids.delete();

      // SPINE OF THE CYCLE
      for (int q = 0; q < QUEUES; q++) begin
        spine_valid[q] = slot_taken[q][0];
        spine_tag[q] = slot_tag[q][0];
      end
      for (int p = 0; p < LOAD_PORTS; p++) begin
        spine_valid[QUEUES+p] = load_valid[p];
        spine_tag[QUEUES+p] = load_tag[p];
      end

      // ISSUE REGISTER, loaded from the read stage
      for (int q = 0; q < QUEUES; q++) begin
        issue_valid[q] = read_valid[q];
        if (read_valid[q])
          issue_entry[q] = read_stage[q];
      end

      // SELECT
      // Clear path of each entry
      for (int q = 0; q < QUEUES; q++) begin
        bit any_ready;
        int unsigned oldest_ready;
        any_ready = 0;
        oldest_ready = 0;
        for (int i = 0; i < DEPTH; i++)
          if (entry_valid[q][i] && entry[q][i].ready == 3'b111 && (!any_ready || entry[q][i].age < oldest_ready)) begin
            any_ready = 1;
            oldest_ready = entry[q][i].age;
          end
        for (int i = 0; i < DEPTH; i++) begin
          bit older_ready;
          if (!entry_valid[q][i])
            continue;
          older_ready = any_ready && oldest_ready < entry[q][i].age;
          if (entry[q][i].first_cycle) begin
            rob[entry[q][i].rob_index].clear_path = entry[q][i].ready == 3'b111 && !older_ready && !in.hold;
            if (rob[entry[q][i].rob_index].clear_path)
              clear_ids.push_back(entry[q][i].op.payload[31:0]);
            entry[q][i].first_cycle = 0;
          end else if (older_ready || in.hold) begin
            rob[entry[q][i].rob_index].clear_path = 0;
          end
        end
      end
      for (int q = 0; q < QUEUES; q++) begin
        bit passed [DEPTH];
        winner[q] = -1;
        own_wake[q] = 0;
        own_tag[q] = '0;
        for (int i = 0; i < DEPTH; i++)
          passed[i] = 0;
        if (!in.hold) begin
          // Marked entries take part in the age order, so the oldest of them
          // stops every younger entry until its slot is free.
          for (int i = 0; i < DEPTH; i++) begin
            int latency;
            if (!entry_valid[q][i] || entry[q][i].ready != 3'b111)
              continue;
            latency = entry[q][i].op.latency;
            passed[i] = entry[q][i].op.dst_valid && latency != 0 && slot_taken[q][latency];
            if (passed[i] && !entry[q][i].marked)
              continue;
            if (winner[q] < 0 || entry[q][i].age < entry[q][winner[q]].age)
              winner[q] = i;
          end
          if (winner[q] >= 0 && passed[winner[q]])
            winner[q] = -1;
          for (int i = 0; i < DEPTH; i++)
            if (passed[i])
              entry[q][i].marked = 1;
        end
        if (winner[q] >= 0 && entry[q][winner[q]].op.dst_valid && entry[q][winner[q]].op.latency == 1) begin
          own_wake[q] = 1;
          own_tag[q] = entry[q][winner[q]].op.dst_tag;
        end
      end

      // RETIREMENT
      retire_count = 0;
      for (int k = 0; k < SLOTS; k++) begin
        bit [6:0] index;
        index = head + k[6:0];
        if (!rob[index].valid || !rob[index].done || rob[index].exception)
          break;
        retire_count++;
      end
      for (int k = 0; k < SLOTS; k++) begin
        retire_valid[k] = 0;
        if (k < retire_count) begin
          rob_entry_t leaving;
          leaving = rob[head];
          retired_ids.push_back(leaving.id);
          if (leaving.dst_valid) begin
            retire_valid[k] = 1;
            retire_tag[k] = leaving.prev_tag;
          end
          rob[head] = '0;
          head++;
          count--;
          rob_pending++;
        end
      end

      // COMPLETIONS SAMPLED AT THE EDGE BEFORE
      for (int q = 0; q < QUEUES; q++)
        if (cmpl_valid[q]) begin
          bit [6:0] index;
          index = cmpl_index[q];
          record[q][index] = cmpl_record[q];
          record_known[q][index] = 1;
          if (!rob[index].valid) begin
            completion_error = 1;
            record_known[q][index] = 0;
          end else begin
            rob[index].done = 1;
            rob[index].exception = cmpl_exception[q];
            rob[index].completed_by = q[2:0];
          end
        end

      // DISPATCH STAGE 1: conflicts, busy lookup, ROB allocation
      for (int q = 0; q < QUEUES; q++)
        new_stage2_valid[q] = 0;
      begin
        bit conflict;
        bit [5:0] used;
        conflict = 0;
        used = '0;
        for (int k = 0; k < SLOTS; k++) begin
          slot_t op;
          if (!stage1_valid[k])
            continue;
          op = stage1[k];
          if (!conflict && (stage1_drop || op.queue > 5 || used[op.queue]))
            conflict = 1;
          if (conflict) begin
            dispatch_error = 1;
            dropped_ids.push_back(op.payload[31:0]);
            if (op.queue < 6)
              queue_pending[op.queue]++;
            rob_pending++;
            continue;
          end
          used[op.queue] = 1;
          new_stage2[op.queue] = '0;
          new_stage2[op.queue].op = op;
          new_stage2[op.queue].rob_index = tail;
          for (int j = 0; j < 3; j++) begin
            bit ready;
            ready = !op.src_valid[j] || !busy[op.src_tag[j]];
            if (op.src_valid[j] && spine_match(op.src_tag[j], spine_tag, spine_valid))
              ready = 1;
            // An older writer in the group wins over a spine tag, which can only be a stale one
            for (int older = 0; older < k; older++)
              if (op.src_valid[j] && stage1_valid[older] && stage1[older].dst_valid
                  && stage1[older].dst_tag == op.src_tag[j])
                ready = 0;
            new_stage2[op.queue].ready[j] = ready;
          end
          new_stage2_valid[op.queue] = 1;
          rob[tail] = '0;
          rob[tail].valid = 1;
          rob[tail].prev_tag = op.prev_tag;
          rob[tail].dst_valid = op.dst_valid;
          rob[tail].queue = op.queue;
          rob[tail].id = op.payload[31:0];
          kept_ids.push_back(op.payload[31:0]);
          kept_index.push_back(tail);
          tail++;
          count++;
          if (op.dst_valid)
            set_tag.push_back(op.dst_tag);
        end
      end

      // QUEUE WRITE AND WAKEUP
      for (int q = 0; q < QUEUES; q++) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (!entry_valid[q][i])
            continue;
          for (int j = 0; j < 3; j++)
            if (spine_match(entry[q][i].op.src_tag[j], spine_tag, spine_valid)
                || (own_wake[q] && entry[q][i].op.src_tag[j] == own_tag[q]))
              entry[q][i].ready[j] = 1;
        end
        if (winner[q] >= 0) begin
          entry_t chosen;
          chosen = entry[q][winner[q]];
          entry_valid[q][winner[q]] = 0;
          queue_pending[q]++;
          read_valid[q] = 1;
          read_stage[q] = chosen;
        end else begin
          read_valid[q] = 0;
        end
        if (stage3_valid[q]) begin
          entry_t written;
          int free;
          written = stage3[q];
          for (int j = 0; j < 3; j++)
            if (spine_match(written.op.src_tag[j], spine_tag, spine_valid)
                || (own_wake[q] && written.op.src_tag[j] == own_tag[q]))
              written.ready[j] = 1;
          written.age = age_counter++;
          written.first_cycle = 1;
          free = -1;
          for (int i = 0; i < DEPTH; i++)
            if (!entry_valid[q][i] && free < 0)
              free = i;
          if (free < 0)
            $error("model: queue %0d written while full", q);
          else begin
            entry_valid[q][free] = 1;
            entry[q][free] = written;
          end
        end
        stage3_valid[q] = stage2_valid[q];
        stage3[q] = stage2[q];
        if (stage2_valid[q])
          for (int j = 0; j < 3; j++)
            if (spine_match(stage3[q].op.src_tag[j], spine_tag, spine_valid))
              stage3[q].ready[j] = 1;
        stage2_valid[q] = new_stage2_valid[q];
        stage2[q] = new_stage2[q];
      end

      // BUSY TABLE: a set wins over a clear of the same tag
      for (int i = 0; i < 8; i++)
        if (spine_valid[i])
          busy[spine_tag[i]] = 0;
      foreach (set_tag[i])
        busy[set_tag[i]] = 1;

      // BROADCAST SLOTS
      for (int q = 0; q < QUEUES; q++) begin
        for (int i = 0; i < 3; i++) begin
          slot_taken[q][i] = slot_taken[q][i+1];
          slot_tag[q][i] = slot_tag[q][i+1];
        end
        slot_taken[q][3] = 0;
        if (read_valid[q] && read_stage[q].op.dst_valid && read_stage[q].op.latency != 0) begin
          slot_taken[q][read_stage[q].op.latency - 1] = 1;
          slot_tag[q][read_stage[q].op.latency - 1] = read_stage[q].op.dst_tag;
        end
      end

      // INPUTS SAMPLED AT THIS EDGE
      for (int p = 0; p < LOAD_PORTS; p++) begin
        load_valid[p] = in.ldret_valid[p];
        load_tag[p] = in.ldret_tag[p];
      end
      for (int q = 0; q < QUEUES; q++) begin
        cmpl_valid[q] = in.cmpl_valid[q];
        cmpl_index[q] = in.cmpl_rob_index[q];
        cmpl_exception[q] = in.cmpl_exception[q];
        cmpl_record[q] = in.cmpl_record[q];
      end
      stage1_valid = in.disp_valid;
      stage1_drop = in.drop;
      for (int k = 0; k < SLOTS; k++)
        stage1[k] = in.slot[k];

      send_credits();
    endfunction

    // Credits each port could have returned by now if it never waited.
    function void send_credits();
      for (int q = 0; q < QUEUES; q++) begin
        if (queue_pending[q] > 0) begin
          queue_pending[q]--;
          queue_sent[q]++;
        end
        for (int i = CREDIT_LAG; i > 0; i--)
          queue_history[q][i] = queue_history[q][i-1];
        queue_history[q][0] = queue_sent[q];
      end
      begin
        int amount;
        amount = rob_pending < 4 ? rob_pending : 4;
        rob_pending -= amount;
        rob_sent += amount;
      end
      for (int i = CREDIT_LAG; i > 0; i--)
        rob_history[i] = rob_history[i-1];
      rob_history[0] = rob_sent;
    endfunction

    function void credit_resync(int queue_total [QUEUES], int rob_total);
      for (int q = 0; q < QUEUES; q++) begin
        queue_pending[q] = 0;
        queue_sent[q] = queue_total[q];
        for (int i = 0; i <= CREDIT_LAG; i++)
          queue_history[q][i] = queue_total[q];
      end
      rob_pending = 0;
      rob_sent = rob_total;
      for (int i = 0; i <= CREDIT_LAG; i++)
        rob_history[i] = rob_total;
    endfunction

  endclass

endpackage
