// Scan shift of the instruction window in shift mode, every chain checked by the scan shift checker.
`timescale 1ns / 1ps
module scan_shift_instruction_window_tb;

  localparam real ShiftPeriod = 10.0;

  // CLOCKS AND TEST CONTROLS
  // The tester drives both clocks at the shift rate, in phase, with test mode bypassing the reset synchronizers.
  logic clk = 1'b0;
  logic apb_clk;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  always #(ShiftPeriod / 2) clk = ~clk;

  assign apb_clk = clk;

  // FUNCTIONAL INPUTS
  logic [3:0]   disp_valid = '0;
  logic [11:0]  disp_queue = '0;
  logic [95:0]  disp_src_tag = '0;
  logic [11:0]  disp_src_valid = '0;
  logic [31:0]  disp_dst_tag = '0;
  logic [3:0]   disp_dst_valid = '0;
  logic [31:0]  disp_prev_tag = '0;
  logic [7:0]   disp_latency = '0;
  logic [367:0] disp_payload = '0;
  logic [5:0]   cmpl_valid = '0;
  logic [41:0]  cmpl_rob_index = '0;
  logic [5:0]   cmpl_exception = '0;
  logic [383:0] cmpl_record = '0;
  logic [1:0]   ldret_valid = '0;
  logic [15:0]  ldret_tag = '0;
  logic         apb_psel = '0;
  logic         apb_penable = '0;
  logic         apb_pwrite = '0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;

  // OUTPUTS
  logic [5:0]   credit_queue;
  logic [2:0]   credit_rob;
  logic         credit_reset;
  logic [5:0]   issue_valid;
  logic [551:0] issue_payload;
  logic [143:0] issue_src_tag;
  logic [47:0]  issue_dst_tag;
  logic [5:0]   issue_dst_valid;
  logic [41:0]  issue_rob_index;
  logic [3:0]   retire_valid;
  logic [31:0]  retire_tag;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // SCAN
  logic [60:0] scan_in;
  logic [60:0] scan_out;

  instruction_window u_dut (.*);

  scan_shift_checker #(.PORTS(61), .SHIFT_PERIOD(ShiftPeriod)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
