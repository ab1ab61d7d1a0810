// Reset of one scheduler queue from an unknown state, failing on any unknown control output.
`timescale 1ns / 1ps
module reset_x_scheduler_queue_tb;

  localparam real ClockPeriod = `CORE_PERIOD_PS / 1000.0;   // the speed grade's, from the file list
  localparam int ResetCycles = 16;     // the shortest reset the interface allows
  localparam int CheckCycles = 64;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(ClockPeriod / 2) clk = ~clk;

  // INPUTS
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
  logic        scan_en = '0;
  logic        test_mode = '0;
  logic [7:0]  scan_in = '0;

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
  logic [7:0]  scan_out;

  scheduler_queue u_dut (.*);

  // CONTROL OUTPUTS
  // Valid bits and the credit start transfers or are counted by the top, so an unknown one can make or lose an
  // operation or a credit. Fields behind a valid bit are read only while it is high.
  logic [4:0] control;
  logic [4:0] reported = '0;
  string      control_name [5] = '{"bcast_valid", "issue_valid", "issue_dst_valid", "done_valid", "credit_valid"};
  int         unknown_bits = 0;

  assign control = {credit_valid, done_valid, issue_dst_valid, issue_valid, bcast_valid};

  // CHECK
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (CheckCycles) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if ($isunknown(control[bit_index]) && !reported[bit_index]) begin
          $display("reset_x: %s is %b at %t", control_name[bit_index], control[bit_index], $realtime);
          reported[bit_index] = 1'b1;
          unknown_bits++;
        end
      end
      @(negedge clk);
    end
    $display("reset_x: %0d data output bits unknown after %0d cycles", $countbits({bcast_tag, issue_payload, issue_src_tag,
             issue_dst_tag, issue_rob_index, done_rob_index, done_exception, record_data}, 1'bx, 1'bz), CheckCycles);
    if (unknown_bits != 0) begin
      $error("reset_x: %0d control outputs of scheduler_queue unknown after reset", unknown_bits);
    end
    else begin
      $display("reset_x: scheduler_queue control outputs known from the end of a %0d-cycle reset", ResetCycles);
    end
    $finish;
  end

  initial begin
    #(ClockPeriod * (ResetCycles + CheckCycles + 16));
    $fatal(1, "reset_x: time limit reached");
  end

endmodule
