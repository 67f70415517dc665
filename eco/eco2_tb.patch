--- a/tb/mre_slice_tb.sv
+++ b/tb/mre_slice_tb.sv
@@ -14,6 +14,14 @@
   localparam real APB_SAMPLE_NS = 0.5;
   localparam int APB_TIMEOUT = 200;
 
+  // a request launched at an apb_pclk edge this close to a clk edge could reach the core a cycle early
+  // or late, so timed accesses begin at edges farther from every clk edge
+  localparam longint APB_GUARD_PS = 20;
+
+  // offsets of the lone drops from a timed STATUS access's apb_pclk edge, in clk cycles
+  localparam int DROP_SWEEP_FIRST = 8;
+  localparam int DROP_SWEEP_LAST = 56;
+
   localparam int FAULT_NONE = 0;
   localparam int FAULT_CRC = 1;
   localparam int FAULT_RESERVED = 2;
@@ -226,6 +234,9 @@
     apb_pwdata = apb_next.pwdata;
   end
 
+  // time of the last rising edge of apb_pclk in picoseconds
+  longint apb_rise_ps = longint'(APB_START_NS * 1000.0);
+
   initial begin : apb_clock
     #(APB_START_NS);
     forever begin
@@ -233,6 +244,7 @@
       #(APB_PERIOD_NS / 2.0);
       apb_pclk = 1'b0;
       #(APB_PERIOD_NS / 2.0);
+      apb_rise_ps += longint'(APB_PERIOD_NS * 1000.0);
     end
   end
 
@@ -603,6 +615,7 @@
     task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit error);
       bit done;
+      model.access_begin = cycle;
       apb_edge();
       apb_setup(write, address, data);
       apb_edge();
@@ -698,12 +711,17 @@
       check_counters();
     endtask
 
+    // DROP_SEEN is compared where the model knows it
     task check_status_busy();
       bit [31:0] value;
       bit error;
+      bit seen;
+      bit known;
       reg_read(ADDR_STATUS, value, error);
-      if (error || value[31:17] != 0 || value[15:9] != 0 || value[8:0] > 9'd256)
-        fail($sformatf("STATUS reads %08h (pslverr %0b) during traffic", value, error));
+      model.drop_seen_read(seen, known);
+      if (error || value[31:18] != 0 || value[15:9] != 0 || value[8:0] > 9'd256 || (known && value[17] !== seen))
+        fail($sformatf("STATUS reads %08h (pslverr %0b) during traffic%s", value, error,
+                       known ? $sformatf(", DROP_SEEN expected %0b", seen) : ""));
     endtask
 
     task wait_core_ready();
@@ -980,7 +998,7 @@
     endtask
 
     task register_map_checks();
-      bit [11:0] read_only [] = '{ADDR_ID, ADDR_STATUS, ADDR_IN_CELLS0, ADDR_IN_CELLS1, ADDR_DROP_FRAMING,
+      bit [11:0] read_only [] = '{ADDR_ID, ADDR_IN_CELLS0, ADDR_IN_CELLS1, ADDR_DROP_FRAMING,
                                    ADDR_DROP_CRC, ADDR_DROP_PARITY, ADDR_DROP_LINK_DISABLED, ADDR_COPIES0,
                                    ADDR_COPIES0 + 12'h01C};
       bit [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h124, 12'h13C, 12'h160, 12'h200,
@@ -992,6 +1010,9 @@
         reg_check(unmapped[i]);
         reg_write_expect(unmapped[i], $urandom, 1'b1, error);
       end
+      // a STATUS write clears DROP_SEEN with bit 17 and changes no other bit
+      reg_write(ADDR_STATUS, $urandom);
+      reg_check(ADDR_STATUS);
       reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
       reg_check(ADDR_CTRL);
       reg_write(ADDR_LINK_EN, 32'hA5A5_A55A);
@@ -1219,7 +1240,7 @@
       reg_write(ADDR_LINK_EN, 32'hFF);
       reg_check(12'h018);
       reg_write_expect(12'h018, $urandom, 1'b1, error);
-      reg_write_expect(ADDR_STATUS, $urandom, 1'b1, error);
+      reg_write(ADDR_STATUS, $urandom);
       reg_check(ADDR_TBL_INDEX);
 
       // the same registers with one upper address bit set are counters or unmapped
@@ -1304,6 +1325,8 @@
     task run_full_buffer();
       bit [31:0] value;
       bit error;
+      bit seen;
+      bit known;
       longint start;
       int link = 0;
       start_up();
@@ -1325,8 +1348,11 @@
       if (model.resident != NUM_SLOTS)
         fail($sformatf("both ports wait with %0d cells in the buffer, expected %0d", model.resident, NUM_SLOTS));
       reg_read(ADDR_STATUS, value, error);
-      if (error || value !== 32'h0000_0000)
-        fail($sformatf("STATUS reads %08h with the buffer full, expected 00000000", value));
+      model.drop_seen_read(seen, known);
+      if (!known)
+        value[17] = 1'b0;
+      if (error || value !== {14'b0, seen, 17'b0})
+        fail($sformatf("STATUS reads %08h with the buffer full, expected %08h", value, {14'b0, seen, 17'b0}));
 
       // credits one at a time
       start = cycle;
@@ -1923,6 +1949,324 @@
       drain();
     endtask
 
+    // ECO 2: STATUS.DROP_SEEN, set by every drop step and cleared by core reset and by a STATUS write
+    // with bit 17 at 1, where a step in the clearing write's cycle leaves it set
+
+    // STATUS at idle against the model
+    task status_check(input string label);
+      bit [31:0] value;
+      bit [31:0] expected;
+      bit known;
+      bit error;
+      reg_read(ADDR_STATUS, value, error);
+      model.register_expected(ADDR_STATUS, expected, known);
+      if (!known)
+        fail($sformatf("bench: STATUS is not known %s", label));
+      else if (error || value !== expected)
+        fail($sformatf("STATUS reads %08h (pslverr %0b) %s, expected %08h", value, error, label, expected));
+    endtask
+
+    // Passes apb_pclk edges up to one that lies at least APB_GUARD_PS from every clk edge, and so do the
+    // six after it; returns the number of the first clk edge after it. A request launched at one of
+    // these edges reaches the core at a fixed number of clk edges after that number.
+    task apb_edge_clear(output longint first);
+      longint period_ps = longint'(int'(period_ns * 1000.0));
+      longint high_ps = period_ps / 2;
+      longint apb_period_ps = longint'(APB_PERIOD_NS * 1000.0);
+      bit clear = 1'b0;
+      while (!clear) begin
+        apb_edge();
+        clear = 1'b1;
+        for (int m = 0; m < 7; m++) begin
+          longint offset = (apb_rise_ps + m * apb_period_ps + high_ps) % period_ps;
+          if (offset < APB_GUARD_PS || period_ps - offset < APB_GUARD_PS)
+            clear = 1'b0;
+        end
+      end
+      first = (apb_rise_ps + high_ps) / period_ps + 1;
+    endtask
+
+    // A lone drop that the model counts in cycle at: a stray beat in the phases in which port 0 or 1
+    // takes beat 0, else beat 3 of a cell with a CRC error. Its first beat is presented from the cycle
+    // before at, or at once when that has passed.
+    task drop_at(input longint at, input int group);
+      int residue = int'((at - model.phase_origin) % 4);
+      bit stray = residue % 2 == 1;
+      int port = (residue <= 1) ? 1 : 0;
+      longint present = stray ? at : at - 3;
+      do
+        @(negedge clk);
+      while (cycle < present - 1);
+      if (stray)
+        stimulus[port].push_back('{sop: 1'b0, data: random_beat(), idle: 0});
+      else
+        void'(push_cell(port, group, FAULT_CRC, 0));
+    endtask
+
+    // One STATUS access whose setup follows a clean apb_pclk edge, with a lone drop counted offset
+    // cycles after that edge's first clk edge when offset is not negative, and with the traffic's faults
+    // stopped quiet cycles after it when quiet is not negative. Returns that edge's number, and the
+    // cycle of the lone drop once its beats are in (-1 for none).
+    task status_timed(input bit write, input bit [31:0] data, input int offset, input int quiet, input int group,
+                      output longint first, output longint dropped, output bit [31:0] value, output bit error);
+      int unsigned counted = model.drop_total;
+      bit done;
+      repeat (3)
+        apb_edge();
+      apb_edge_clear(first);
+      fork
+        begin
+          apb_setup(write, ADDR_STATUS, data);
+          apb_edge();
+          apb_enable();
+          apb_wait_ready(value, error, done);
+          apb_edge();
+          apb_idle();
+        end
+        if (offset >= 0)
+          drop_at(first + offset, group);
+        if (quiet >= 0) begin
+          do
+            @(negedge clk);
+          while (cycle < first + quiet);
+          fault_percent = 0;
+        end
+      join
+      dropped = -1;
+      if (offset >= 0) begin
+        while (!ingress_idle())
+          @(posedge clk);
+        wait_cycles(DROP_STEP_LATENCY);
+        if (model.drop_total != counted + 1)
+          fail($sformatf("bench: %0d drops counted around a timed STATUS access, expected 1", model.drop_total - counted));
+        else
+          dropped = model.drop_last;
+      end
+    endtask
+
+    // one drop of a kind at idle: DROP_SEEN is set, stays set, a write with bit 17 at 0 keeps it and
+    // one with bit 17 at 1 clears it, and the writes change no other bit
+    task drop_seen_kind(input string kind, input int group, input int fault, input int link = -1);
+      int port = $urandom_range(1);
+      status_check($sformatf("before one %s drop", kind));
+      if (link >= 0)
+        reg_write(ADDR_LINK_EN, 32'hFF ^ (32'h1 << link));
+      if (fault == FAULT_STRAY)
+        stimulus[port].push_back('{sop: 1'b0, data: random_beat(), idle: 0});
+      else
+        void'(push_cell(port, group, fault, 0));
+      drain();
+      if (link >= 0)
+        reg_write(ADDR_LINK_EN, 32'hFF);
+      status_check($sformatf("after one %s drop", kind));
+      for (int i = 0; i < 4; i++)
+        void'(push_cell(i % 2, set_group[$urandom_range(NUM_SETS - 1)][0], FAULT_NONE, $urandom_range(3)));
+      drain();
+      wait_cycles(500);
+      status_check($sformatf("after good cells and 500 idle cycles since one %s drop", kind));
+      reg_write(ADDR_STATUS, $urandom & ~STATUS_DROP_SEEN);
+      status_check($sformatf("after a STATUS write with bit 17 at 0 since one %s drop", kind));
+      reg_write(ADDR_STATUS, $urandom | STATUS_DROP_SEEN);
+      status_check($sformatf("after a STATUS write with bit 17 at 1 since one %s drop", kind));
+    endtask
+
+    // Reads of STATUS, each with one drop counted at an offset from the read's apb_pclk edge. A drop
+    // counted early enough shows in the read, and the first offset that does not is where the read
+    // acts. A write begun in the same way acts in the same cycle of the core's handshake, so this is
+    // also the offset of a drop in the cycle of a clearing write. Returns -1 where no such edge shows.
+    task drop_seen_read_sweep(input int group, output int boundary);
+      int shown [int];
+      int earliest = -1;
+      int last = -1;
+      bit ordered = 1'b1;
+      boundary = -1;
+      for (int pass = 0; pass < 3; pass++)
+        for (int offset = DROP_SWEEP_FIRST; offset <= DROP_SWEEP_LAST; offset++)
+          if (!shown.exists(offset)) begin
+            longint first;
+            longint dropped;
+            bit [31:0] value;
+            bit error;
+            status_timed(1'b0, '0, offset, -1, group, first, dropped, value, error);
+            if (error || value[31:18] != 0)
+              fail($sformatf("STATUS read in the sweep reads %08h (pslverr %0b)", value, error));
+            if (dropped >= 0) begin
+              int at = int'(dropped - first);
+              if (shown.exists(at) && shown[at] != int'(value[17]))
+                fail($sformatf("two STATUS reads with a drop %0d cycles after their edge read DROP_SEEN %0d and %0b", at,
+                               shown[at], value[17]));
+              shown[at] = int'(value[17]);
+            end
+            status_check("after a drop in the read sweep");
+            reg_write(ADDR_STATUS, STATUS_DROP_SEEN);
+          end
+      foreach (shown[at]) begin
+        if (earliest < 0)
+          earliest = at;
+        if (shown[at] == 0 && boundary < 0)
+          boundary = at;
+        if (shown[at] == 1 && boundary >= 0)
+          ordered = 1'b0;
+        last = at;
+      end
+      $display("DROP_SEEN read sweep: %0d reads, drops at offsets %0d to %0d, the first one that a read does not show at %0d",
+               shown.num(), earliest, last, boundary);
+      if (earliest < 0 || shown[earliest] != 1 || boundary < 0 || !ordered) begin
+        $display("DROP_SEEN read sweep: no single offset parts the drops that STATUS reads show from those they do not");
+        fail("DROP_SEEN read sweep: no single offset parts the drops that STATUS reads show from those they do not");
+        boundary = -1;
+      end
+    endtask
+
+    // Clearing writes with one drop around the write's cycle, which is the read sweep's boundary: a drop
+    // in the write's cycle or later leaves DROP_SEEN set, one before it is cleared.
+    task drop_seen_write_sweep(input int group, input int boundary);
+      int writes = 0;
+      int same_cycle = 0;
+      for (int round = 0; round < 8 && (round < 3 || same_cycle < 6); round++)
+        for (int offset = boundary - 4; offset <= boundary + 4; offset++) begin
+          longint first;
+          longint dropped;
+          bit [31:0] value;
+          bit error;
+          string label;
+          status_timed(1'b1, $urandom | STATUS_DROP_SEEN, offset, -1, group, first, dropped, value, error);
+          if (error)
+            fail("clearing write of STATUS in the write sweep ended with pslverr 1");
+          else
+            model.status_clear(first + boundary, first + boundary);
+          writes++;
+          label = $sformatf("after a clearing write with a drop %0d cycles after the write's cycle", dropped - first - boundary);
+          if (dropped == first + boundary) begin
+            same_cycle++;
+            label = "after a clearing write with a drop in the write's cycle";
+          end
+          status_check(label);
+          reg_write(ADDR_STATUS, STATUS_DROP_SEEN);
+        end
+      // the counters are read after a wait, since without one Verilator 5.046 reads them as before the loop
+      wait_cycles(1);
+      $display("DROP_SEEN write sweep: %0d clearing writes, %0d with a drop in the write's cycle", writes, same_cycle);
+      if (same_cycle < 6)
+        fail($sformatf("DROP_SEEN write sweep: only %0d clearing writes met a drop in their cycle", same_cycle));
+    endtask
+
+    // Writes and reads of STATUS in traffic with errors, each timed by the read sweep's boundary, so that
+    // the model decides DROP_SEEN from the cycles of the drops. The faults stop at a random cycle around
+    // each write, so that the last drops before the next read fall on either side of the write's cycle,
+    // in it now and then; where no drop follows before the next read, only that drop keeps DROP_SEEN set.
+    task drop_seen_traffic(input int boundary, input int rounds);
+      int clears = 0;
+      int keeps = 0;
+      int same_cycle = 0;
+      int alone = 0;
+      int set = 0;
+      longint cleared = -1;
+      choices_clear();
+      choose_sets(1, 1);
+      gap_percent = '{50, 50};
+      gap_max = 6;
+      start_traffic();
+      for (int round = 0; round < rounds; round++) begin
+        bit clearing = $urandom_range(3) != 0;
+        bit met = 1'b0;
+        longint first;
+        longint dropped;
+        bit [31:0] value;
+        bit error;
+        bit seen;
+        bit known;
+        fault_percent = 60;
+        wait_cycles(20 + $urandom_range(40));
+        status_timed(1'b1, clearing ? ($urandom | STATUS_DROP_SEEN) : ($urandom & ~STATUS_DROP_SEEN), -1,
+                     boundary < 16 ? 0 : boundary - 16 + $urandom_range(18), 0, first, dropped, value, error);
+        if (error) begin
+          fail("write of STATUS in traffic ended with pslverr 1");
+        end else if (clearing) begin
+          cleared = first + boundary;
+          model.status_clear(cleared, cleared);
+          clears++;
+          met = model.drops_within(cleared, cleared) != 0;
+          same_cycle += int'(met);
+        end else begin
+          keeps++;
+        end
+        fault_percent = $urandom_range(1) ? 60 : 0;
+        status_timed(1'b0, '0, -1, $urandom_range(boundary + 15), 0, first, dropped, value, error);
+        model.drop_seen_expected(first + boundary, first + boundary, seen, known);
+        if (!known)
+          fail("bench: DROP_SEEN is not known in traffic");
+        else if (error || value[31:18] != 0 || value[15:9] != 0 || value[8:0] > 9'd256 || value[17] !== seen)
+          fail($sformatf("STATUS reads %08h (pslverr %0b) in traffic with errors, DROP_SEEN expected %0b", value, error,
+                         seen));
+        set += int'(seen);
+        if (met && model.drops_within(cleared + 1, first + boundary - 1) == 0)
+          alone++;
+      end
+      fault_percent = 0;
+      drain();
+      $display("DROP_SEEN in traffic: %0d clearing writes, %0d with a drop in the write's cycle (%0d with no later drop before the next read), %0d writes with bit 17 at 0, %0d reads, %0d set",
+               clears, same_cycle, alone, keeps, rounds, set);
+    endtask
+
+    task run_drop_seen();
+      int parity_group = fresh_group();
+      int no_branch_group = fresh_group();
+      int same_link_group = fresh_group();
+      int link = $urandom_range(NUM_LINKS - 1);
+      int boundary;
+      start_up();
+      status_check("at the start");
+      reg_write(ADDR_STATUS, STATUS_DROP_SEEN);
+      status_check("after a clearing write at idle");
+      configure_sets(1);
+      table_write(parity_group, entry_for_set($urandom_range(NUM_SETS - 1)) ^ (32'h1 << $urandom_range(31)));
+      table_write(no_branch_group, make_entry(1'b0, $urandom_range(7), 11'($urandom), 1'b0, $urandom_range(7),
+                                              11'($urandom)));
+      table_write(same_link_group, make_entry(1'b1, link, 11'($urandom), 1'b1, link, 11'($urandom)));
+      choices_clear();
+      choose_sets(1, 1);
+      add_choice(parity_group, 3);
+      add_choice(no_branch_group, 1);
+      add_choice(same_link_group, 1);
+      traffic_mode = MODE_WEIGHTED;
+      cells_left = '{-1, -1};
+      fault_percent = 0;
+      gap_percent = '{0, 0};
+      inner_gap_percent = 0;
+      txq_setup(4, 2, 6);
+      txq_fill();
+      enable_ingress();
+
+      drop_seen_kind("framing", 0, FAULT_STRAY);
+      drop_seen_kind("framing (cut cell)", set_group[0][0], FAULT_CUT);
+      drop_seen_kind("CRC", set_group[1][0], FAULT_CRC);
+      drop_seen_kind("reserved", set_group[2][0], FAULT_RESERVED);
+      drop_seen_kind("parity", parity_group, FAULT_NONE);
+      drop_seen_kind("no branch", no_branch_group, FAULT_NONE);
+      drop_seen_kind("same link", same_link_group, FAULT_NONE);
+      drop_seen_kind("link disabled", set_group[link][0], FAULT_NONE, link);
+      check_counters();
+
+      // core reset clears it
+      void'(push_cell(0, set_group[3][0], FAULT_CRC, 0));
+      drain();
+      status_check("before a core reset");
+      core_reset_pulse(4);
+      wait_core_ready();
+      status_check("after a core reset");
+      txq_fill();
+      enable_ingress();
+
+      drop_seen_read_sweep(set_group[4][0], boundary);
+      if (boundary >= 0) begin
+        drop_seen_write_sweep(set_group[5][0], boundary);
+        drop_seen_traffic(boundary, 240);
+      end
+      drain();
+      check_registers();
+    endtask
+
     task run(string name);
       case (name)
         "workload": run_workload();
@@ -1942,6 +2286,11 @@
           run_reset_credits();
           run_reset_race();
         end
+        "drop_seen": run_drop_seen();
+        "errors_drop_seen": begin
+          run_errors();
+          run_drop_seen();
+        end
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
--- a/tb/mre_ref_model.sv
+++ b/tb/mre_ref_model.sv
@@ -39,6 +39,19 @@
 
   localparam bit [31:0] ID_VALUE = 32'h4D52_4501;
 
+  // STATUS.DROP_SEEN (ECO 2). A drop is timed by the cycle in which the model counts it, which for the
+  // ingress drops is the cycle in which the port takes the beat; the design steps the counter a fixed
+  // number of cycles later, at most DROP_STEP_LATENCY. Reads and clearing writes of STATUS are timed on
+  // the same scale, as windows when only the access's begin and end are known.
+  localparam bit [31:0] STATUS_DROP_SEEN = 32'h0002_0000;
+  localparam int DROP_STEP_LATENCY = 8;
+  localparam int DROP_KEEP = 4000;
+
+  typedef struct packed {
+    longint lo;
+    longint hi;
+  } drop_step_t;
+
   typedef enum int {
     OUTCOME_SEND,
     OUTCOME_CRC,
@@ -199,6 +212,16 @@
     int unsigned drop_link_disabled;
     int unsigned copies [NUM_LINKS];
 
+    drop_step_t drop_steps [$];
+    int unsigned drop_total = 0;
+    longint drop_last = -1;
+    longint status_clear_lo;
+    longint status_clear_hi;
+    bit drop_seen_older;
+    bit drop_seen_older_maybe;
+    longint status_write_start;
+    longint access_begin;
+
     int expected_beat [2];
     mre_cell receiving [2];
     longint phase_origin;
@@ -247,6 +270,8 @@
       drop_no_branch = 0;
       drop_same_link = 0;
       drop_link_disabled = 0;
+      drop_steps.delete();
+      status_clear(cycle, cycle);
       foreach (copies[n]) begin
         copies[n] = 0;
         last_copy[n] = -1000;
@@ -335,6 +360,8 @@
       end
       if (address == ADDR_TBL_DATA)
         table_write_begin(int'(table_index), data, start);
+      if (address == ADDR_STATUS)
+        status_write_start = start;
     endfunction
 
     function void register_write_end(bit [11:0] address, bit [31:0] data, bit error, longint finish);
@@ -356,6 +383,9 @@
           table_write_end(int'(table_index), !error, finish);
           table_access_end(error);
         end
+        ADDR_STATUS:
+          if (!error && data[17])
+            status_clear(status_write_start - DROP_STEP_LATENCY, finish);
         default: ;
       endcase
     endfunction
@@ -372,7 +402,7 @@
     endfunction
 
     function bit register_writable(bit [11:0] address);
-      return address inside {ADDR_CTRL, ADDR_LINK_EN, ADDR_TBL_INDEX, ADDR_TBL_DATA};
+      return address inside {ADDR_CTRL, ADDR_LINK_EN, ADDR_STATUS, ADDR_TBL_INDEX, ADDR_TBL_DATA};
     endfunction
 
     function bit register_mapped(bit [11:0] address);
@@ -387,6 +417,8 @@
 
     // expected read value; known is 0 where the value depends on timing (STATUS in traffic)
     function void register_expected(bit [11:0] address, output bit [31:0] value, output bit known);
+      bit seen;
+      bit seen_known;
       known = 1'b1;
       value = '0;
       case (address)
@@ -394,8 +426,9 @@
         ADDR_CTRL: value = {30'b0, ctrl_table_auto_increment, ctrl_ingress_enable};
         ADDR_LINK_EN: value = {24'b0, link_enable};
         ADDR_STATUS: begin
-          value = {15'b0, 1'b1, 7'b0, 9'd256};
-          known = (in_flight() == 0 && expected_beat[0] == 0 && expected_beat[1] == 0);
+          drop_seen_read(seen, seen_known);
+          value = {14'b0, seen, 1'b1, 7'b0, 9'd256};
+          known = seen_known && in_flight() == 0 && expected_beat[0] == 0 && expected_beat[1] == 0;
         end
         ADDR_TBL_INDEX: value = {21'b0, table_index};
         ADDR_TBL_DATA: begin
@@ -417,6 +450,62 @@
       endcase
     endfunction
 
+    // DROP_SEEN: set by each drop step, cleared by core reset and by a STATUS write with bit 17 at 1; a
+    // step in the cycle of the clearing write leaves it set. Each step is kept as a window of the cycles
+    // in which it may have been counted, and steps older than DROP_KEEP cycles are folded into two bits.
+    function void drop_step(longint lo, longint hi);
+      drop_total++;
+      drop_last = lo;
+      drop_steps.push_back('{lo: lo, hi: hi});
+      while (drop_steps.size() > 1 && drop_steps[0].hi < cycle - DROP_KEEP) begin
+        if (drop_steps[0].lo >= status_clear_hi)
+          drop_seen_older = 1'b1;
+        else if (drop_steps[0].hi >= status_clear_lo)
+          drop_seen_older_maybe = 1'b1;
+        void'(drop_steps.pop_front());
+      end
+    endfunction
+
+    // a clearing write that acts in a cycle from lo to hi
+    function void status_clear(longint lo, longint hi);
+      status_clear_lo = lo;
+      status_clear_hi = hi;
+      drop_seen_older = 1'b0;
+      drop_seen_older_maybe = 1'b0;
+    endfunction
+
+    // DROP_SEEN as a read that acts in a cycle from lo to hi finds it: set by a step at or after the
+    // last clear and before the read. known is 0 where a step may fall on either side of the clear or
+    // the read, or where a branch for a disabled link may have been dropped without being counted yet.
+    function void drop_seen_expected(longint lo, longint hi, output bit value, output bit known);
+      bit sure = drop_seen_older;
+      bit maybe = drop_seen_older_maybe;
+      foreach (drop_steps[i])
+        if (drop_steps[i].lo >= status_clear_hi && drop_steps[i].hi < lo)
+          sure = 1'b1;
+        else if (drop_steps[i].hi >= status_clear_lo && drop_steps[i].lo < hi)
+          maybe = 1'b1;
+      foreach (cells[id])
+        if ((cells[id].owed & cells[id].optional) != 0)
+          maybe = 1'b1;
+      value = sure;
+      known = sure || !maybe;
+    endfunction
+
+    // a read of STATUS that began at access_begin and has just ended
+    function void drop_seen_read(output bit value, output bit known);
+      drop_seen_expected(access_begin - DROP_STEP_LATENCY, cycle, value, known);
+    endfunction
+
+    // drops counted from cycle lo to hi
+    function int drops_within(longint lo, longint hi);
+      int count = 0;
+      foreach (drop_steps[i])
+        if (drop_steps[i].lo >= lo && drop_steps[i].hi <= hi)
+          count++;
+      return count;
+    endfunction
+
     // phase 0 is the cycle after the last edge of a core reset
     function void core_reset_end(longint last_edge);
       phase_origin = last_edge;
@@ -449,6 +538,7 @@
       if (position == 0) begin
         if (!sop) begin
           drop_framing++;
+          drop_step(cycle, cycle);
           return;
         end
         item = new();
@@ -480,6 +570,7 @@
       item = receiving[port];
       if (sop) begin
         drop_framing++;
+        drop_step(cycle, cycle);
         if (item.holds_slot)
           resident--;
         receiving[port] = null;
@@ -508,8 +599,12 @@
         OUTCOME_PARITY: drop_parity++;
         OUTCOME_NO_BRANCH: drop_no_branch++;
         OUTCOME_SAME_LINK: drop_same_link++;
-        default: enqueue(item);
+        default: begin
+          enqueue(item);
+          return;
+        end
       endcase
+      drop_step(cycle, cycle);
     endfunction
 
     function void enqueue(mre_cell item);
@@ -683,10 +778,13 @@
       end
     endfunction
 
+    // counted when the model learns of the drop, which the design made after the cell was enqueued
     function void drop_disabled(mre_cell item);
       for (int n = 0; n < NUM_LINKS; n++)
-        if (item.owed[n] && item.optional[n])
+        if (item.owed[n] && item.optional[n]) begin
           drop_link_disabled++;
+          drop_step(item.accept3 - DROP_STEP_LATENCY, cycle);
+        end
       item.owed = 8'h00;
     endfunction
 
