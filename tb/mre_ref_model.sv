`timescale 1ns/1ps

package mre_ref_model_pkg;

  localparam int NUM_LINKS = 8;
  localparam int NUM_SETS = 36;
  localparam int NUM_SLOTS = 256;
  localparam int NUM_GROUPS = 2048;

  // grant to beat 0 valid on the egress (read address, bank read, output register)
  localparam int GRANT_TO_EGRESS = 3;

  // An older head that has been visible this many cycles before a grant must win it: three
  // cycles for the compare tree, two for a dequeue to load the next head, one of slack.
  localparam int ORDER_MARGIN = 6;

  localparam int LINK_SPACING = 6;

  // A credit pulse counts for a grant in its own cycle or later, one cycle earlier than a
  // pulse taken straight from the pin register could be used.
  localparam int CREDIT_SLACK = 0;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_LINK_EN = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_TBL_INDEX = 12'h010;
  localparam bit [11:0] ADDR_TBL_DATA = 12'h014;
  localparam bit [11:0] ADDR_IN_CELLS0 = 12'h100;
  localparam bit [11:0] ADDR_IN_CELLS1 = 12'h104;
  localparam bit [11:0] ADDR_DROP_FRAMING = 12'h108;
  localparam bit [11:0] ADDR_DROP_CRC = 12'h10C;
  localparam bit [11:0] ADDR_DROP_RESERVED = 12'h110;
  localparam bit [11:0] ADDR_DROP_PARITY = 12'h114;
  localparam bit [11:0] ADDR_DROP_NO_BRANCH = 12'h118;
  localparam bit [11:0] ADDR_DROP_SAME_LINK = 12'h11C;
  localparam bit [11:0] ADDR_DROP_LINK_DISABLED = 12'h120;
  localparam bit [11:0] ADDR_COPIES0 = 12'h140;

  localparam bit [31:0] ID_VALUE = 32'h4D52_4501;

  typedef enum int {
    OUTCOME_SEND,
    OUTCOME_CRC,
    OUTCOME_RESERVED,
    OUTCOME_PARITY,
    OUTCOME_NO_BRANCH,
    OUTCOME_SAME_LINK
  } outcome_kind_e;

  typedef struct packed {
    outcome_kind_e kind;
    bit [5:0] set;
    bit [7:0] links;
    bit [7:0][10:0] group;
  } outcome_t;

  function automatic bit [7:0] crc8(input bit [15:0] data);
    bit [7:0] crc = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      bit feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc ^= 8'h07;
    end
    return crc;
  endfunction

  function automatic bit [23:0] make_header(input bit [10:0] group, input bit [4:0] reserved);
    bit [15:0] low = {reserved, group};
    return {crc8(low), low};
  endfunction

  function automatic int pair_set(input int a, input int b);
    int set = NUM_LINKS;
    int lo = (a < b) ? a : b;
    int hi = (a < b) ? b : a;
    for (int i = 0; i < lo; i++)
      set += NUM_LINKS - 1 - i;
    return set + hi - lo - 1;
  endfunction

  function automatic bit [7:0] set_links(input int set);
    int base = NUM_LINKS;
    int a = 0;
    if (set < 0 || set >= NUM_SETS)
      return 8'h00;
    if (set < NUM_LINKS)
      return 8'(1) << set;
    while (set >= base + NUM_LINKS - 1 - a) begin
      base += NUM_LINKS - 1 - a;
      a++;
    end
    return (8'(1) << a) | (8'(1) << (a + 1 + set - base));
  endfunction

  function automatic bit [31:0] with_parity(input bit [31:0] entry);
    entry[31] = ^entry[30:0];
    return entry;
  endfunction

  function automatic bit [31:0] make_entry(input bit valid0, input int link0, input bit [10:0] group0,
                                           input bit valid1, input int link1, input bit [10:0] group1);
    bit [31:0] entry = '0;
    entry[14] = valid0;
    entry[13:11] = 3'(link0);
    entry[10:0] = group0;
    entry[29] = valid1;
    entry[28:26] = 3'(link1);
    entry[25:15] = group1;
    return with_parity(entry);
  endfunction

  function automatic outcome_t decode_entry(input bit [31:0] entry);
    outcome_t outcome = '0;
    int link0 = int'(entry[13:11]);
    int link1 = int'(entry[28:26]);
    outcome.kind = OUTCOME_SEND;
    if (^entry) begin
      outcome.kind = OUTCOME_PARITY;
      return outcome;
    end
    if (!entry[14] && !entry[29]) begin
      outcome.kind = OUTCOME_NO_BRANCH;
      return outcome;
    end
    if (entry[14] && entry[29] && link0 == link1) begin
      outcome.kind = OUTCOME_SAME_LINK;
      return outcome;
    end
    if (entry[14]) begin
      outcome.links[link0] = 1'b1;
      outcome.group[link0] = entry[10:0];
    end
    if (entry[29]) begin
      outcome.links[link1] = 1'b1;
      outcome.group[link1] = entry[25:15];
    end
    if (entry[14] && entry[29])
      outcome.set = 6'(pair_set(link0, link1));
    else
      outcome.set = 6'(entry[14] ? link0 : link1);
    return outcome;
  endfunction

  class mre_cell;
    int unsigned id = 0;
    int port = 0;
    logic [255:0] beat [4];
    outcome_t outcome = '0;
    outcome_t alternative = '0;
    bit ambiguous = 1'b0;
    longint presented = 0;
    longint accept0 = 0;
    longint accept3 = 0;
    longint first_copy = -1;
    longint head_since = 0;
    bit head_known = 1'b1;
    bit queued = 1'b0;
    bit holds_slot = 1'b0;
    bit [7:0] owed = '0;
    bit [7:0] optional = '0;
    bit [7:0] must_drop = '0;
    bit [7:0] sent = '0;
  endclass

  // Each queue sits in an object of its own and is changed through a handle, because Verilator
  // 5.046 replaces a queue by a copy when a method changes it through an index it must bound.
  class mre_queue;
    mre_cell items [$];
  endclass

  class mre_ref_model;
    int stamp_width = 16;
    longint cycle = 0;
    int errors = 0;
    int error_limit = 20;
    bit trace = 1'b0;

    bit [31:0] table_entry [NUM_GROUPS];
    bit [31:0] table_previous [NUM_GROUPS];
    bit table_known [NUM_GROUPS];
    longint table_window_start [NUM_GROUPS];
    longint table_window_end [NUM_GROUPS];

    bit ctrl_ingress_enable;
    bit [7:0] link_enable = 8'hFF;
    bit [7:0] link_changing;
    bit [10:0] table_index;

    int unsigned in_cells [2];
    int unsigned drop_framing;
    int unsigned drop_crc;
    int unsigned drop_reserved;
    int unsigned drop_parity;
    int unsigned drop_no_branch;
    int unsigned drop_same_link;
    int unsigned drop_link_disabled;
    int unsigned copies [NUM_LINKS];

    int expected_beat [2];
    mre_cell receiving [2];
    longint phase_origin;
    bit [3:0] phase_reported;

    mre_cell cells [int unsigned];
    mre_queue queue [NUM_SETS];
    mre_cell floating [$];
    int resident = 0;
    int resident_peak = 0;

    bit [7:0] links_of_set [NUM_SETS];
    longint last_copy [NUM_LINKS];
    longint credit_pulses [NUM_LINKS][$];
    int credit_available [NUM_LINKS];
    int credit_used [NUM_LINKS];

    function new();
      foreach (queue[s])
        queue[s] = new();
      foreach (links_of_set[s])
        links_of_set[s] = set_links(s);
      foreach (table_known[g])
        table_known[g] = 1'b0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // core reset: the table is kept, everything else returns to its reset value
    function void core_reset();
      ctrl_ingress_enable = 1'b0;
      link_enable = 8'hFF;
      link_changing = 8'h00;
      table_index = '0;
      in_cells = '{0, 0};
      drop_framing = 0;
      drop_crc = 0;
      drop_reserved = 0;
      drop_parity = 0;
      drop_no_branch = 0;
      drop_same_link = 0;
      drop_link_disabled = 0;
      foreach (copies[n]) begin
        copies[n] = 0;
        last_copy[n] = -1000;
        credit_pulses[n].delete();
        credit_available[n] = 0;
        credit_used[n] = 0;
      end
      foreach (expected_beat[p]) begin
        expected_beat[p] = 0;
        receiving[p] = null;
      end
      phase_origin = -1;
      phase_reported = '0;
      cells.delete();
      foreach (queue[s])
        queue[s].items.delete();
      floating.delete();
      resident = 0;
    endfunction

    // table writes: lookups near the write may see either entry, never a mix
    function void table_write_begin(int group, bit [31:0] data, longint start);
      if (trace)
        $display("trace %0d: table write of group 0x%03h begins, %08h over %08h", start, group, data,
                 table_entry[group]);
      table_previous[group] = table_entry[group];
      table_entry[group] = data;
      if (!table_known[group])
        table_previous[group] = data;
      table_known[group] = 1'b1;
      table_window_start[group] = start;
      table_window_end[group] = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    function void table_write_end(int group, bit taken, longint finish);
      if (trace)
        $display("trace %0d: table write of group 0x%03h ends", finish, group);
      if (!taken)
        table_entry[group] = table_previous[group];
      table_window_end[group] = finish;
    endfunction

    function void table_settle(int group, bit [31:0] data);
      table_entry[group] = data;
      table_previous[group] = data;
      table_known[group] = 1'b1;
      table_window_start[group] = 0;
      table_window_end[group] = 0;
    endfunction

    function void lookup(int group, longint accept0, output outcome_t outcome, output outcome_t alternative,
                         output bit ambiguous);
      ambiguous = 1'b0;
      if (!table_known[group]) begin
        fail($sformatf("bench: lookup of group 0x%03h that was never written", group));
        outcome = decode_entry(32'h0);
        alternative = outcome;
        return;
      end
      outcome = decode_entry(table_entry[group]);
      alternative = outcome;
      if (table_previous[group] == table_entry[group])
        return;
      if (accept0 + 3 < table_window_start[group]) begin
        outcome = decode_entry(table_previous[group]);
        alternative = outcome;
      end else if (accept0 - 3 <= table_window_end[group]) begin
        alternative = decode_entry(table_previous[group]);
        ambiguous = 1'b1;
        if (outcome.kind != OUTCOME_SEND || alternative.kind != OUTCOME_SEND)
          fail($sformatf("bench: race on group 0x%03h needs two entries that both send", group));
        if ((outcome.links & alternative.links) != 0)
          fail($sformatf("bench: race on group 0x%03h needs entries on different links", group));
      end
    endfunction

    // registers
    function void register_write_begin(bit [11:0] address, bit [31:0] data, longint start);
      if (address == ADDR_LINK_EN) begin
        link_changing = link_enable ^ data[7:0];
        foreach (queue[s])
          foreach (queue[s].items[i])
            make_optional(queue[s].items[i], link_changing);
        foreach (floating[i])
          make_optional(floating[i], link_changing);
      end
      if (address == ADDR_TBL_DATA)
        table_write_begin(int'(table_index), data, start);
    endfunction

    function void register_write_end(bit [11:0] address, bit [31:0] data, bit error, longint finish);
      case (address)
        ADDR_CTRL:
          if (!error)
            ctrl_ingress_enable = data[0];
        ADDR_LINK_EN: begin
          if (!error)
            link_enable = data[7:0];
          link_changing = 8'h00;
        end
        ADDR_TBL_INDEX:
          if (!error)
            table_index = data[10:0];
        ADDR_TBL_DATA:
          table_write_end(int'(table_index), !error, finish);
        default: ;
      endcase
    endfunction

    function bit register_writable(bit [11:0] address);
      return address inside {ADDR_CTRL, ADDR_LINK_EN, ADDR_TBL_INDEX, ADDR_TBL_DATA};
    endfunction

    function bit register_mapped(bit [11:0] address);
      if (address inside {ADDR_ID, ADDR_CTRL, ADDR_LINK_EN, ADDR_STATUS, ADDR_TBL_INDEX, ADDR_TBL_DATA})
        return 1'b1;
      if (address >= ADDR_IN_CELLS0 && address <= ADDR_DROP_LINK_DISABLED && address[1:0] == 2'b00)
        return 1'b1;
      if (address >= ADDR_COPIES0 && address < ADDR_COPIES0 + 4 * NUM_LINKS && address[1:0] == 2'b00)
        return 1'b1;
      return 1'b0;
    endfunction

    // expected read value; known is 0 where the value depends on timing (STATUS in traffic)
    function void register_expected(bit [11:0] address, output bit [31:0] value, output bit known);
      known = 1'b1;
      value = '0;
      case (address)
        ADDR_ID: value = ID_VALUE;
        ADDR_CTRL: value = {31'b0, ctrl_ingress_enable};
        ADDR_LINK_EN: value = {24'b0, link_enable};
        ADDR_STATUS: begin
          value = {15'b0, 1'b1, 7'b0, 9'd256};
          known = (in_flight() == 0 && expected_beat[0] == 0 && expected_beat[1] == 0);
        end
        ADDR_TBL_INDEX: value = {21'b0, table_index};
        ADDR_TBL_DATA: begin
          value = table_entry[table_index];
          known = table_known[table_index] && table_previous[table_index] == table_entry[table_index];
        end
        ADDR_IN_CELLS0: value = in_cells[0];
        ADDR_IN_CELLS1: value = in_cells[1];
        ADDR_DROP_FRAMING: value = drop_framing;
        ADDR_DROP_CRC: value = drop_crc;
        ADDR_DROP_RESERVED: value = drop_reserved;
        ADDR_DROP_PARITY: value = drop_parity;
        ADDR_DROP_NO_BRANCH: value = drop_no_branch;
        ADDR_DROP_SAME_LINK: value = drop_same_link;
        ADDR_DROP_LINK_DISABLED: value = drop_link_disabled;
        default:
          if (address >= ADDR_COPIES0 && address < ADDR_COPIES0 + 4 * NUM_LINKS)
            value = copies[(address - ADDR_COPIES0) >> 2];
      endcase
    endfunction

    // phase 0 is the cycle after the last edge of a core reset
    function void core_reset_end(longint last_edge);
      phase_origin = last_edge;
      phase_reported = '0;
    endfunction

    // reported once for each port and bus after a reset
    function void check_phase(int index, string what, longint at, int expected);
      int seen;
      int shift;
      if (phase_origin < 0 || phase_reported[index])
        return;
      seen = int'((at - phase_origin) % 4);
      if (seen == expected)
        return;
      phase_reported[index] = 1'b1;
      shift = (seen - expected + 4) % 4;
      what = $sformatf("%s in phase %0d, expected %0d after the core reset that ends at edge %0d", what, seen, expected,
                       phase_origin);
      fail($sformatf("%s (it fits an end at edge %0d or %0d)", what, phase_origin + shift - 4, phase_origin + shift));
    endfunction

    // ingress
    function void accept_beat(int port, bit sop, logic [255:0] data, longint presented);
      mre_cell item;
      int position = expected_beat[port];
      // beat k is written in the cycle after, when its writer owns bank pair k
      check_phase(port, $sformatf("port %0d took beat %0d", port, position), cycle, (position + 3 + 2 * port) % 4);

      if (position == 0) begin
        if (!sop) begin
          drop_framing++;
          return;
        end
        item = new();
        item.id = data[63:32];
        item.port = port;
        item.beat[0] = data;
        item.accept0 = cycle;
        item.presented = presented;
        if (data[23:16] !== crc8(data[15:0]))
          item.outcome.kind = OUTCOME_CRC;
        else if (data[15:11] != 0)
          item.outcome.kind = OUTCOME_RESERVED;
        else
          lookup(int'(data[10:0]), cycle, item.outcome, item.alternative, item.ambiguous);
        if (item.outcome.kind == OUTCOME_SEND) begin
          item.holds_slot = 1'b1;
          resident++;
          if (resident > resident_peak)
            resident_peak = resident;
          if (resident > NUM_SLOTS)
            fail($sformatf("port %0d took cell %0d with %0d cells already in the buffer", port, item.id,
                           NUM_SLOTS));
        end
        receiving[port] = item;
        expected_beat[port] = 1;
        return;
      end

      item = receiving[port];
      if (sop) begin
        drop_framing++;
        if (item.holds_slot)
          resident--;
        receiving[port] = null;
        expected_beat[port] = 0;
        return;
      end
      item.beat[position] = data;
      expected_beat[port] = position + 1;
      if (position == 3) begin
        expected_beat[port] = 0;
        receiving[port] = null;
        in_cells[port]++;
        item.accept3 = cycle;
        finish_cell(item);
      end
    endfunction

    function void finish_cell(mre_cell item);
      if (trace)
        $display("trace %0d: cell %0d port %0d beat 0 at %0d, kind %0d, queue %0d, links %08b or %08b", cycle,
                 item.id, item.port, item.accept0, item.outcome.kind, item.outcome.set, item.outcome.links,
                 item.alternative.links);
      case (item.outcome.kind)
        OUTCOME_CRC: drop_crc++;
        OUTCOME_RESERVED: drop_reserved++;
        OUTCOME_PARITY: drop_parity++;
        OUTCOME_NO_BRANCH: drop_no_branch++;
        OUTCOME_SAME_LINK: drop_same_link++;
        default: enqueue(item);
      endcase
    endfunction

    function void enqueue(mre_cell item);
      int set = int'(item.outcome.set);
      mre_queue fifo;
      if (cells.exists(item.id)) begin
        fail($sformatf("bench: cell id %0d used twice", item.id));
        return;
      end
      cells[item.id] = item;
      item.owed = item.outcome.links | item.alternative.links;
      make_optional(item, link_changing);
      for (int n = 0; n < NUM_LINKS; n++)
        if (item.owed[n] && !link_enable[n] && !link_changing[n]) begin
          item.optional[n] = 1'b1;
          item.must_drop[n] = 1'b1;
        end
      release_slot_if_optional(item);
      if (item.ambiguous) begin
        floating.push_back(item);
        return;
      end
      if (queue[set].items.size() == 0)
        item.head_since = item.accept3 + 2;
      item.queued = 1'b1;
      fifo = queue[set];
      fifo.items.push_back(item);
    endfunction

    function void make_optional(mre_cell item, bit [7:0] links);
      item.optional |= item.owed & links;
      item.must_drop &= ~links;
      release_slot_if_optional(item);
    endfunction

    // A cell left with nothing but droppable branches may already have lost its slot, so it is
    // no longer counted as resident (the count must never run ahead of the design's).
    function void release_slot_if_optional(mre_cell item);
      if (item.holds_slot && (item.owed & ~item.optional) == 0) begin
        item.holds_slot = 1'b0;
        resident--;
      end
    endfunction

    // credits
    function void credit_pulse(int link, longint when);
      credit_pulses[link].push_back(when);
    endfunction

    function int credits_unused(int link);
      return credit_available[link] + credit_pulses[link].size() - credit_used[link];
    endfunction

    // egress
    function void egress_start(int bus, longint observed);
      // beat 0 is valid four cycles after rd_start, which comes in phase 2 for reader 0 and 0 for reader 1
      check_phase(2 + bus, $sformatf("egress %0d started a copy", bus), observed, (2 + 2 * bus) % 4);
    endfunction

    function mre_cell copy_seen(int bus, int link, logic [255:0] beat0, logic [255:0] beat1, logic [255:0] beat2,
                                logic [255:0] beat3, longint observed);
      mre_cell item;
      int unsigned id = beat0[63:32];
      longint grant = observed - GRANT_TO_EGRESS;
      bit [10:0] group;
      if (!cells.exists(id)) begin
        fail($sformatf("egress %0d link %0d: copy of no cell in the buffer (id field %0d)", bus, link, id));
        return null;
      end
      item = cells[id];
      if (trace)
        $display("trace %0d: copy of cell %0d on link %0d, bus %0d, beat 0 at %0d", cycle, id, link, bus, observed);

      if (beat0[255:24] !== item.beat[0][255:24] || beat1 !== item.beat[1] || beat2 !== item.beat[2]
          || beat3 !== item.beat[3])
        fail($sformatf("egress %0d link %0d: data of cell %0d differ from the cell received", bus, link, id));

      if (item.ambiguous)
        resolve(item, link);

      if (!item.owed[link]) begin
        if (item.sent[link])
          fail($sformatf("egress %0d: second copy of cell %0d on link %0d", bus, id, link));
        else
          fail($sformatf("egress %0d: cell %0d (links %08b) sent on link %0d", bus, id, item.outcome.links, link));
        return item;
      end
      if (item.must_drop[link])
        fail($sformatf("egress %0d: cell %0d sent on link %0d, which was disabled when it arrived", bus, id, link));

      group = item.outcome.group[link];
      if (beat0[10:0] !== group || beat0[15:11] !== 5'b0 || beat0[23:16] !== crc8(beat0[15:0]))
        fail($sformatf("egress %0d: cell %0d link %0d header %06h, expected %06h", bus, id, link, beat0[23:0],
                       make_header(group, 5'b0)));

      while (credit_pulses[link].size() > 0 && credit_pulses[link][0] <= grant + CREDIT_SLACK) begin
        void'(credit_pulses[link].pop_front());
        credit_available[link]++;
      end
      if (credit_used[link] >= credit_available[link])
        fail($sformatf("egress %0d: cell %0d sent on link %0d without a credit (%0d returned, %0d used)", bus, id,
                       link, credit_available[link], credit_used[link]));
      credit_used[link]++;

      if (observed - last_copy[link] < LINK_SPACING)
        fail($sformatf("link %0d sent copies %0d cycles apart", link, observed - last_copy[link]));
      last_copy[link] = observed;

      if (item.queued) begin
        check_queue_order(item, link);
        check_head_order(item, link, grant);
      end

      item.owed[link] = 1'b0;
      item.optional[link] = 1'b0;
      item.sent[link] = 1'b1;
      copies[link]++;
      if (item.first_copy < 0)
        item.first_copy = observed;
      if (item.owed == 0)
        complete(item, grant, 1'b1);
      else
        release_slot_if_optional(item);
      return item;
    endfunction

    function void resolve(mre_cell item, int link);
      outcome_t chosen = item.alternative.links[link] ? item.alternative : item.outcome;
      if (!chosen.links[link])
        return;
      item.outcome = chosen;
      item.alternative = chosen;
      item.owed &= chosen.links;
      item.optional &= chosen.links;
      item.must_drop &= chosen.links;
      item.ambiguous = 1'b0;
    endfunction

    // within a queue a copy leaves only from its head: every earlier cell must be complete
    function void check_queue_order(mre_cell item, int link);
      int set = int'(item.outcome.set);
      while (queue[set].items.size() > 0 && queue[set].items[0] != item) begin
        mre_cell earlier = queue[set].items[0];
        if ((earlier.owed & ~earlier.optional) != 0) begin
          fail($sformatf("link %0d: cell %0d of queue %0d left before cell %0d (still owed on links %08b)", link,
                         item.id, set, earlier.id, earlier.owed));
          return;
        end
        drop_disabled(earlier);
        complete(earlier, 0, 1'b0);
      end
    endfunction

    // across queues: no copy while an older head owing the same link has been visible too long
    function void check_head_order(mre_cell item, int link, longint grant);
      longint aged = longint'(1) << (stamp_width - 1);
      longint tree = grant - 3;
      for (int set = 0; set < NUM_SETS; set++) begin
        mre_cell head;
        if (set == int'(item.outcome.set) || !links_of_set[set][link] || queue[set].items.size() == 0)
          continue;
        head = queue[set].items[0];
        if (!head.owed[link] || head.optional[link] || !head.head_known || head.accept3 >= item.accept3)
          continue;
        if (tree - item.accept3 >= aged - 8 && tree - head.accept3 >= aged - 8)
          continue;
        if (grant - head.head_since >= ORDER_MARGIN)
          fail($sformatf("link %0d: cell %0d (queue %0d, arrived %0d) sent while older cell %0d (queue %0d, arrived %0d) was at its head from cycle %0d",
                         link, item.id, item.outcome.set, item.accept3, head.id, set, head.accept3,
                         head.head_since));
      end
    endfunction

    function void drop_disabled(mre_cell item);
      for (int n = 0; n < NUM_LINKS; n++)
        if (item.owed[n] && item.optional[n])
          drop_link_disabled++;
      item.owed = 8'h00;
    endfunction

    function void complete(mre_cell item, longint grant, bit known);
      int set = int'(item.outcome.set);
      mre_queue fifo;
      if (item.holds_slot) begin
        item.holds_slot = 1'b0;
        resident--;
      end
      cells.delete(item.id);
      foreach (floating[i])
        if (floating[i] == item) begin
          floating.delete(i);
          return;
        end
      fifo = queue[set];
      if (fifo.items.size() > 0 && fifo.items[0] == item) begin
        void'(fifo.items.pop_front());
        if (fifo.items.size() > 0) begin
          mre_cell next = fifo.items[0];
          next.head_since = (next.accept3 + 2 > grant + 1) ? next.accept3 + 2 : grant + 1;
          next.head_known = known;
        end
      end else begin
        foreach (fifo.items[i])
          if (fifo.items[i] == item) begin
            fifo.items.delete(i);
            break;
          end
      end
    endfunction

    // cells still owed a copy that must come
    function int pending();
      int count = 0;
      foreach (cells[id])
        if ((cells[id].owed & ~cells[id].optional) != 0)
          count++;
      return count;
    endfunction

    function bit owes_link(int link);
      foreach (cells[id])
        if (cells[id].owed[link] && !cells[id].optional[link])
          return 1'b1;
      return 1'b0;
    endfunction

    function int in_flight();
      return cells.num();
    endfunction

    function void describe_pending(int limit);
      int shown = 0;
      foreach (cells[id])
        if (shown < limit && (cells[id].owed & ~cells[id].optional) != 0) begin
          $display("  cell %0d port %0d queue %0d owed %08b sent %08b arrived %0d", id, cells[id].port,
                   cells[id].outcome.set, cells[id].owed, cells[id].sent, cells[id].accept3);
          shown++;
        end
    endfunction

    // after a drain: whatever was only optionally owed has been dropped
    function void resolve_drained();
      mre_cell remaining [$];
      foreach (cells[id])
        remaining.push_back(cells[id]);
      foreach (remaining[i]) begin
        if ((remaining[i].owed & ~remaining[i].optional) != 0)
          fail($sformatf("cell %0d never sent on links %08b", remaining[i].id,
                         remaining[i].owed & ~remaining[i].optional));
        drop_disabled(remaining[i]);
        complete(remaining[i], 0, 1'b0);
      end
    endfunction
  endclass

endpackage
