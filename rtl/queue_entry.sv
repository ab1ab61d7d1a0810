// One scheduler queue entry with its wakeup comparators.
module queue_entry (
  input  logic        clk,
  input  logic        reset_active,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        allocate,
  input  logic        grant,

  // WRITE FIELDS
  input  logic [23:0] write_source_tag,
  input  logic [2:0]  write_source_ready,
  input  logic [7:0]  write_dst_tag,
  input  logic        write_dst_valid,
  input  logic [2:0]  write_broadcast,
  input  logic [6:0]  write_rob_index,

  // WAKEUP
  input  logic [7:0]  wake_valid,
  input  logic [63:0] wake_tag,
  input  logic        local_valid,
  input  logic [7:0]  local_tag,

  // NEXT-CYCLE SELECT TERMS
  input  logic        hold_next,
  input  logic        slot_one_taken_next,    // latency-1 broadcast slot taken next cycle
  input  logic        slot_two_taken_next,    // latency-2 broadcast slot taken next cycle

  output logic        valid,
  output logic        eligible,
  output logic        request,              // takes part in the age compare
  output logic [23:0] source_tag,
  output logic [7:0]  dst_tag,
  output logic        dst_valid,
  output logic [2:0]  broadcast,
  output logic [6:0]  rob_index
);

  // STATIC FIELDS
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (allocate),
    .force_on  (reset_active),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  // No reset term: the gate is open during reset and the write fields come from the reset dispatch register.
  always_ff @(posedge entry_clk) begin
    source_tag <= write_source_tag;
    dst_tag    <= write_dst_tag;
    dst_valid  <= write_dst_valid;
    broadcast  <= write_broadcast;
    rob_index  <= write_rob_index;
  end

  // VALID
  logic valid_next;

  assign valid_next = ~(reset_active | clear) & (allocate | (valid & ~grant));

  always_ff @(posedge clk) begin
    valid <= valid_next;
  end

  // SELECTABLE
  // Hold and broadcast slot terms are resolved a cycle early so that select sees one register.
  logic [1:0] slot_need_next;
  logic       slot_taken_next;
  logic       blocked_next;
  logic       selectable;

  assign slot_need_next = allocate ? write_broadcast[1:0] : broadcast[1:0];
  assign slot_taken_next = (slot_need_next[0] & slot_one_taken_next) | (slot_need_next[1] & slot_two_taken_next);
  assign blocked_next = hold_next | slot_taken_next;

  always_ff @(posedge clk) begin
    selectable <= valid_next & ~blocked_next;
  end

  // SOURCE READY
  logic [2:0] spine_match;
  logic [2:0] own_match;
  logic [2:0] ready;
  logic [2:0] ready_next;

  for (genvar source = 0; source < 3; source++) begin : g_source
    queue_tag_match #(.TAGS(8)) u_spine (
      .source_tag (source_tag[source*8 +: 8]),
      .wake_valid (wake_valid),
      .wake_tag   (wake_tag),
      .match      (spine_match[source])
    );

    queue_tag_match #(.TAGS(1)) u_own (
      .source_tag (source_tag[source*8 +: 8]),
      .wake_valid (local_valid),
      .wake_tag   (local_tag),
      .match      (own_match[source])
    );
  end

  assign ready_next = allocate ? write_source_ready : (ready | spine_match | own_match);

  // Ready bits of a free entry carry no meaning, so they take no reset.
  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

  // PASSED-OVER MARK
  // A ready entry that loses its broadcast slot keeps its place in the age compare from the next cycle,
  // so that younger entries of other latencies cannot take its slot in every cycle. The request term is
  // registered with the mark, so the select loop sees one flop as before.
  logic slot_only_blocked;
  logic marked;
  logic marked_next;
  logic request_q;

  always_ff @(posedge clk) begin
    slot_only_blocked <= valid_next & ~hold_next & slot_taken_next;
  end

  assign marked_next = valid_next & (marked | (slot_only_blocked & (&ready)));

  always_ff @(posedge clk) begin
    marked <= marked_next;
    request_q <= (valid_next & ~blocked_next) | marked_next;
  end

  assign eligible = selectable & (&ready);
  assign request = request_q & (&ready);

endmodule
