// Core-domain registers and the core half of the APB handshake.
module window_core_regs (
  input  logic         clk,
  input  logic         window_reset_n,
  input  logic         scan_en,

  input  logic         request,             // from the APB domain
  input  logic         access_write,        // stable while request is high
  input  logic [2:0]   access_register,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]  access_wdata,        // bit 7 is in no field
  // verilator lint_on UNUSEDSIGNAL
  output logic         acknowledge,
  output logic         access_error,        // stable while acknowledge is high
  output logic [31:0]  read_data,           // stable while acknowledge is high

  input  logic         flush_busy,
  input  logic         exception_stop,
  input  logic [2:0]   exception_queue,
  input  logic [6:0]   rob_head,
  input  logic [7:0]   rob_count,
  input  logic         dispatch_error_event,
  input  logic         completion_error_event,
  output logic         hold_issue,
  output logic         flush_start,

  output logic [5:0]   record_read,
  output logic [6:0]   record_index,
  input  logic [383:0] record_data
);

  // REGISTER NUMBERS
  localparam logic [2:0] RegControl = 3'd0;
  localparam logic [2:0] RegCommand = 3'd1;
  localparam logic [2:0] RegStatus = 3'd2;
  localparam logic [2:0] RegException = 3'd3;
  localparam logic [2:0] RegRecordSelect = 3'd4;
  localparam logic [2:0] RegRecordLow = 3'd5;
  localparam logic [2:0] RegRecordHigh = 3'd6;

  // Edges from the record request to the sample of its data
  localparam logic [1:0] RecordLatency = 2'd3;

  // HANDSHAKE
  typedef enum logic [1:0] {
    Refuse,
    Idle,
    Record,
    Acknowledge
  } access_state_t;

  access_state_t state;
  logic          request_sync;
  logic [1:0]    record_cycles;
  logic          record_valid_queue;
  logic          accept;
  logic          record_access;
  logic          register_done;
  logic          record_done;
  logic          capture;
  logic [31:0]   register_value;
  logic [31:0]   record_value;

  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // RECORD SELECT AND CONTROL
  logic [6:0] select_index;
  logic [2:0] select_queue;
  logic       dispatch_error;
  logic       completion_error;

  assign accept = (state == Idle) && request_sync;
  assign record_access = !access_write && ((access_register == RegRecordLow) || (access_register == RegRecordHigh));
  assign record_valid_queue = !(select_queue[2] && select_queue[1]);

  always_ff @(posedge clk) begin
    if (!window_reset_n) begin
      hold_issue <= 1'b0;
      select_index <= '0;
      select_queue <= '0;
    end else if (accept && access_write) begin
      if (access_register == RegControl)
        hold_issue <= access_wdata[0];
      if (access_register == RegRecordSelect) begin
        select_index <= access_wdata[6:0];
        select_queue <= access_wdata[10:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!window_reset_n)
      flush_start <= 1'b0;
    else
      flush_start <= accept && access_write && (access_register == RegCommand) && access_wdata[0];
  end

  // STICKY ERRORS
  // A new error wins over a clear on the same edge.
  logic clear_dispatch_error;
  logic clear_completion_error;

  assign clear_dispatch_error = accept && access_write && (access_register == RegStatus) && access_wdata[2];
  assign clear_completion_error = accept && access_write && (access_register == RegStatus) && access_wdata[3];

  always_ff @(posedge clk) begin
    if (!window_reset_n) begin
      dispatch_error <= 1'b0;
      completion_error <= 1'b0;
    end else begin
      dispatch_error <= dispatch_error_event || (dispatch_error && !clear_dispatch_error);
      completion_error <= completion_error_event || (completion_error && !clear_completion_error);
    end
  end

  // READ VALUES
  always_comb begin
    register_value = '0;
    case (access_register)
      RegControl: begin
        register_value[0] = hold_issue;
      end
      RegStatus: begin
        register_value[0] = flush_busy;
        register_value[1] = exception_stop;
        register_value[2] = dispatch_error;
        register_value[3] = completion_error;
        register_value[14:8] = rob_head;
        register_value[23:16] = rob_count;
      end
      RegException: begin
        register_value[6:0] = rob_head;
        register_value[10:8] = exception_stop ? exception_queue : 3'd0;
        register_value[31] = exception_stop;
      end
      RegRecordSelect: begin
        register_value[6:0] = select_index;
        register_value[10:8] = select_queue;
      end
      default: begin
        register_value = '0;
      end
    endcase
  end

  always_comb begin
    record_value = '0;
    for (int queue = 0; queue < 6; queue++) begin
      if (select_queue == 3'(queue)) begin
        record_value = access_register[0] ? record_data[queue*64 +: 32] : record_data[queue*64+32 +: 32];
      end
    end
  end

  // RECORD READ
  always_ff @(posedge clk) begin
    if (!window_reset_n)
      record_read <= '0;
    else
      record_read <= {6{accept && record_access}} & (6'b1 << select_queue);
  end

  assign record_index = select_index;

  // ACCESS SEQUENCE
  // In a reset, and after it until the request has been seen low, the core refuses: the acknowledge
  // follows the request with access_error set, and nothing is taken. A request raised into a reset
  // therefore ends with an error and no effect, however late the APB side sees the reset status. An
  // access already acknowledged keeps its acknowledge and outcome through a reset, because access_error
  // must not change while the acknowledge is high. An access whose request fell before it finished,
  // after an APB reset, completes without an acknowledge.
  logic keep_acknowledge;

  assign register_done = accept && !(record_access && record_valid_queue);
  assign record_done = (state == Record) && (record_cycles == RecordLatency - 2'd1);
  assign capture = register_done || record_done;
  assign keep_acknowledge = (state == Acknowledge) && request_sync;

  always_ff @(posedge clk) begin
    if (!window_reset_n) begin
      record_cycles <= '0;
      if (!keep_acknowledge) begin
        state <= Refuse;
        acknowledge <= request_sync;
        access_error <= 1'b1;
      end
    end else begin
      case (state)
        Refuse: begin
          acknowledge <= request_sync;
          if (!request_sync)
            state <= Idle;
        end
        Idle: begin
          record_cycles <= '0;
          if (register_done) begin
            state <= Acknowledge;
            acknowledge <= 1'b1;
            access_error <= 1'b0;
          end else if (accept) begin
            state <= Record;
          end
        end
        Record: begin
          record_cycles <= record_cycles + 2'd1;
          if (record_done && request_sync) begin
            state <= Acknowledge;
            acknowledge <= 1'b1;
            access_error <= 1'b0;
          end else if (record_done) begin
            state <= Idle;
          end
        end
        Acknowledge: begin
          if (!request_sync) begin
            state <= Idle;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= Refuse;
          acknowledge <= 1'b0;
          access_error <= 1'b1;
        end
      endcase
    end
  end

  // READ DATA
  // A data-only register: neither a core reset nor its open clock gate changes it, because the APB
  // side may still take it after a reset has cleared the acknowledge. It loads only on a capture.
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (capture),
    .force_on  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (register_done)
      read_data <= register_value;
    else
      read_data <= record_value;
  end

endmodule
