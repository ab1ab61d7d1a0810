--- a/rtl/window_apb.sv
+++ b/rtl/window_apb.sv
@@ -174,6 +174,11 @@
     end
   end
 
+  // The core's read data holds still while this side may take it: at the edge that takes it, it has
+  // the value that it had since the acknowledge's first synchronizer stage took the acknowledge.
+  assert property (@(posedge apb_clk) apb_reset_n && state == Request && acknowledge_sync
+                   |-> $stable(core_read_data) && core_read_data == $past(core_read_data, 2));
+
   // SCRATCH
   always_ff @(posedge apb_clk) begin
     if (!apb_reset_n)
--- a/rtl/window_core_regs.sv
+++ b/rtl/window_core_regs.sv
@@ -217,20 +217,20 @@
   end
 
   // READ DATA
+  // A data-only register: neither a core reset nor its open clock gate changes it, because the APB
+  // side may still take it after a reset has cleared the acknowledge. It loads only on a capture.
   logic data_clk;
 
   clock_gate u_data_gate (
     .clk       (clk),
     .enable    (capture),
-    .force_on  (!window_reset_n),
+    .force_on  (1'b0),
     .scan_en   (scan_en),
     .gated_clk (data_clk)
   );
 
   always_ff @(posedge data_clk) begin
-    if (!window_reset_n)
-      read_data <= '0;
-    else if (register_done)
+    if (register_done)
       read_data <= register_value;
     else
       read_data <= record_value;
