--- a/tb/mre_ref_model.sv
+++ b/tb/mre_ref_model.sv
@@ -184,6 +184,7 @@
     longint table_window_end [NUM_GROUPS];
 
     bit ctrl_ingress_enable;
+    bit ctrl_table_auto_increment;
     bit [7:0] link_enable = 8'hFF;
     bit [7:0] link_changing;
     bit [10:0] table_index;
@@ -234,6 +235,7 @@
     // core reset: the table is kept, everything else returns to its reset value
     function void core_reset();
       ctrl_ingress_enable = 1'b0;
+      ctrl_table_auto_increment = 1'b0;
       link_enable = 8'hFF;
       link_changing = 8'h00;
       table_index = '0;
@@ -338,8 +340,10 @@
     function void register_write_end(bit [11:0] address, bit [31:0] data, bit error, longint finish);
       case (address)
         ADDR_CTRL:
-          if (!error)
+          if (!error) begin
             ctrl_ingress_enable = data[0];
+            ctrl_table_auto_increment = data[1];
+          end
         ADDR_LINK_EN: begin
           if (!error)
             link_enable = data[7:0];
@@ -348,12 +352,25 @@
         ADDR_TBL_INDEX:
           if (!error)
             table_index = data[10:0];
-        ADDR_TBL_DATA:
+        ADDR_TBL_DATA: begin
           table_write_end(int'(table_index), !error, finish);
+          table_access_end(error);
+        end
         default: ;
       endcase
     endfunction
 
+    function void register_read_end(bit [11:0] address, bit error);
+      if (address == ADDR_TBL_DATA)
+        table_access_end(error);
+    endfunction
+
+    // table auto-increment
+    function void table_access_end(bit error);
+      if (ctrl_table_auto_increment && !error)
+        table_index++;
+    endfunction
+
     function bit register_writable(bit [11:0] address);
       return address inside {ADDR_CTRL, ADDR_LINK_EN, ADDR_TBL_INDEX, ADDR_TBL_DATA};
     endfunction
@@ -374,7 +391,7 @@
       value = '0;
       case (address)
         ADDR_ID: value = ID_VALUE;
-        ADDR_CTRL: value = {31'b0, ctrl_ingress_enable};
+        ADDR_CTRL: value = {30'b0, ctrl_table_auto_increment, ctrl_ingress_enable};
         ADDR_LINK_EN: value = {24'b0, link_enable};
         ADDR_STATUS: begin
           value = {15'b0, 1'b1, 7'b0, 9'd256};
--- a/tb/mre_slice_tb.sv
+++ b/tb/mre_slice_tb.sv
@@ -664,17 +664,20 @@
 
     task reg_read(input bit [11:0] address, output bit [31:0] value, output bit error);
       apb_transfer(1'b0, address, '0, value, error);
+      model.register_read_end(address, error);
     endtask
 
+    // the expected value is taken before the model steps TBL_INDEX for this read
     task reg_check(input bit [11:0] address);
       bit [31:0] value;
       bit [31:0] expected;
       bit known;
       bit error;
-      reg_read(address, value, error);
+      apb_transfer(1'b0, address, '0, value, error);
       if (error !== !model.register_mapped(address))
         fail($sformatf("read of %s ended with pslverr %0b", register_name(address), error));
       model.register_expected(address, expected, known);
+      model.register_read_end(address, error);
       if (!error && known && value !== expected)
         fail($sformatf("%s reads %08h, expected %08h", register_name(address), value, expected));
     endtask
@@ -1137,6 +1140,134 @@
       foreach (readback[i])
         table_check(readback[i]);
       check_registers();
+
+      auto_increment_load();
+      auto_increment_rules();
+      check_registers();
+    endtask
+
+    // TBL_DATA accesses back to back, each setup phase in the cycle after the last pready
+    task table_stream(input bit write, input int count);
+      string access = write ? "write" : "read";
+      bit [31:0] value;
+      bit [31:0] expected;
+      bit known;
+      bit error;
+      bit done;
+      apb_edge();
+      for (int i = 0; i < count; i++) begin
+        bit [10:0] index = model.table_index;
+        bit [31:0] entry = {21'($urandom), index};
+        if (write)
+          model.register_write_begin(ADDR_TBL_DATA, entry, cycle);
+        apb_setup(write, ADDR_TBL_DATA, entry);
+        apb_edge();
+        apb_enable();
+        apb_wait_ready(value, error, done);
+        if (error)
+          fail($sformatf("TBL_DATA %s %0d of %0d at index 0x%03h ended with pslverr", access, i, count, index));
+        if (write) begin
+          model.register_write_end(ADDR_TBL_DATA, entry, error, cycle);
+        end else begin
+          model.register_expected(ADDR_TBL_DATA, expected, known);
+          model.register_read_end(ADDR_TBL_DATA, error);
+          if (!error && known && value !== expected)
+            fail($sformatf("TBL_DATA read %0d of %0d reads %08h, expected %08h of index 0x%03h", i, count, value,
+                           expected, index));
+        end
+        apb_edge();
+      end
+      apb_idle();
+    endtask
+
+    // the whole table from one TBL_INDEX write each way, from a start that makes the run wrap
+    task auto_increment_load();
+      int first = 1 + $urandom_range(NUM_GROUPS - 2);
+      reg_write(ADDR_CTRL, 32'h2);
+      reg_check(ADDR_CTRL);
+      reg_write(ADDR_TBL_INDEX, 32'(first));
+      table_stream(1'b1, NUM_GROUPS);
+      reg_check(ADDR_TBL_INDEX);
+
+      reg_write(ADDR_TBL_INDEX, 32'(first));
+      table_stream(1'b0, NUM_GROUPS);
+      reg_check(ADDR_TBL_INDEX);
+    endtask
+
+    task auto_increment_rules();
+      bit [11:0] aliased [] = '{ADDR_CTRL, ADDR_TBL_INDEX, ADDR_TBL_DATA};
+      bit error;
+
+      // the wrap, on a write and on a read
+      reg_write(ADDR_TBL_INDEX, 32'(NUM_GROUPS - 2));
+      reg_write(ADDR_TBL_DATA, $urandom);
+      reg_check(ADDR_TBL_INDEX);
+      reg_write(ADDR_TBL_DATA, $urandom);
+      reg_check(ADDR_TBL_INDEX);
+      reg_write(ADDR_TBL_INDEX, 32'(NUM_GROUPS - 1));
+      reg_check(ADDR_TBL_DATA);
+      reg_check(ADDR_TBL_INDEX);
+      reg_check(ADDR_TBL_DATA);
+      reg_check(ADDR_TBL_INDEX);
+
+      // accesses that do not step
+      reg_check(ADDR_TBL_INDEX);
+      reg_check(ADDR_ID);
+      reg_check(ADDR_CTRL);
+      reg_check(ADDR_STATUS);
+      reg_check(ADDR_COPIES0);
+      reg_write(ADDR_LINK_EN, 32'hFF);
+      reg_check(12'h018);
+      reg_write_expect(12'h018, $urandom, 1'b1, error);
+      reg_write_expect(ADDR_STATUS, $urandom, 1'b1, error);
+      reg_check(ADDR_TBL_INDEX);
+
+      // the same registers with one upper address bit set are counters or unmapped
+      for (int b = 8; b < 12; b++)
+        foreach (aliased[i]) begin
+          bit [11:0] address = aliased[i] ^ 12'(1 << b);
+          reg_check(address);
+          reg_write(address, 32'hFFFF_FFFF);
+        end
+      reg_check(ADDR_CTRL);
+      reg_check(ADDR_TBL_INDEX);
+      reg_check(ADDR_TBL_DATA);
+
+      // a TBL_INDEX write after a stepping access
+      reg_write(ADDR_TBL_DATA, $urandom);
+      reg_write(ADDR_TBL_INDEX, 32'h123);
+      reg_check(ADDR_TBL_INDEX);
+      reg_check(ADDR_TBL_DATA);
+      reg_check(ADDR_TBL_INDEX);
+
+      // CTRL writes between table accesses; at 0 the bit gives the 1.0 behaviour
+      reg_write(ADDR_CTRL, 32'h0);
+      reg_check(ADDR_CTRL);
+      for (int i = 0; i < 3; i++) begin
+        reg_write(ADDR_TBL_DATA, $urandom);
+        reg_check(ADDR_TBL_DATA);
+      end
+      reg_check(ADDR_TBL_INDEX);
+      reg_write(ADDR_CTRL, 32'h3);
+      reg_check(ADDR_CTRL);
+      reg_check(ADDR_TBL_DATA);
+      reg_check(ADDR_TBL_INDEX);
+      reg_write(ADDR_CTRL, 32'h1);
+      reg_write(ADDR_TBL_DATA, $urandom);
+      reg_check(ADDR_TBL_DATA);
+      reg_check(ADDR_TBL_INDEX);
+      reg_write(ADDR_CTRL, 32'h2);
+      reg_write(ADDR_TBL_DATA, $urandom);
+      reg_check(ADDR_TBL_INDEX);
+
+      // A TBL_DATA write in the first cycle after an APB reset is refused. The core keeps CTRL,
+      // TBL_INDEX and the entry, so the next read returns the entry at the same index.
+      reg_write(ADDR_TBL_INDEX, 32'h5A5);
+      apb_reset_during(1'b0, ADDR_ID, '0, 2, ADDR_TBL_DATA, $urandom, error);
+      reg_check(ADDR_CTRL);
+      reg_check(ADDR_TBL_INDEX);
+      reg_check(ADDR_TBL_DATA);
+      reg_check(ADDR_TBL_INDEX);
     endtask
 
     task run_errors();
@@ -1394,6 +1525,94 @@
       wait_cycles(1000);
       drain();
       check_registers();
+
+      for (int round = 0; round < 4; round++)
+        reset_in_table_load(round);
+      check_registers();
+    endtask
+
+    // A reload with auto-increment of entries already written is cut by a core reset. Rounds 0
+    // and 1 reset between two accesses and begin a TBL_DATA write, then a read, in the first
+    // apb_pclk cycle after the reset ends; rounds 2 and 3 reset during a TBL_DATA write.
+    task reset_in_table_load(input int round);
+      int length = 32;
+      int first = 1 + $urandom_range(NUM_GROUPS - length - 2);
+      int cut = 8 + $urandom_range(length - 16);
+      int index = first + cut;
+      int delay = (round == 2) ? 2 : 24;
+      bit [31:0] previous;
+      bit [31:0] value;
+      bit [31:0] unused;
+      bit flight_error;
+      bit error;
+      string outcome;
+
+      // old entries, then the reload up to the cut
+      reg_write(ADDR_CTRL, 32'h3);
+      reg_check(ADDR_CTRL);
+      reg_write(ADDR_TBL_INDEX, 32'(first));
+      for (int i = 0; i < length; i++)
+        reg_write(ADDR_TBL_DATA, {21'($urandom), 11'(first + i)});
+      reg_write(ADDR_TBL_INDEX, 32'(first));
+      for (int i = 0; i < cut; i++)
+        reg_write(ADDR_TBL_DATA, {21'($urandom), 11'(first + i)});
+      reg_check(ADDR_TBL_INDEX);
+      previous = model.table_entry[index];
+
+      if (round < 2) begin
+        core_reset_pulse(round == 0 ? 4 : 1);
+        repeat (RESET_EXIT_EDGES)
+          @(posedge clk);
+        if (round == 0) begin
+          reg_write_expect(ADDR_TBL_DATA, ~previous, 1'b1, error);
+        end else begin
+          reg_read(ADDR_TBL_DATA, value, error);
+          if (error !== 1'b1)
+            fail("TBL_DATA read begun in the first cycle after a core reset ended without pslverr");
+        end
+      end else begin
+        fork
+          apb_transfer(1'b1, ADDR_TBL_DATA, ~previous, unused, flight_error);
+          begin
+            @(posedge apb_penable);
+            repeat (delay)
+              @(posedge clk);
+            core_reset_pulse(4);
+          end
+        join
+      end
+
+      // both CTRL bits and the index cleared, entry 0 untouched
+      wait_core_ready();
+      reg_check(ADDR_CTRL);
+      reg_check(ADDR_TBL_INDEX);
+      reg_check(ADDR_TBL_DATA);
+      reg_check(ADDR_TBL_INDEX);
+      if (round >= 2) begin
+        reg_write(ADDR_TBL_INDEX, 32'(index));
+        reg_read(ADDR_TBL_DATA, value, error);
+        if (error || (value !== ~previous && value !== previous))
+          fail($sformatf("group 0x%03h reads %08h after a reset in its write of %08h (was %08h)", index, value,
+                         ~previous, previous));
+        model.table_settle(index, value);
+        outcome = (value === previous) ? "kept" : "written";
+        $display("core reset %0d cycles into a TBL_DATA write of a load: pslverr %0b, entry %s", delay, flight_error,
+                 outcome);
+      end
+
+      // the bit and the index set again: the entries stand as before the reset, then the load ends
+      reg_write(ADDR_CTRL, 32'h2);
+      reg_write(ADDR_TBL_INDEX, 32'(first));
+      for (int i = 0; i < length; i++)
+        reg_check(ADDR_TBL_DATA);
+      reg_write(ADDR_TBL_INDEX, 32'(index));
+      for (int i = cut; i < length; i++)
+        reg_write(ADDR_TBL_DATA, {21'($urandom), 11'(first + i)});
+      reg_check(ADDR_TBL_INDEX);
+      reg_write(ADDR_TBL_INDEX, 32'(first));
+      for (int i = 0; i < length; i++)
+        reg_check(ADDR_TBL_DATA);
+      reg_check(ADDR_TBL_INDEX);
     endtask
 
     // per-link queue depths from 3 to 8, a different spread for each reset
@@ -1750,6 +1969,8 @@
     self.srandom(seed + 1);
     if (test_name == "order")
       watchdog_cycles = 200000 + 2 * (longint'(1) << mre_pkg::STAMP_WIDTH);
+    if (test_name == "table")
+      watchdog_cycles = 500000;
     tests = new();
     tests.run(test_name);
     finish_test();
