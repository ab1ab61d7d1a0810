// Flush sequence: hold select, drain, wait for issued entries, clear.
module window_flush (
  input  logic clk,
  input  logic window_reset_n,
  input  logic flush_start,
  input  logic hold_issue,
  input  logic outstanding,
  output logic flush_busy,
  output logic flush_hold,      // to the partitions
  output logic flush_clear,     // one-cycle pulse, to the partitions and the top
  output logic retire_pause
);

  typedef enum logic [2:0] {
    Idle,
    Drain,
    Wait,
    Settle,
    Clear,
    Finish
  } flush_state_t;

  flush_state_t state;
  flush_state_t state_next;
  logic [2:0]   cycles;
  logic         cycles_done;

  // Eight cycles cover the last kept group on its way into its queue and a
  // selection made before the hold reached the partitions, up to the issued
  // bit it sets in the ROB.
  assign cycles_done = cycles == 3'd7;

  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (flush_start)
          state_next = Drain;
      end
      Drain: begin
        if (cycles_done)
          state_next = Wait;
      end
      Wait: begin
        if (!outstanding)
          state_next = Settle;
      end
      Settle: begin
        state_next = Clear;
      end
      Clear: begin
        state_next = Finish;
      end
      Finish: begin
        if (cycles_done)
          state_next = Idle;
      end
      default: begin
        state_next = Idle;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!window_reset_n) begin
      state <= Idle;
      cycles <= '0;
      flush_hold <= 1'b0;
      flush_clear <= 1'b0;
      retire_pause <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state)
        cycles <= '0;
      else
        cycles <= cycles + 3'd1;
      flush_hold <= hold_issue || (state_next != Idle);
      flush_clear <= state_next == Clear;
      retire_pause <= (state_next == Settle) || (state_next == Clear);
    end
  end

  assign flush_busy = state != Idle;

endmodule
