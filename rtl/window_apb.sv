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
  input  logic        access_error,       // stable while acknowledge is high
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
  logic            error_q;
  logic [31:0]     read_q;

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
  // with an error. Once raised, a request ends only on the acknowledge, whose
  // outcome the core decides, because the core may have taken it before the
  // reset status arrives here.

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state <= Idle;
      request <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_q <= '0;
    end else begin
      case (state)
        Idle: begin
          if (setup && core_hit && !core_in_reset_sync) begin
            state <= WaitLow;
          end else if (setup) begin
            state <= Respond;
            ready_q <= 1'b1;
            error_q <= !local_hit;
            read_q <= (local_hit && !apb_pwrite) ? local_value : 32'd0;
          end
        end
        WaitLow: begin
          if (core_in_reset_sync) begin
            state <= Respond;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            read_q <= '0;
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
            error_q <= access_error;
            read_q <= (access_write || access_error) ? 32'd0 : core_read_data;
          end
        end
        Respond: begin
          state <= Idle;
          ready_q <= 1'b0;
          error_q <= 1'b0;
        end
        default: begin
          state <= Idle;
          request <= 1'b0;
          ready_q <= 1'b0;
        end
      endcase
    end
  end

  // The core's outcome and read data hold still while this side may take them: at the edge that takes
  // them, they have the values that they had since the acknowledge's first synchronizer stage took the
  // acknowledge.
  assert property (@(posedge apb_clk) apb_reset_n && state == Request && acknowledge_sync
                   |-> $stable(core_read_data) && core_read_data == $past(core_read_data, 2)
                       && $stable(access_error) && access_error == $past(access_error, 2));

  // SCRATCH
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n)
      scratch <= '0;
    else if ((state == Respond) && apb_psel && apb_penable && apb_pwrite && (apb_paddr[11:2] == 10'd2))
      scratch <= apb_pwdata;
  end

  // RESPONSE
  // The synchronizer's output falls at once with apb_rst_n, so no access completes in an APB reset.
  assign apb_pready = ready_q && apb_reset_n;
  assign apb_pslverr = error_q && apb_reset_n;
  assign apb_prdata = read_q & {32{apb_reset_n}};

endmodule
