diff -ruN a/rtl/vre_apb_slave.sv b/rtl/vre_apb_slave.sv
--- a/rtl/vre_apb_slave.sv
+++ b/rtl/vre_apb_slave.sv
@@ -51,6 +51,17 @@
     assign waiting = request_toggle ^ acknowledge_seen;
     assign start   = apb_psel & apb_penable & ~apb_pready & ~waiting;
 
+    // An access that the master drops before its acknowledge (at an APB
+    // reset) leaves its request outstanding. The acknowledge completes only
+    // the access that sent the request and is still presented, so the
+    // master's next access waits for it and then sends its own request.
+    logic owner;
+    logic presented;
+    logic answer;
+
+    assign presented = apb_psel & apb_penable;
+    assign answer    = acknowledge_event & owner & presented;
+
     logic hold_clk;
 
     vre_clock_gate u_hold_gate (
@@ -74,15 +85,17 @@
         if (rst_apb) begin
             request_toggle   <= 1'b0;
             acknowledge_seen <= 1'b0;
+            owner            <= 1'b0;
             apb_pready       <= 1'b0;
             apb_prdata       <= '0;
             apb_pslverr      <= 1'b0;
         end else begin
             request_toggle   <= request_toggle ^ start;
             acknowledge_seen <= acknowledge_synced;
-            apb_pready       <= acknowledge_event;
-            apb_prdata       <= response_read_data & {32{acknowledge_event}};
-            apb_pslverr      <= response_error & acknowledge_event;
+            owner            <= start | (owner & presented & ~apb_pready);
+            apb_pready       <= answer;
+            apb_prdata       <= response_read_data & {32{answer}};
+            apb_pslverr      <= response_error & answer;
         end
     end
 
