--- a/rtl/mre_registers.sv
+++ b/rtl/mre_registers.sv
@@ -57,6 +57,7 @@
   logic [11:0]                   address;
   logic                          write;
   logic [31:0]                   write_data;
+  logic                          table_auto_increment;
 
   logic [NUM_COUNTERS-1:0]       event_first;
   logic [NUM_COUNTERS-1:0]       event_second;
@@ -113,7 +114,7 @@
         read_value = SLICE_ID;
       end
       12'h004: begin
-        read_value = {31'd0, ingress_enable};
+        read_value = {30'd0, table_auto_increment, ingress_enable};
         writable = 1'b1;
       end
       12'h008: begin
@@ -208,15 +209,21 @@
   end
 
   // control registers
+  // With auto-increment on, a table access steps the index in the cycle in which it ends without an
+  // error, so that the stepped index is visible before apb_pready.
   always_ff @(posedge gated_clk) begin
     if (core_rst) begin
       ingress_enable <= 1'b0;
+      table_auto_increment <= 1'b0;
       link_enable <= '1;
       table_index <= '0;
+    end else if (state == HANDSHAKE_TABLE && table_done && table_auto_increment) begin
+      table_index <= table_index + 1'b1;
     end else if (state == HANDSHAKE_DECODE && ~reject && write) begin
       case (address)
         12'h004: begin
           ingress_enable <= write_data[0];
+          table_auto_increment <= write_data[1];
         end
         12'h008: begin
           link_enable <= write_data[NUM_LINKS-1:0];
