// APB4 completer with the APB-domain registers and the APB half of the core handshake.
module window_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_in_reset,      // from the core domain
  input  logic        acknowledge,        // from the core domain
  input  logic [31:0] core_read_data,     // stable while acknowledge is high
  output logic        request,
  output logic        access_write,
  output logic [2:0]  access_register,
  output logic [10:0] access_wdata       // the core registers' writable bits
);

  localparam logic [31:0] Identifier = 32'h4957_0100;

  logic apb_reset_n;

  reset_sync u_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_reset_n)
  );

  // SYNCHRONIZERS
  logic core_in_reset_sync;
  logic acknowledge_sync;

  sync_bit u_reset_status_sync (
    .clk      (apb_clk),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_sync)
  );

  sync_bit u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // TRANSFER STATE
  typedef enum logic [1:0] {
    Idle,
    WaitLow,
    Request,
    Respond
  } transfer_state_t;

  transfer_state_t state;
  logic            ready_q;

  // ADDRESS DECODE
  // An access already in its access phase when the APB reset ends is taken
  // from Idle as if it were a setup phase, because its setup phase fell in reset.
  logic        setup;
  logic        core_hit;
  logic        local_hit;
  logic [31:0] local_value;
  logic [31:0] scratch;

  assign setup = apb_psel && (!apb_penable || (state == Idle));
  assign core_hit = (apb_paddr[11:5] == 7'h08) && (apb_paddr[4:2] != 3'd7);
  assign local_hit = apb_paddr[11:2] <= 10'd2;

  always_comb begin
    case (apb_paddr[3:2])
      2'd0: local_value = Identifier;
      2'd1: local_value = {31'd0, core_in_reset_sync};
      default: local_value = scratch;
    endcase
  end

  // ACCESS FIELDS
  // Held for the core while the request is high.
  logic field_clk;
  logic field_enable;

  assign field_enable = setup && core_hit;

  clock_gate u_field_gate (
    .clk       (apb_clk),
    .enable    (field_enable),
    .force_on  (!apb_reset_n),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!apb_reset_n) begin
      access_write <= 1'b0;
      access_register <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= apb_pwrite;
      access_register <= apb_paddr[4:2];
      access_wdata <= apb_pwdata[10:0];
    end
  end

  // TRANSFER SEQUENCE
  // A request is raised only once the acknowledge of the one before has been
  // seen low, which also covers a core still finishing an access abandoned by
  // an APB reset. While the core is in reset its registers answer at once
  // with an error.

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state <= Idle;
      request <= 1'b0;
      ready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        Idle: begin
          if (setup && core_hit && !core_in_reset_sync) begin
            state <= WaitLow;
          end else if (setup) begin
            state <= Respond;
            ready_q <= 1'b1;
            apb_pslverr <= !local_hit;
            apb_prdata <= (local_hit && !apb_pwrite) ? local_value : 32'd0;
          end
        end
        WaitLow: begin
          if (core_in_reset_sync) begin
            state <= Respond;
            ready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (!acknowledge_sync) begin
            state <= Request;
            request <= 1'b1;
          end
        end
        Request: begin
          if (acknowledge_sync) begin
            state <= Respond;
            request <= 1'b0;
            ready_q <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= access_write ? 32'd0 : core_read_data;
          end else if (core_in_reset_sync) begin
            state <= Respond;
            request <= 1'b0;
            ready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end
        end
        Respond: begin
          state <= Idle;
          ready_q <= 1'b0;
          apb_pslverr <= 1'b0;
        end
        default: begin
          state <= Idle;
          request <= 1'b0;
          ready_q <= 1'b0;
        end
      endcase
    end
  end

  // The core's read data holds still while this side may take it: at the edge that takes it, it has
  // the value that it had since the acknowledge's first synchronizer stage took the acknowledge.
  assert property (@(posedge apb_clk) apb_reset_n && state == Request && acknowledge_sync
                   |-> $stable(core_read_data) && core_read_data == $past(core_read_data, 2));

  // SCRATCH
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n)
      scratch <= '0;
    else if ((state == Respond) && apb_psel && apb_penable && apb_pwrite && (apb_paddr[11:2] == 10'd2))
      scratch <= apb_pwdata;
  end

  assign apb_pready = ready_q;

endmodule
