--- a/tb/instruction_window_tb.sv
+++ b/tb/instruction_window_tb.sv
@@ -614,6 +614,7 @@
   int dut_queue_credits [QUEUES];
   int dut_rob_credits;
   int credit_reset_cycles = 0;
+  int release_cycles = 0;                // core edges from the end of the last core reset to credit_reset low
   bit reset_transfers = 0;
   bit reset_transfers_now = 0;
   bit stray_completion = 0;
@@ -943,6 +944,7 @@
           fail("credit_reset still high 40 cycles after the core reset ended");
       end
       if (rst_n && credit_reset === 1'b0) begin
+        release_cycles = credit_reset_cycles;
         in_reset = 0;
         start_window();
       end else begin
@@ -2194,6 +2196,118 @@
     drain("core resets during COMMAND writes");
   endtask
 
+  // Core resets during reads of registers that hold values other than 0. A
+  // read that a reset meets ends with OKAY and the value from before it, or
+  // with PSLVERR and 0. The reset start moves by a third of a core clock
+  // period per round, from the edge that raises the request to the edge that
+  // ends the transfer, and CONTROL, RECORD_SEL and RECORD_LOW take turns. The
+  // reset clears CONTROL and RECORD_SEL, so each round writes its register
+  // again, and RECORD_LOW reads the record selected from reset.
+  task automatic reset_during_reads();
+    bit [11:0] addresses [3] = '{CONTROL, RECORD_SEL, RECORD_LOW};
+    string names [3] = '{"CONTROL", "RECORD_SEL", "RECORD_LOW"};
+    bit [31:0] values [3];
+    int completed [3] = '{0, 0, 0};
+    int refused [3] = '{0, 0, 0};
+    int waits;
+    real step_ns;
+    real last_ns;
+
+    // Record of queue 0 at ROB index 0
+    core_reset(16, 0);
+    push_single(plain(0, 1, 1));
+    wait_directed();
+    drain("record for the reads in a core reset");
+    if (!model.record_known[0][0])
+      fail("reads in a core reset: no record at ROB index 0 of queue 0");
+    values = '{32'h1, 32'h0000_0305, model.record[0][0][31:0]};
+    if (values[2] == '0)
+      fail("reads in a core reset: the record's low word is 0");
+
+    // Reads without a reset, whose wait states set the span
+    apb_expect(RECORD_LOW, values[2], '1, "RECORD_LOW before the reads in a core reset");
+    waits = apb_waits;
+    for (int r = 0; r < 2; r++) begin
+      apb_write(addresses[r], values[r]);
+      apb_expect(addresses[r], values[r], '1, $sformatf("%s before the reads in a core reset", names[r]));
+      if (apb_waits > waits)
+        waits = apb_waits;
+    end
+    step_ns = period_ns / 3.0;
+    last_ns = 10.0 * waits + 15.0;   // the edge that ends the transfer
+
+    for (int round = 0; 15.0 + round * step_ns <= last_ns; round++) begin
+      int turn;
+      real offset;
+      bit [31:0] expected;
+      string outcome;
+      turn = round % 3;
+      offset = 15.0 + round * step_ns;
+      expected = values[turn];
+      if (turn == 1)
+        expected[10:0] = {3'(1 + round % 5), 1'b0, 7'(round)};
+      // The window is empty, so the model needs no hold window for hold_issue
+      if (turn < 2)
+        apb_write(addresses[turn], expected);
+
+      // Offsets count from the start of the setup phase
+      fork
+        apb_access(0, addresses[turn], $urandom());
+        begin
+          @(negedge apb_clk);
+          #(offset);
+          core_reset(16, 0);
+        end
+      join
+      if (trace)
+        $display("trace %0d %s read, core reset %0.3f ns after its setup phase: PSLVERR %b data %h after %0d waits",
+                 cycle, names[turn], offset, apb_error, apb_rdata, apb_waits);
+      if (apb_error === 1'b1 && apb_rdata === 32'h0)
+        refused[turn]++;
+      else if (apb_error === 1'b0 && apb_rdata === expected)
+        completed[turn]++;
+      else begin
+        outcome = "OKAY";
+        if (apb_error)
+          outcome = "PSLVERR";
+        fail($sformatf("%s read with a core reset %0.3f ns after its setup phase: %s with %h, expected OKAY with %h or PSLVERR with 0",
+                       names[turn], offset, outcome, apb_rdata, expected));
+      end
+      // The APB block sees the core out of reset two apb_clk edges later
+      repeat (2) @(posedge apb_clk);
+    end
+
+    foreach (names[r]) begin
+      $display("core reset during %s reads: %0d completed with the value, %0d ended with PSLVERR", names[r],
+               completed[r], refused[r]);
+      if (completed[r] == 0 || refused[r] == 0)
+        fail($sformatf("core reset during %s reads: %0d completed and %0d refused, so no reset met the acknowledge",
+                       names[r], completed[r], refused[r]));
+    end
+    drain("reads in a core reset");
+    check_status("status after the reads in a core reset");
+  endtask
+
+  // Test mode takes the core reset synchronizer out of the path, so a core
+  // reset ends two core edges sooner than in functional mode.
+  task automatic reset_in_test_mode();
+    int functional;
+    core_reset(16, 0);
+    functional = release_cycles;
+    test_mode = 1;
+    core_reset(16, 0);
+    // The synchronizer's own stages are high by now, so leaving test mode changes nothing
+    repeat (4) @(posedge clk);
+    test_mode = 0;
+    if (release_cycles != functional - 2)
+      fail($sformatf("core reset in test mode ends %0d edges after rst_n rises, %0d in functional mode",
+                     release_cycles, functional));
+    $display("core reset ends %0d edges after rst_n rises in functional mode, %0d in test mode", functional,
+             release_cycles);
+    drain("after a core reset in test mode");
+    check_status("status after a core reset in test mode");
+  endtask
+
   // Exception at every ROB index. Each round starts from a core reset, so
   // that the index is reached by operations that retire, and ends with the
   // window stopped on the exception until the next reset.
@@ -2292,6 +2406,8 @@
       drain("traffic after the core reset");
       check_status("status after the core reset");
     end
+    reset_during_reads();
+    reset_in_test_mode();
     reset_during_flush_write();
     exception_sweep();
     reset_during_broadcasts();
