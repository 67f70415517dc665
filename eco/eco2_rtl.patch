--- a/rtl/mre_registers.sv
+++ b/rtl/mre_registers.sv
@@ -58,6 +58,9 @@
   logic                          write;
   logic [31:0]                   write_data;
   logic                          table_auto_increment;
+  logic                          drop_seen;
+  logic                          drop_step;
+  logic                          drop_clear;
 
   logic [NUM_COUNTERS-1:0]       event_first;
   logic [NUM_COUNTERS-1:0]       event_second;
@@ -122,7 +125,8 @@
         writable = 1'b1;
       end
       12'h00C: begin
-        read_value = {15'd0, queues_empty, 7'd0, free_count};
+        read_value = {14'd0, drop_seen, queues_empty, 7'd0, free_count};
+        writable = 1'b1;
       end
       12'h010: begin
         read_value = {21'd0, table_index};
@@ -237,6 +241,20 @@
     end
   end
 
+  // DROP_SEEN: a drop counter step in the cycle of the clearing write wins, so that no drop is missed
+  assign drop_step = (|event_first[8:2]) | (|event_second[7:2]);
+  assign drop_clear = state == HANDSHAKE_DECODE && ~reject && write && address == 12'h00C && write_data[17];
+
+  always_ff @(posedge gated_clk) begin
+    if (core_rst) begin
+      drop_seen <= 1'b0;
+    end else if (drop_step) begin
+      drop_seen <= 1'b1;
+    end else if (drop_clear) begin
+      drop_seen <= 1'b0;
+    end
+  end
+
   assign table_write = write;
   assign table_write_data = write_data;
 
