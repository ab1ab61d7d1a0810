// Completion register, record memory and its read port.
module queue_completion (
  input  logic        clk,
  input  logic        reset_active,
  input  logic        scan_en,

  // COMPLETION
  input  logic        cmpl_valid,
  input  logic [6:0]  cmpl_rob_index,
  input  logic        cmpl_exception,
  input  logic [63:0] cmpl_record,

  output logic        done_valid,
  output logic [6:0]  done_rob_index,
  output logic        done_exception,

  // RECORD READ
  input  logic        record_read,
  input  logic [6:0]  record_index,
  output logic [63:0] record_data
);

  // COMPLETION REGISTER
  logic        completion_clk;
  logic [63:0] completion_record;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      done_valid <= 1'b0;
    end
    else begin
      done_valid <= cmpl_valid;
    end
  end

  clock_gate u_completion_gate (
    .clk       (clk),
    .enable    (cmpl_valid),
    .force_on  (reset_active),
    .scan_en   (scan_en),
    .gated_clk (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    if (reset_active) begin
      done_rob_index <= '0;
      done_exception <= 1'b0;
    end
    else begin
      done_rob_index <= cmpl_rob_index;
      done_exception <= cmpl_exception;
    end
  end

  always_ff @(posedge completion_clk) begin
    completion_record <= cmpl_record;
  end

  // READ REQUEST
  logic       read_request;
  logic [6:0] read_index;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      read_request <= 1'b0;
    end
    else begin
      read_request <= record_read;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= record_index;
  end

  // RECORD MEMORY
  // A read and a write of one word on one edge return the word held before the write.
  record_ram u_record_ram (
    .clk           (clk),
    .write_enable  (done_valid),
    .write_address (done_rob_index),
    .write_data    (completion_record),
    .read_enable   (read_request),
    .read_address  (read_index),
    .read_data     (record_data)
  );

  // ASSERTIONS
  // DONE FIELDS HELD WITHOUT A COMPLETION
  assert property (@(posedge clk) !reset_active && !cmpl_valid |=> $stable(done_rob_index) && $stable(done_exception));

  // RECORD DATA HELD WITHOUT A REQUEST
  assert property (@(posedge clk) $past(!record_read) |=> $stable(record_data));

endmodule
