diff -ruN a/rtl/vre_port_registers.sv b/rtl/vre_port_registers.sv
--- a/rtl/vre_port_registers.sv
+++ b/rtl/vre_port_registers.sv
@@ -16,6 +16,7 @@
     output logic        tile_bcast_valid,
     output logic        tile_bcast_eos,
     output logic [71:0] tile_bcast_pos,
+    output logic        frozen,
     output logic        eos_taken
 );
 
@@ -26,8 +27,6 @@
     // The second register freezes the broadcast port register on the same
     // edges as the tiles' stages, so a broadcast waits here until the tiles
     // take it.
-    logic frozen;
-
     always_ff @(posedge clk_core) begin
         tile_stall <= stall;
         frozen     <= tile_stall;
diff -ruN a/rtl/vre_status.sv b/rtl/vre_status.sv
--- a/rtl/vre_status.sv
+++ b/rtl/vre_status.sv
@@ -19,16 +19,22 @@
     input  logic             total_valid,
     input  logic             total_ovf,
     input  logic [4:0]       total_index,
+    input  logic [LANES-1:0] lane_valid,
+    input  logic             busy,
+    input  logic             frozen,
+    input  logic             tile_reset,
     output logic [3:0]       group_en
 );
 
-    localparam int WORDS = 24;
+    localparam int          WORDS    = 24;
+    localparam logic [7:0]  REVISION = 8'd1;
 
     // Byte addresses, decoded on bits 11:2
     localparam logic [11:0] GROUP_EN_ADDRESS   = 12'h000;
     localparam logic [11:0] OVF_WORD_ADDRESS   = 12'h004;
     localparam logic [11:0] OVF_TILE_ADDRESS   = 12'h008;
     localparam logic [11:0] INFO_ADDRESS       = 12'h00C;
+    localparam logic [11:0] LATE_PAIR_ADDRESS  = 12'h010;
     localparam logic [11:0] DROP_COUNT_ADDRESS = 12'h100;
 
     // ------------------------------------------------------------------------
@@ -40,6 +46,7 @@
     logic             ovf_word_hit;
     logic             ovf_tile_hit;
     logic             info_hit;
+    logic             late_pair_hit;
     logic [LANES-1:0] drop_count_hit;
 
     assign write_strobe = access & access_write;
@@ -57,7 +64,12 @@
         end
     end
 
-    assign mapped = group_en_hit | ovf_word_hit | ovf_tile_hit | info_hit | (|drop_count_hit);
+    // LATE_PAIR came with release 1.1 and decodes the held address without
+    // a flop, so that the change adds no register beyond its own 16 bits.
+    assign late_pair_hit = access_address == LATE_PAIR_ADDRESS[11:2];
+
+    assign mapped = group_en_hit | ovf_word_hit | ovf_tile_hit | info_hit | late_pair_hit
+                  | (|drop_count_hit);
 
     // ------------------------------------------------------------------------
     // GROUP_EN
@@ -96,6 +108,29 @@
     end
 
     // ------------------------------------------------------------------------
+    // LATE_PAIR
+    // ------------------------------------------------------------------------
+
+    // busy is also high through a core reset and on the edge after it, while
+    // tile_reset is high, so that edge is left out of the window.
+    logic             late_window;
+    logic [LANES-1:0] late_set;
+    logic [LANES-1:0] late_clear;
+    logic [LANES-1:0] late_pair;
+
+    assign late_window = busy & ~frozen & ~tile_reset;
+    assign late_set    = lane_valid & {LANES{late_window}};
+    assign late_clear  = access_write_data[LANES-1:0] & {LANES{write_strobe & late_pair_hit}};
+
+    always_ff @(posedge clk_core) begin
+        if (rst_core) begin
+            late_pair <= '0;
+        end else begin
+            late_pair <= (late_pair & ~late_clear) | late_set;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // DROP_COUNT
     // ------------------------------------------------------------------------
 
@@ -144,7 +179,8 @@
     assign read_data = (32'(group_en) & {32{group_en_hit}})
                      | (32'(ovf_word) & {32{ovf_word_hit}})
                      | (32'(ovf_tile) & {32{ovf_tile_hit}})
-                     | ({16'd0, 8'(WORDS), 8'(LANES)} & {32{info_hit}})
+                     | ({8'd0, REVISION, 8'(WORDS), 8'(LANES)} & {32{info_hit}})
+                     | (32'(late_pair) & {32{late_pair_hit}})
                      | drop_read;
 
 endmodule
diff -ruN a/rtl/vre_top.sv b/rtl/vre_top.sv
--- a/rtl/vre_top.sv
+++ b/rtl/vre_top.sv
@@ -87,6 +87,7 @@
     logic        tile_bcast_valid;
     logic        tile_bcast_eos;
     logic [71:0] tile_bcast_pos;
+    logic        frozen;
     logic        eos_taken;
     logic        last_transfer;
 
@@ -104,6 +105,7 @@
         .tile_bcast_valid (tile_bcast_valid),
         .tile_bcast_eos   (tile_bcast_eos),
         .tile_bcast_pos   (tile_bcast_pos),
+        .frozen           (frozen),
         .eos_taken        (eos_taken)
     );
 
@@ -266,6 +268,10 @@
         .total_valid       (total_valid),
         .total_ovf         (total_ovf),
         .total_index       (total_index),
+        .lane_valid        (lane_valid),
+        .busy              (busy),
+        .frozen            (frozen),
+        .tile_reset        (tile_reset),
         .group_en          (group_en)
     );
 
