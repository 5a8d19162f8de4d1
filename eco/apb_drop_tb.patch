diff -ruN a/tb/vre_tb.sv b/tb/vre_tb.sv
--- a/tb/vre_tb.sv
+++ b/tb/vre_tb.sv
@@ -2184,6 +2184,83 @@
     end
   endtask
 
+  // The master drops a read when rst_apb_n falls after the read's second
+  // access-phase edge and presents either its next access or nothing: at
+  // the edge after the one that first samples the pin low, or, with
+  // drop_at_fall, already at that edge. A next access is a write held over
+  // the reset, which must complete after the reset with its own request.
+  // The read's acknowledge reaches the slave one edge after the pin is
+  // first sampled low, one edge before the slave's reset acts: there it
+  // meets the write's setup phase, or with drop_at_fall its access phase.
+  task automatic drop_read_at_apb_reset(input logic [11:0] read_address, input bit drop_at_fall,
+                                        input bit write_next, input logic [31:0] write_data);
+    int cycles;
+
+    @(negedge clk_apb);
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+    apb_paddr   = read_address;
+    apb_pwdata  = $urandom();
+    @(negedge clk_apb);
+    apb_penable = 1'b1;
+    repeat (2) @(apb_sampled);
+    #2.5;
+    rst_apb_n = 1'b0;
+    if (!drop_at_fall) begin
+      @(apb_sampled);
+      if (a_pready === 1'b1) begin
+        fail("bench: the read completed before the reset was sampled");
+      end
+    end
+
+    @(negedge clk_apb);
+    apb_psel    = write_next;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b1;
+    apb_paddr   = ADDR_GROUP_EN;
+    apb_pwdata  = write_data;
+    @(negedge clk_apb);
+    apb_penable = write_next;
+
+    cycles = 0;
+    fork
+      begin
+        repeat (4) @(apb_sampled);
+        #2.5;
+        rst_apb_n = 1'b1;
+      end
+      while (write_next) begin
+        @(apb_sampled);
+        if (a_pready === 1'b1) begin
+          if (!a_rst_apb_n) begin
+            fail("a write presented during an APB reset completed before the reset ended");
+          end
+          if (a_prdata !== 32'h0 || a_pslverr !== 1'b0) begin
+            fail($sformatf("write held over an APB reset: apb_prdata %08h, apb_pslverr %b", a_prdata, a_pslverr));
+          end
+          apb_completed++;
+          model_write(ADDR_GROUP_EN, write_data);
+          break;
+        end
+        if (++cycles > 64) begin
+          fail("a write held over an APB reset never completed");
+          break;
+        end
+      end
+    join
+
+    @(negedge clk_apb);
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite  = $urandom();
+    apb_paddr   = $urandom();
+    apb_pwdata  = $urandom();
+    repeat (4) @(apb_sampled);
+    reg_check(ADDR_GROUP_EN);
+    reg_check(ADDR_INFO);
+  endtask
+
   task automatic test_apb_reset();
     logic [31:0]     read_data;
     bit              error;
@@ -2282,6 +2359,19 @@
     push_random_step(30, 100, 5, 1'b1);
     wait_idle();
     check_registers();
+
+    // Reads dropped at an APB reset, whose acknowledges must complete
+    // nothing: the master's next access, a write during the reset, or no
+    // access at all.
+    reg_write(ADDR_GROUP_EN, 32'h0000_000F);
+    drop_read_at_apb_reset(ADDR_LATE_PAIR, 1'b0, 1'b1, 32'h0000_000A);
+    drop_read_at_apb_reset(ADDR_INFO, 1'b0, 1'b1, 32'h0000_0005);
+    drop_read_at_apb_reset(ADDR_DROP_COUNT + 12'(4 * 10), 1'b0, 1'b0, 32'h0);
+    drop_read_at_apb_reset(ADDR_LATE_PAIR, 1'b1, 1'b1, 32'h0000_0003);
+    drop_read_at_apb_reset(ADDR_INFO, 1'b1, 1'b1, 32'h0000_000C);
+    push_random_step(30, 100, 5, 1'b1);
+    wait_idle();
+    check_registers();
   endtask
 
   // ==========================================================================
