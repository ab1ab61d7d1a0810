// Reset of the instruction window from an unknown state, failing on any unknown control output.
`timescale 1ns / 1ps
module reset_x_instruction_window_tb;

  localparam real ClockPeriod = `CORE_PERIOD_PS / 1000.0;   // the speed grade's, from the file list
  localparam real ApbClockPeriod = 10.0;
  localparam real ApbClockOffset = 3.1;    // no common edge with clk
  localparam int  ResetCycles = 16;        // the shortest core reset the interface allows
  localparam int  ApbResetCycles = 4;
  localparam int  CheckCycles = 96;
  localparam int  ApbCheckCycles = 16;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(ClockPeriod / 2) clk = ~clk;

  initial begin
    #(ApbClockOffset);
    forever #(ApbClockPeriod / 2) apb_clk = ~apb_clk;
  end

  // INPUTS
  logic         scan_en = '0;
  logic         test_mode = '0;
  logic [60:0]  scan_in = '0;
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
  logic [60:0]  scan_out;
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

  instruction_window u_dut (.*);

  // CONTROL OUTPUTS
  // Valid bits and credits start transfers or are counted by rename and execution, and ready and error end an
  // APB access. An unknown one can make or lose an operation, a credit or an access. Fields behind a valid bit
  // are read only while it is high. The scan outputs follow the chain ends and are defined only in test mode.
  typedef struct {
    string name;
    int    width;
  } output_group_t;

  localparam int CoreGroups = 6;
  localparam int ApbGroups = 2;

  output_group_t core_group [CoreGroups] = '{
    '{"credit_queue", 6}, '{"credit_rob", 3}, '{"credit_reset", 1}, '{"issue_valid", 6},
    '{"issue_dst_valid", 6}, '{"retire_valid", 4}};
  output_group_t apb_group [ApbGroups] = '{'{"apb_pready", 1}, '{"apb_pslverr", 1}};

  logic [60:0] core_value [CoreGroups];
  logic [60:0] apb_value [ApbGroups];
  bit          core_reported [CoreGroups];
  bit          apb_reported [ApbGroups];
  int          unknown_groups = 0;

  assign core_value[0] = 61'(credit_queue);
  assign core_value[1] = 61'(credit_rob);
  assign core_value[2] = 61'(credit_reset);
  assign core_value[3] = 61'(issue_valid);
  assign core_value[4] = 61'(issue_dst_valid);
  assign core_value[5] = 61'(retire_valid);
  assign apb_value[0] = 61'(apb_pready);
  assign apb_value[1] = 61'(apb_pslverr);

  function automatic void check_group(output_group_t group, logic [60:0] value, ref bit reported);
    string bits;
    bits = "";
    for (int bit_index = group.width - 1; bit_index >= 0; bit_index--) begin
      bits = {bits, $sformatf("%b", value[bit_index])};
    end
    if ($isunknown(value & ((61'd1 << group.width) - 61'd1)) && !reported) begin
      $display("reset_x: %s is %s at %t", group.name, bits, $realtime);
      reported = 1'b1;
      unknown_groups++;
    end
  endfunction

  // CORE DOMAIN
  bit core_done = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (CheckCycles) begin
      for (int group = 0; group < CoreGroups; group++) begin
        check_group(core_group[group], core_value[group], core_reported[group]);
      end
      @(negedge clk);
    end
    core_done = 1'b1;
  end

  // APB DOMAIN
  bit apb_done = 1'b0;

  initial begin
    repeat (ApbResetCycles) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (ApbCheckCycles) begin
      for (int group = 0; group < ApbGroups; group++) begin
        check_group(apb_group[group], apb_value[group], apb_reported[group]);
      end
      @(negedge apb_clk);
    end
    apb_done = 1'b1;
  end

  // RESULT
  initial begin
    wait (core_done && apb_done);
    $display("reset_x: %0d data output bits unknown at the end", $countbits({issue_payload, issue_src_tag, issue_dst_tag,
             issue_rob_index, retire_tag, apb_prdata}, 1'bx, 1'bz));
    if (unknown_groups != 0) begin
      $error("reset_x: %0d control outputs of instruction_window unknown after reset", unknown_groups);
    end
    else begin
      $display("reset_x: instruction_window control outputs known from the end of a %0d-cycle core reset and a %0d-cycle APB reset",
               ResetCycles, ApbResetCycles);
    end
    $finish;
  end

  initial begin
    #(ApbClockOffset + ApbClockPeriod * (ApbResetCycles + ApbCheckCycles + 4) + ClockPeriod * (ResetCycles + CheckCycles));
    $fatal(1, "reset_x: time limit reached");
  end

endmodule
