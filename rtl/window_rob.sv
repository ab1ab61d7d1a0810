// Reorder buffer of 128 entries in four banks interleaved by the low index bits.
module window_rob (
  input  logic        clk,
  input  logic        window_reset_n,
  input  logic        scan_en,
  input  logic        flush_clear,
  input  logic        retire_pause,

  input  logic [3:0]  alloc_valid,
  input  logic [3:0]  alloc_keep,
  input  logic [31:0] alloc_prev_tag,
  input  logic [3:0]  alloc_dst_valid,
  input  logic [11:0] alloc_queue,
  output logic [27:0] alloc_index,

  input  logic [5:0]  issue_valid,
  input  logic [41:0] issue_rob_index,

  input  logic [5:0]  done_valid,
  input  logic [41:0] done_rob_index,
  input  logic [5:0]  done_exception,

  output logic [3:0]  retire_slot,
  output logic [3:0]  retire_prev_valid,
  output logic [31:0] retire_prev_tag,
  output logic [2:0]  retire_count,

  output logic [6:0]  head,
  output logic [7:0]  count,              // allocated entries one cycle ago, 0 to 128
  output logic        exception_stop,
  output logic [2:0]  exception_queue,
  output logic        outstanding,        // an issued entry is not done
  output logic        completion_error
);

  // POINTERS
  // Each pointer is kept as a bank and a row, with the next row held ready,
  // so that four consecutive indices need no carry chain. The rows are also
  // kept one-hot for the entry selects.
  logic [1:0]  tail_bank;
  logic [4:0]  tail_row;
  logic [4:0]  tail_row_plus_one;
  logic [31:0] tail_select;
  logic [1:0]  head_bank;
  logic [4:0]  head_row;
  logic [4:0]  head_row_plus_one;
  logic [31:0] head_select;

  // ALLOCATION
  // Kept slots are the valid slots older than the first conflict, so the
  // offsets and data selects can be taken from the valid slots, and keep
  // only enables the writes.
  logic [1:0] alloc_offset [4];       // valid slots older than the slot
  logic [2:0] alloc_total;
  logic [3:0] bank_write;
  logic [31:0] bank_write_select [4];
  logic [7:0] bank_write_prev_tag [4];
  logic [3:0] bank_write_prev_valid;
  logic [2:0] bank_write_queue [4];

  assign alloc_offset[0] = 2'd0;
  assign alloc_offset[1] = 2'(alloc_valid[0]);
  assign alloc_offset[2] = 2'(alloc_valid[0]) + 2'(alloc_valid[1]);
  assign alloc_offset[3] = 2'(alloc_valid[0]) + 2'(alloc_valid[1]) + 2'(alloc_valid[2]);
  assign alloc_total = 3'(alloc_keep[0]) + 3'(alloc_keep[1]) + 3'(alloc_keep[2]) + 3'(alloc_keep[3]);

  for (genvar slot = 0; slot < 4; slot++) begin : g_alloc_slot
    logic [2:0] position;

    assign position = {1'b0, tail_bank} + {1'b0, alloc_offset[slot]};
    assign alloc_index[slot*7 +: 7] = {position[2] ? tail_row_plus_one : tail_row, position[1:0]};
  end

  // Banks below the pointer's bank take the next row
  logic [3:0] tail_wrap;
  logic [3:0] head_wrap;

  assign tail_wrap = ~(4'b1111 << tail_bank);
  assign head_wrap = ~(4'b1111 << head_bank);

  for (genvar bank = 0; bank < 4; bank++) begin : g_alloc_bank
    logic [1:0] offset;
    logic [3:0] select;

    assign offset = 2'(bank) - tail_bank;
    assign bank_write_select[bank] = tail_wrap[bank] ? {tail_select[30:0], tail_select[31]} : tail_select;

    always_comb begin
      bank_write_prev_tag[bank] = '0;
      bank_write_prev_valid[bank] = 1'b0;
      bank_write_queue[bank] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        select[slot] = alloc_valid[slot] & (alloc_offset[slot] == offset);
        bank_write_prev_tag[bank] = bank_write_prev_tag[bank] | ({8{select[slot]}} & alloc_prev_tag[slot*8 +: 8]);
        bank_write_prev_valid[bank] = bank_write_prev_valid[bank] | (select[slot] & alloc_dst_valid[slot]);
        bank_write_queue[bank] = bank_write_queue[bank] | ({3{select[slot]}} & alloc_queue[slot*3 +: 3]);
      end
    end

    assign bank_write[bank] = |(select & alloc_keep);
  end

  // HEAD READ
  logic [31:0] bank_head_select [4];
  logic [3:0] bank_read_retirable;
  logic [3:0] bank_read_valid;
  logic [3:0] bank_read_done;
  logic [3:0] bank_read_exception;
  logic [3:0] bank_read_prev_valid;
  logic [7:0] bank_read_prev_tag [4];
  logic [2:0] bank_read_queue [4];

  logic [127:0] entry_retirable;
  logic [127:0] entry_valid;
  logic [127:0] entry_done;
  logic [127:0] entry_exception;
  logic [127:0] entry_prev_valid;
  logic [7:0]   entry_prev_tag [128];
  logic [2:0]   entry_queue [128];

  for (genvar bank = 0; bank < 4; bank++) begin : g_read_bank
    assign bank_head_select[bank] = head_wrap[bank] ? {head_select[30:0], head_select[31]} : head_select;

    always_comb begin
      bank_read_retirable[bank] = 1'b0;
      bank_read_valid[bank] = 1'b0;
      bank_read_done[bank] = 1'b0;
      bank_read_exception[bank] = 1'b0;
      bank_read_prev_valid[bank] = 1'b0;
      bank_read_prev_tag[bank] = '0;
      bank_read_queue[bank] = '0;
      for (int row = 0; row < 32; row++) begin
        bank_read_retirable[bank] = bank_read_retirable[bank] | (bank_head_select[bank][row] & entry_retirable[row*4+bank]);
        bank_read_valid[bank] = bank_read_valid[bank] | (bank_head_select[bank][row] & entry_valid[row*4+bank]);
        bank_read_done[bank] = bank_read_done[bank] | (bank_head_select[bank][row] & entry_done[row*4+bank]);
        bank_read_exception[bank] = bank_read_exception[bank] | (bank_head_select[bank][row] & entry_exception[row*4+bank]);
        bank_read_prev_valid[bank] = bank_read_prev_valid[bank] | (bank_head_select[bank][row] & entry_prev_valid[row*4+bank]);
        bank_read_prev_tag[bank] = bank_read_prev_tag[bank] | ({8{bank_head_select[bank][row]}} & entry_prev_tag[row*4+bank]);
        bank_read_queue[bank] = bank_read_queue[bank] | ({3{bank_head_select[bank][row]}} & entry_queue[row*4+bank]);
      end
    end
  end

  // RETIREMENT
  // Up to four entries in order from the head, stopping at the first that is
  // not done or holds an exception. Retirement pauses around the clear edge
  // of a flush so that no entry is credited twice.
  logic [3:0] retire_ok;
  logic [3:0] bank_retire;

  for (genvar slot = 0; slot < 4; slot++) begin : g_retire_slot
    logic [1:0] bank;

    assign bank = head_bank + 2'(slot);
    assign retire_ok[slot] = bank_read_retirable[bank];
    assign retire_prev_valid[slot] = bank_read_prev_valid[bank];
    assign retire_prev_tag[slot*8 +: 8] = bank_read_prev_tag[bank];
  end

  assign retire_slot[0] = retire_ok[0] & !retire_pause;
  assign retire_slot[1] = retire_slot[0] & retire_ok[1];
  assign retire_slot[2] = retire_slot[1] & retire_ok[2];
  assign retire_slot[3] = retire_slot[2] & retire_ok[3];
  assign retire_count = 3'(retire_slot[0]) + 3'(retire_slot[1]) + 3'(retire_slot[2]) + 3'(retire_slot[3]);

  for (genvar bank = 0; bank < 4; bank++) begin : g_retire_bank
    assign bank_retire[bank] = retire_slot[2'(bank) - head_bank];
  end

  // POINTER UPDATE
  // A pointer moves to the next row exactly when bank 3 is written or
  // retired in the cycle.
  logic [2:0] alloc_total_q;
  logic [2:0] retire_count_q;

  always_ff @(posedge clk) begin
    if (!window_reset_n || flush_clear) begin
      tail_bank <= '0;
      tail_row <= '0;
      tail_row_plus_one <= 5'd1;
      tail_select <= 32'd1;
      head_bank <= '0;
      head_row <= '0;
      head_row_plus_one <= 5'd1;
      head_select <= 32'd1;
    end else begin
      tail_bank <= tail_bank + alloc_total[1:0];
      head_bank <= head_bank + retire_count[1:0];
      if (bank_write[3]) begin
        tail_row <= tail_row_plus_one;
        tail_row_plus_one <= tail_row_plus_one + 5'd1;
        tail_select <= {tail_select[30:0], tail_select[31]};
      end
      if (bank_retire[3]) begin
        head_row <= head_row_plus_one;
        head_row_plus_one <= head_row_plus_one + 5'd1;
        head_select <= {head_select[30:0], head_select[31]};
      end
    end
  end

  // The count follows one cycle late, which keeps the retirement decision
  // out of its adder. A flush pauses retirement for a cycle before the clear,
  // so the count is exact on the clear edge.
  always_ff @(posedge clk) begin
    if (!window_reset_n || flush_clear) begin
      alloc_total_q <= '0;
      retire_count_q <= '0;
      count <= '0;
    end else begin
      alloc_total_q <= alloc_total;
      retire_count_q <= retire_count;
      count <= count + 8'(alloc_total_q) - 8'(retire_count_q);
    end
  end

  assign head = {head_row, head_bank};

  // ENTRIES
  logic [127:0] entry_outstanding;
  logic [127:0] entry_stray;            // completion to an unallocated entry

  for (genvar row = 0; row < 32; row++) begin : g_row
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      localparam int Index = row * 4 + bank;

      logic       alloc_hit;
      logic       retire_hit;
      logic       issue_hit;
      logic       done_hit;
      logic       done_exception_hit;
      logic       valid_next;
      logic       done_next;
      logic       exception_next;
      logic       valid_q;
      logic       retirable_q;          // valid, done and no exception
      logic       issued_q;
      logic       done_q;
      logic       exception_q;
      logic       entry_clk;
      logic [7:0] prev_tag_q;
      logic       prev_valid_q;
      logic [2:0] queue_q;

      assign alloc_hit = bank_write[bank] & bank_write_select[bank][row];
      assign retire_hit = bank_retire[bank] & bank_head_select[bank][row];

      always_comb begin
        issue_hit = 1'b0;
        done_hit = 1'b0;
        done_exception_hit = 1'b0;
        for (int port = 0; port < 6; port++) begin
          issue_hit = issue_hit | (issue_valid[port] & (issue_rob_index[port*7 +: 7] == 7'(Index)));
          done_hit = done_hit | (done_valid[port] & (done_rob_index[port*7 +: 7] == 7'(Index)));
          done_exception_hit = done_exception_hit | (done_valid[port] & done_exception[port] & (done_rob_index[port*7 +: 7] == 7'(Index)));
        end
      end

      // Status bits
      assign valid_next = valid_q & !retire_hit;
      assign done_next = done_q | (done_hit & valid_q);
      assign exception_next = exception_q | (done_exception_hit & valid_q);

      always_ff @(posedge clk) begin
        if (!window_reset_n || flush_clear) begin
          valid_q <= 1'b0;
          retirable_q <= 1'b0;
          issued_q <= 1'b0;
          done_q <= 1'b0;
          exception_q <= 1'b0;
        end else if (alloc_hit) begin
          valid_q <= 1'b1;
          retirable_q <= 1'b0;
          issued_q <= 1'b0;
          done_q <= 1'b0;
          exception_q <= 1'b0;
        end else begin
          valid_q <= valid_next;
          retirable_q <= valid_next & done_next & !exception_next;
          issued_q <= issued_q | issue_hit;
          done_q <= done_next;
          exception_q <= exception_next;
        end
      end

      // Fields written at allocation
      clock_gate u_gate (
        .clk       (clk),
        .enable    (alloc_hit),
        .force_on  (!window_reset_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        prev_tag_q <= bank_write_prev_tag[bank];
        prev_valid_q <= bank_write_prev_valid[bank];
        queue_q <= bank_write_queue[bank];
      end

      assign entry_retirable[Index] = retirable_q;
      assign entry_valid[Index] = valid_q;
      assign entry_done[Index] = done_q;
      assign entry_exception[Index] = exception_q;
      assign entry_prev_valid[Index] = prev_valid_q;
      assign entry_prev_tag[Index] = prev_tag_q;
      assign entry_queue[Index] = queue_q;
      assign entry_outstanding[Index] = valid_q & issued_q & !done_q;
      assign entry_stray[Index] = done_hit & !valid_q;
    end
  end

  // STATUS
  // These only reach the status registers, so they are registered and
  // follow one cycle late.
  logic [3:0] bank_stray;

  for (genvar bank = 0; bank < 4; bank++) begin : g_stray_bank
    always_comb begin
      bank_stray[bank] = 1'b0;
      for (int row = 0; row < 32; row++) begin
        bank_stray[bank] = bank_stray[bank] | entry_stray[row*4+bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!window_reset_n) begin
      outstanding <= 1'b0;
      completion_error <= 1'b0;
      exception_stop <= 1'b0;
      exception_queue <= '0;
    end else begin
      outstanding <= |entry_outstanding;
      completion_error <= |bank_stray;
      exception_stop <= bank_read_valid[head_bank] & bank_read_done[head_bank] & bank_read_exception[head_bank];
      exception_queue <= bank_read_queue[head_bank];
    end
  end

endmodule
