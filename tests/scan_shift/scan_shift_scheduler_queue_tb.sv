// Scan shift of one scheduler queue in shift mode, every chain checked by the scan shift checker.
`timescale 1ns / 1ps
module scan_shift_scheduler_queue_tb;

  localparam real ShiftPeriod = 10.0;

  // CLOCK AND TEST CONTROLS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  always #(ShiftPeriod / 2) clk = ~clk;

  // FUNCTIONAL INPUTS
  logic        disp_valid = '0;
  logic [23:0] disp_src_tag = '0;
  logic [2:0]  disp_src_ready = '0;
  logic [7:0]  disp_dst_tag = '0;
  logic        disp_dst_valid = '0;
  logic [1:0]  disp_latency = '0;
  logic [6:0]  disp_rob_index = '0;
  logic [91:0] disp_payload = '0;
  logic [7:0]  wake_valid = '0;
  logic [63:0] wake_tag = '0;
  logic        cmpl_valid = '0;
  logic [6:0]  cmpl_rob_index = '0;
  logic        cmpl_exception = '0;
  logic [63:0] cmpl_record = '0;
  logic        record_read = '0;
  logic [6:0]  record_index = '0;
  logic [1:0]  credit_drop = '0;
  logic        flush_hold = '0;
  logic        flush_clear = '0;

  // OUTPUTS
  logic        bcast_valid;
  logic [7:0]  bcast_tag;
  logic        issue_valid;
  logic [91:0] issue_payload;
  logic [23:0] issue_src_tag;
  logic [7:0]  issue_dst_tag;
  logic        issue_dst_valid;
  logic [6:0]  issue_rob_index;
  logic        done_valid;
  logic [6:0]  done_rob_index;
  logic        done_exception;
  logic [63:0] record_data;
  logic        credit_valid;

  // SCAN
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scheduler_queue u_dut (.*);

  scan_shift_checker #(.PORTS(8), .SHIFT_PERIOD(ShiftPeriod)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
