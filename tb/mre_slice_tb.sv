`timescale 1ns/1ps

module mre_slice_tb;
  import mre_ref_model_pkg::*;

  // The core registers are reset first at the fourth edge after rst_n falls and last at the sixth
  // after it rises, both counted from the cycle in which the bench drives rst_n.
  localparam int RESET_ENTRY_EDGES = 4;
  localparam int RESET_EXIT_EDGES = 6;

  localparam real APB_START_NS = 3.3;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real APB_SAMPLE_NS = 0.5;
  localparam int APB_TIMEOUT = 200;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_CRC = 1;
  localparam int FAULT_RESERVED = 2;
  localparam int FAULT_CRC_RESERVED = 3;
  localparam int FAULT_STRAY = 4;
  localparam int FAULT_CUT = 5;

  localparam int MODE_WEIGHTED = 0;
  localparam int MODE_ROUND_ROBIN = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [1:0] ing_valid = '0;
  logic [1:0] ing_sop = '0;
  logic [255:0] ing_data [2] = '{default: '0};
  logic [1:0] ing_ready;
  logic [1:0] egr_valid;
  logic [1:0] egr_sop;
  logic [2:0] egr_link [2];
  logic [255:0] egr_data [2];
  logic [7:0] crd_return = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  mre_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing0_valid   (ing_valid[0]),
    .ing0_sop     (ing_sop[0]),
    .ing0_data    (ing_data[0]),
    .ing0_ready   (ing_ready[0]),
    .ing1_valid   (ing_valid[1]),
    .ing1_sop     (ing_sop[1]),
    .ing1_data    (ing_data[1]),
    .ing1_ready   (ing_ready[1]),
    .egr0_valid   (egr_valid[0]),
    .egr0_sop     (egr_sop[0]),
    .egr0_link    (egr_link[0]),
    .egr0_data    (egr_data[0]),
    .egr1_valid   (egr_valid[1]),
    .egr1_sop     (egr_sop[1]),
    .egr1_link    (egr_link[1]),
    .egr1_data    (egr_data[1]),
    .crd_return   (crd_return),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  typedef struct {
    bit sop;
    logic [255:0] data;
    int idle;
  } beat_t;

  mre_ref_model model;
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.111;
  longint cycle = 0;
  longint clk_rise_ps = 0;
  longint watchdog_cycles = 300000;
  bit checks_on = 1'b0;

  // reset control
  int reset_hold = 12;
  bit in_reset = 1'b0;
  longint reset_fall = 0;
  longint reset_rise = 0;
  bit credit_noise = 1'b0;
  int reset_late_pulses = 0;

  // ingress stimulus
  beat_t stimulus [2][$];
  bit traffic_on [2] = '{default: 0};
  int cells_left [2] = '{-1, -1};
  int gap_percent [2] = '{default: 0};
  int gap_max = 6;
  int inner_gap_percent = 0;
  int fault_percent = 0;
  int traffic_mode = MODE_WEIGHTED;
  int round_robin_link [2] = '{0, 4};
  bit front_loaded [2] = '{default: 0};
  int front_idle [2] = '{default: 0};
  bit presenting [2] = '{default: 0};
  longint present_since [2] = '{default: 0};
  int stalled_cycles [2] = '{default: 0};
  longint last_accept [2] = '{default: -10};
  int unsigned next_id = 1;
  longint cells_started = 0;
  bit ready_low_armed = 1'b0;
  longint ready_low_from = 0;

  // table and traffic choice
  bit group_taken [NUM_GROUPS] = '{default: 0};
  int set_group [NUM_SETS][$];
  int written_group [$];
  int choice_group [$];
  int choice_weight [$];
  int choice_total = 0;

  // transmit queues
  int txq_depth [NUM_LINKS] = '{default: 0};
  int txq_delay_min [NUM_LINKS] = '{default: 0};
  int txq_delay_max [NUM_LINKS] = '{default: 0};
  bit txq_hold [NUM_LINKS] = '{default: 0};
  bit txq_auto = 1'b1;
  longint txq_due [NUM_LINKS][$];
  int credit_extra [NUM_LINKS] = '{default: 0};
  bit txq_fill_at_release = 1'b0;

  // egress monitor
  bit egr_busy [2] = '{default: 0};
  int egr_count [2] = '{default: 0};
  logic [2:0] egr_link_now [2] = '{default: '0};
  longint egr_start [2] = '{default: 0};
  logic [255:0] egr_beat [2][4];
  longint egress_ignore_until = 0;
  longint copies_started = 0;
  bit track_latency = 1'b0;
  longint latency_worst = 0;
  int latency_cells = 0;
  int unsigned latency_last_id = 0;
  int unsigned watch_id = 0;
  int watch_first_link = -1;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // core clock: inputs change just after the rising edge, outputs are read just before it
  initial begin : core_clock
    int period_ps;
    int high_ps;
    int drive_ps;
    int sample_ps;
    process self;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    self = process::self();
    self.srandom(seed);
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    drive_ps = period_ps / 10;
    sample_ps = period_ps / 20;
    clk_rise_ps = -high_ps;
    forever begin
      #(real'(period_ps - high_ps - sample_ps) / 1000.0);
      sample_core();
      #(real'(sample_ps) / 1000.0);
      clk_rise_ps += period_ps;
      clk = 1'b1;
      cycle++;
      #(real'(drive_ps) / 1000.0);
      drive_core();
      #(real'(high_ps - drive_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // apb pins
  typedef struct packed {
    logic presetn;
    logic psel;
    logic penable;
    logic pwrite;
    logic [11:0] paddr;
    logic [31:0] pwdata;
  } apb_pins_t;

  apb_pins_t apb_next = '0;
  event apb_drive;

  // The tests set apb_next and trigger apb_drive, and only this block writes the pins. Verilator does
  // not re-evaluate a netlist's continuous assignments after a write made inside a class method.
  always @(apb_drive) begin
    apb_presetn = apb_next.presetn;
    apb_psel = apb_next.psel;
    apb_penable = apb_next.penable;
    apb_pwrite = apb_next.pwrite;
    apb_paddr = apb_next.paddr;
    apb_pwdata = apb_next.pwdata;
  end

  initial begin : apb_clock
    #(APB_START_NS);
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  function automatic void drive_core();
    model.cycle = cycle;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_test();
    end
    drive_reset();
    drive_ingress(0);
    drive_ingress(1);
    drive_credits();
  endfunction

  function automatic void sample_core();
    model.cycle = cycle;
    sample_egress(0);
    sample_egress(1);
    sample_ingress(0);
    sample_ingress(1);
  endfunction

  // reset
  function automatic void drive_reset();
    if (reset_hold > 0) begin
      if (!in_reset)
        enter_core_reset();
      rst_n = 1'b0;
      reset_hold--;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        reset_rise = cycle;
        model.core_reset_end(cycle + RESET_EXIT_EDGES);
        if (txq_fill_at_release)
          txq_fill();
      end
      rst_n = 1'b1;
    end
  endfunction

  function automatic void enter_core_reset();
    in_reset = 1'b1;
    reset_fall = cycle;
    model.core_reset();
    for (int p = 0; p < 2; p++) begin
      stimulus[p].delete();
      traffic_on[p] = 1'b0;
      front_loaded[p] = 1'b0;
      presenting[p] = 1'b0;
      egr_busy[p] = 1'b0;
    end
    foreach (txq_due[n]) begin
      txq_due[n].delete();
      credit_extra[n] = 0;
    end
    egress_ignore_until = cycle + RESET_ENTRY_EDGES;
    ready_low_armed = 1'b1;
    ready_low_from = cycle + RESET_ENTRY_EDGES;
  endfunction

  // ingress
  function automatic void drive_ingress(int port);
    if (in_reset || (stimulus[port].size() == 0 && !refill(port))) begin
      ing_valid[port] = 1'b0;
      ing_sop[port] = 1'b0;
      return;
    end
    if (!front_loaded[port]) begin
      front_idle[port] = stimulus[port][0].idle;
      front_loaded[port] = 1'b1;
    end
    if (front_idle[port] > 0) begin
      front_idle[port]--;
      ing_valid[port] = 1'b0;
      ing_sop[port] = 1'b0;
      return;
    end
    ing_valid[port] = 1'b1;
    ing_sop[port] = stimulus[port][0].sop;
    ing_data[port] = stimulus[port][0].data;
    if (!presenting[port]) begin
      presenting[port] = 1'b1;
      present_since[port] = cycle;
    end
  endfunction

  function automatic void sample_ingress(int port);
    logic ready = ing_ready[port];
    if (!checks_on) begin
      if (cycle >= RESET_ENTRY_EDGES)
        checks_on = 1'b1;
      else
        return;
    end
    if (ready !== 1'b0 && ready !== 1'b1) begin
      fail($sformatf("ing%0d_ready is unknown", port));
      return;
    end
    if (ready_low_armed && cycle >= ready_low_from && ready === 1'b1)
      fail($sformatf("ing%0d_ready high while the ingress is disabled or in reset (low from cycle %0d)", port,
                     ready_low_from));
    if (!ing_valid[port]) begin
      stalled_cycles[port] = 0;
      return;
    end
    // within a cell the next beat is due at once, or within four cycles after a gap of the source
    if (model.expected_beat[port] != 0 && ready !== 1'b1 && !in_reset
        && (last_accept[port] == cycle - 1 || stalled_cycles[port] >= 3))
      fail($sformatf("ing%0d_ready low in the middle of a cell (beat %0d due)", port, model.expected_beat[port]));
    if (ready !== 1'b1) begin
      stalled_cycles[port]++;
      return;
    end
    stalled_cycles[port] = 0;
    last_accept[port] = cycle;
    if (ing_sop[port] && model.expected_beat[port] == 0)
      cells_started++;
    model.accept_beat(port, ing_sop[port], ing_data[port], present_since[port]);
    void'(stimulus[port].pop_front());
    front_loaded[port] = 1'b0;
    presenting[port] = 1'b0;
  endfunction

  function automatic int pick_group();
    int draw = $urandom_range(choice_total - 1);
    foreach (choice_group[i]) begin
      if (draw < choice_weight[i])
        return choice_group[i];
      draw -= choice_weight[i];
    end
    return choice_group[0];
  endfunction

  function automatic int pick_fault();
    if ($urandom_range(99) >= fault_percent)
      return FAULT_NONE;
    return $urandom_range(FAULT_CUT, FAULT_CRC);
  endfunction

  function automatic bit refill(int port);
    int group;
    if (!traffic_on[port] || cells_left[port] == 0 || choice_total == 0)
      return 1'b0;
    if (traffic_mode == MODE_ROUND_ROBIN) begin
      group = set_group[round_robin_link[port]][0];
      round_robin_link[port] = (round_robin_link[port] + 1) % NUM_LINKS;
    end else begin
      group = pick_group();
    end
    push_cell(port, group, pick_fault(), ($urandom_range(99) < gap_percent[port]) ? $urandom_range(gap_max, 1) : 0);
    if (cells_left[port] > 0)
      cells_left[port]--;
    return 1'b1;
  endfunction

  function automatic int unsigned push_cell(int port, int group, int fault, int idle);
    logic [255:0] beat [4];
    bit [23:0] header = make_header(11'(group), 5'b0);
    int unsigned id = next_id;
    int length = 4;
    next_id++;
    for (int k = 0; k < 4; k++)
      beat[k] = random_beat();
    beat[0][63:32] = id;
    case (fault)
      FAULT_CRC:
        header ^= 24'(1) << $urandom_range(23);
      FAULT_RESERVED:
        header = make_header(11'(group), 5'($urandom_range(31, 1)));
      FAULT_CRC_RESERVED: begin
        header = make_header(11'(group), 5'($urandom_range(31, 1)));
        header ^= 24'(1) << (16 + $urandom_range(7));
      end
      FAULT_STRAY: begin
        int strays = $urandom_range(3, 1);
        for (int k = 0; k < strays; k++)
          stimulus[port].push_back('{sop: 1'b0, data: random_beat(), idle: (k == 0) ? idle : 0});
        idle = 0;
      end
      FAULT_CUT:
        length = $urandom_range(3, 1);
      default: ;
    endcase
    beat[0][23:0] = header;
    for (int k = 0; k < length; k++) begin
      int inner = 0;
      if (k > 0 && inner_gap_percent > 0 && $urandom_range(99) < inner_gap_percent)
        inner = $urandom_range(gap_max, 1);
      stimulus[port].push_back('{sop: (k == 0), data: beat[k], idle: (k == 0) ? idle : inner});
    end
    if (fault == FAULT_CUT)
      stimulus[port].push_back('{sop: 1'b1, data: random_beat(), idle: 0});
    return id;
  endfunction

  // transmit queues: each copy's credit comes back a few cycles after the copy
  function automatic void drive_credits();
    bit [7:0] pulses = '0;
    if (in_reset) begin
      crd_return = credit_noise ? 8'($urandom) : 8'h00;
      if (reset_hold < reset_late_pulses)
        crd_return = 8'hFF;
      return;
    end
    for (int n = 0; n < NUM_LINKS; n++) begin
      if (credit_extra[n] > 0) begin
        pulses[n] = 1'b1;
        credit_extra[n]--;
      end else if (!txq_hold[n] && txq_due[n].size() > 0 && txq_due[n][0] <= cycle) begin
        pulses[n] = 1'b1;
        void'(txq_due[n].pop_front());
      end
      if (pulses[n])
        model.credit_pulse(n, cycle);
    end
    crd_return = pulses;
  endfunction

  function automatic void txq_copy(int link);
    if (txq_auto)
      txq_due[link].push_back(cycle + $urandom_range(txq_delay_max[link], txq_delay_min[link]));
  endfunction

  function automatic void txq_setup(int depth, int delay_min, int delay_max);
    for (int n = 0; n < NUM_LINKS; n++) begin
      txq_depth[n] = depth;
      txq_delay_min[n] = delay_min;
      txq_delay_max[n] = delay_max;
      txq_hold[n] = 1'b0;
    end
  endfunction

  // the transmit queues come out of reset empty and return their whole depth
  function automatic void txq_fill();
    for (int n = 0; n < NUM_LINKS; n++)
      credit_extra[n] += txq_depth[n];
  endfunction

  // egress
  function automatic void sample_egress(int bus);
    logic valid = egr_valid[bus];
    mre_cell item;
    if (!checks_on)
      return;
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail($sformatf("egr%0d_valid is unknown", bus));
      return;
    end
    if (cycle < egress_ignore_until) begin
      egr_busy[bus] = 1'b0;
      return;
    end
    if (valid !== 1'b1) begin
      if (egr_busy[bus])
        fail($sformatf("egress %0d: copy cut after %0d beats", bus, egr_count[bus]));
      egr_busy[bus] = 1'b0;
      return;
    end
    if ($isunknown(egr_link[bus]) || $isunknown(egr_sop[bus])) begin
      fail($sformatf("egress %0d: sop or link unknown while valid", bus));
      return;
    end
    if (!egr_busy[bus]) begin
      if (egr_sop[bus] !== 1'b1) begin
        fail($sformatf("egress %0d: beat without sop where a copy must start", bus));
        return;
      end
      egr_busy[bus] = 1'b1;
      egr_count[bus] = 0;
      egr_link_now[bus] = egr_link[bus];
      egr_start[bus] = cycle;
      copies_started++;
      model.egress_start(bus, cycle);
    end else begin
      if (egr_sop[bus] !== 1'b0)
        fail($sformatf("egress %0d: sop on beat %0d", bus, egr_count[bus]));
      if (egr_link[bus] !== egr_link_now[bus])
        fail($sformatf("egress %0d: link changed from %0d to %0d within a copy", bus, egr_link_now[bus],
                       egr_link[bus]));
    end
    egr_beat[bus][egr_count[bus]] = egr_data[bus];
    egr_count[bus]++;
    if (egr_count[bus] < 4)
      return;
    egr_busy[bus] = 1'b0;
    txq_copy(int'(egr_link_now[bus]));
    item = model.copy_seen(bus, int'(egr_link_now[bus]), egr_beat[bus][0], egr_beat[bus][1], egr_beat[bus][2],
                           egr_beat[bus][3], egr_start[bus]);
    if (item != null && item.id == watch_id && watch_first_link < 0)
      watch_first_link = int'(egr_link_now[bus]);
    if (track_latency && item != null && item.first_copy == egr_start[bus]) begin
      longint latency = egr_start[bus] - item.presented;
      latency_cells++;
      latency_last_id = item.id;
      if (latency > latency_worst)
        latency_worst = latency;
    end
  endfunction

  // test sequences live in a class so that each task compiles once instead of at every call
  class bench_tests;

    task core_reset_pulse(input int cycles);
      @(posedge clk);
      reset_hold = cycles;
      wait (reset_hold == 0 && !in_reset);
    endtask

    // apb master: drive 1 ns after the rising edge, read 0.5 ns before the next
    task apb_edge();
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
    endtask

    task apb_wait_ready(output bit [31:0] read_data, output bit error, output bit done);
      int waited = 0;
      done = 1'b0;
      forever begin
        #(APB_PERIOD_NS - APB_DRIVE_NS - APB_SAMPLE_NS);
        if (apb_pready === 1'b1)
          break;
        if (apb_pready !== 1'b0)
          fail("apb_pready is unknown in an access phase");
        if (++waited > APB_TIMEOUT) begin
          fail($sformatf("apb access to 0x%03h got no pready", apb_paddr));
          error = 1'b1;
          read_data = '0;
          return;
        end
        apb_edge();
      end
      read_data = apb_prdata;
      error = apb_pslverr;
      done = 1'b1;
      if ($isunknown(apb_pslverr))
        fail($sformatf("apb_pslverr unknown at the end of an access to 0x%03h", apb_paddr));
      if (!apb_pwrite && !apb_pslverr && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata unknown at the end of a read of 0x%03h", apb_paddr));
    endtask

    task apb_setup(input bit write, input bit [11:0] address, input bit [31:0] data);
      apb_next.psel = 1'b1;
      apb_next.penable = 1'b0;
      apb_next.pwrite = write;
      apb_next.paddr = address;
      apb_next.pwdata = write ? data : $urandom;
      -> apb_drive;
    endtask

    task apb_enable();
      apb_next.penable = 1'b1;
      -> apb_drive;
    endtask

    task apb_idle();
      apb_next.psel = 1'b0;
      apb_next.penable = 1'b0;
      -> apb_drive;
    endtask

    task apb_reset(input bit active);
      apb_next.presetn = !active;
      -> apb_drive;
    endtask

    task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                                output bit [31:0] read_data, output bit error);
      bit done;
      apb_edge();
      apb_setup(write, address, data);
      apb_edge();
      apb_enable();
      apb_wait_ready(read_data, error, done);
      apb_edge();
      apb_idle();
    endtask

    function string register_name(bit [11:0] address);
      case (address)
        ADDR_ID: return "ID";
        ADDR_CTRL: return "CTRL";
        ADDR_LINK_EN: return "LINK_EN";
        ADDR_STATUS: return "STATUS";
        ADDR_TBL_INDEX: return "TBL_INDEX";
        ADDR_TBL_DATA: return "TBL_DATA";
        ADDR_IN_CELLS0: return "IN_CELLS0";
        ADDR_IN_CELLS1: return "IN_CELLS1";
        ADDR_DROP_FRAMING: return "DROP_FRAMING";
        ADDR_DROP_CRC: return "DROP_CRC";
        ADDR_DROP_RESERVED: return "DROP_RESERVED";
        ADDR_DROP_PARITY: return "DROP_PARITY";
        ADDR_DROP_NO_BRANCH: return "DROP_NO_BRANCH";
        ADDR_DROP_SAME_LINK: return "DROP_SAME_LINK";
        ADDR_DROP_LINK_DISABLED: return "DROP_LINK_DISABLED";
        default:
          if (address >= ADDR_COPIES0 && address < ADDR_COPIES0 + 4 * NUM_LINKS)
            return $sformatf("COPIES_%0d", (address - ADDR_COPIES0) >> 2);
      endcase
      return $sformatf("0x%03h", address);
    endfunction

    task reg_write_expect(input bit [11:0] address, input bit [31:0] data, input bit expect_error,
                                    output bit error);
      bit [31:0] unused;
      if (!expect_error) begin
        if (address == ADDR_CTRL && data[0])
          ready_low_armed = 1'b0;
        model.register_write_begin(address, data, cycle);
      end
      apb_transfer(1'b1, address, data, unused, error);
      if (error !== expect_error)
        fail($sformatf("write of %08h to %s ended with pslverr %0b, expected %0b", data, register_name(address),
                       error, expect_error));
      if (!expect_error) begin
        model.register_write_end(address, data, error, cycle);
        if (address == ADDR_CTRL && !data[0] && !error) begin
          ready_low_armed = 1'b1;
          ready_low_from = cycle + 4;
        end
      end
    endtask

    task reg_write(input bit [11:0] address, input bit [31:0] data);
      bit error;
      reg_write_expect(address, data, !model.register_writable(address), error);
    endtask

    task reg_read(input bit [11:0] address, output bit [31:0] value, output bit error);
      apb_transfer(1'b0, address, '0, value, error);
    endtask

    task reg_check(input bit [11:0] address);
      bit [31:0] value;
      bit [31:0] expected;
      bit known;
      bit error;
      reg_read(address, value, error);
      if (error !== !model.register_mapped(address))
        fail($sformatf("read of %s ended with pslverr %0b", register_name(address), error));
      model.register_expected(address, expected, known);
      if (!error && known && value !== expected)
        fail($sformatf("%s reads %08h, expected %08h", register_name(address), value, expected));
    endtask

    task check_counters();
      for (bit [11:0] address = ADDR_IN_CELLS0; address <= ADDR_DROP_LINK_DISABLED; address += 4)
        reg_check(address);
      for (int n = 0; n < NUM_LINKS; n++)
        reg_check(ADDR_COPIES0 + 12'(4 * n));
    endtask

    task check_registers();
      reg_check(ADDR_ID);
      reg_check(ADDR_CTRL);
      reg_check(ADDR_LINK_EN);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_TBL_INDEX);
      check_counters();
    endtask

    task check_status_busy();
      bit [31:0] value;
      bit error;
      reg_read(ADDR_STATUS, value, error);
      if (error || value[31:17] != 0 || value[15:9] != 0 || value[8:0] > 9'd256)
        fail($sformatf("STATUS reads %08h (pslverr %0b) during traffic", value, error));
    endtask

    task wait_core_ready();
      bit [31:0] value;
      bit error = 1'b1;
      int tries = 0;
      while (error) begin
        reg_read(ADDR_ID, value, error);
        if (++tries > 40) begin
          fail("the core never answered an APB access after reset");
          return;
        end
      end
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %08h", value));
    endtask

    // table
    task table_write(input int group, input bit [31:0] entry);
      reg_write(ADDR_TBL_INDEX, 32'(group));
      reg_write(ADDR_TBL_DATA, entry);
      if (!group_taken[group])
        group_taken[group] = 1'b1;
      if (!(group inside {written_group}))
        written_group.push_back(group);
    endtask

    task table_check(input int group);
      reg_write(ADDR_TBL_INDEX, 32'(group));
      reg_check(ADDR_TBL_DATA);
    endtask

    function int fresh_group();
      int group;
      do
        group = $urandom_range(NUM_GROUPS - 1);
      while (group_taken[group]);
      group_taken[group] = 1'b1;
      return group;
    endfunction

    function bit [31:0] entry_for_set(int set);
      bit [7:0] links = set_links(set);
      int first = -1;
      int second = -1;
      bit swap = 1'($urandom);
      for (int n = 0; n < NUM_LINKS; n++)
        if (links[n]) begin
          if (first < 0)
            first = n;
          else
            second = n;
        end
      if (second < 0) begin
        if (swap)
          return make_entry(1'b0, $urandom_range(7), 11'($urandom), 1'b1, first, 11'($urandom));
        return make_entry(1'b1, first, 11'($urandom), 1'b0, $urandom_range(7), 11'($urandom));
      end
      if (swap)
        return make_entry(1'b1, second, 11'($urandom), 1'b1, first, 11'($urandom));
      return make_entry(1'b1, first, 11'($urandom), 1'b1, second, 11'($urandom));
    endfunction

    task configure_sets(input int per_set, input int first_set = 0, input int last_set = NUM_SETS - 1);
      for (int set = first_set; set <= last_set; set++)
        for (int k = 0; k < per_set; k++) begin
          int group = fresh_group();
          table_write(group, entry_for_set(set));
          set_group[set] = {set_group[set], group};
        end
    endtask

    function void choices_clear();
      choice_group.delete();
      choice_weight.delete();
      choice_total = 0;
    endfunction

    function void add_choice(int group, int weight);
      choice_group.push_back(group);
      choice_weight.push_back(weight);
      choice_total += weight;
    endfunction

    function void choose_sets(int single_weight, int pair_weight, int favoured_link = -1, int favour = 1);
      for (int set = 0; set < NUM_SETS; set++) begin
        int weight = (set < NUM_LINKS) ? single_weight : pair_weight;
        if (favoured_link >= 0 && set_links(set)[favoured_link])
          weight *= favour;
        for (int k = 0; k < set_group[set].size(); k++)
          add_choice(set_group[set][k], weight);
      end
    endfunction

    // traffic flow tasks
    task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    task start_traffic();
      traffic_on[0] = 1'b1;
      traffic_on[1] = 1'b1;
    endtask

    task stop_traffic();
      traffic_on[0] = 1'b0;
      traffic_on[1] = 1'b0;
    endtask

    function bit ingress_idle();
      return stimulus[0].size() == 0 && stimulus[1].size() == 0 && model.expected_beat[0] == 0
             && model.expected_beat[1] == 0;
    endfunction

    task drain(input int timeout = 30000);
      longint start = cycle;
      int quiet = 0;
      stop_traffic();
      while (quiet < 40) begin
        @(posedge clk);
        if (ingress_idle() && model.pending() == 0 && !egr_busy[0] && !egr_busy[1])
          quiet++;
        else
          quiet = 0;
        if (cycle - start > timeout) begin
          fail($sformatf("drain: %0d cells still owed a copy after %0d cycles", model.pending(), timeout));
          model.describe_pending(8);
          break;
        end
      end
      model.resolve_drained();
    endtask

    task wait_idle(input int cycles, input int timeout = 20000);
      longint start = cycle;
      int quiet = 0;
      while (quiet < cycles) begin
        @(posedge clk);
        if (ingress_idle() && model.in_flight() == 0 && !egr_busy[0] && !egr_busy[1])
          quiet++;
        else
          quiet = 0;
        if (cycle - start > timeout) begin
          fail($sformatf("no idle period of %0d cycles within %0d cycles", cycles, timeout));
          model.describe_pending(8);
          return;
        end
      end
    endtask

    task start_up();
      repeat (3)
        apb_edge();
      apb_reset(1'b0);
      wait (reset_hold == 0 && !in_reset);
      wait_core_ready();
    endtask

    task enable_ingress();
      reg_write(ADDR_CTRL, 32'h1);
    endtask

    task measure(input int window, input bit egress, output real gbps, output real start_ns,
                           output real end_ns);
      longint first;
      while (cycle % 4 != 0)
        @(posedge clk);
      first = egress ? copies_started : cells_started;
      start_ns = $realtime;
      wait_cycles(window);
      end_ns = $realtime;
      gbps = real'((egress ? copies_started : cells_started) - first) * 1024.0 * 0.9 / real'(window);
    endtask

    // tests
    task run_workload();
      real gbps;
      real start_ns;
      real end_ns;
      start_up();
      configure_sets(1);
      choose_sets(7, 2);
      txq_setup(4, 2, 6);
      txq_fill();
      enable_ingress();
      start_traffic();
      wait_cycles(3000);
      check_status_busy();
      measure(4000, 1'b1, gbps, start_ns, end_ns);
      $display("FIGURE egress_gbps %.1f", gbps);
      $display("FIGURE workload_start_ns %.1f", start_ns);
      $display("FIGURE workload_end_ns %.1f", end_ns);
      drain();
      check_registers();
    endtask

    task run_fanout_one();
      real gbps;
      real start_ns;
      real end_ns;
      start_up();
      configure_sets(1, 0, NUM_LINKS - 1);
      choose_sets(1, 0);
      traffic_mode = MODE_ROUND_ROBIN;
      txq_setup(4, 2, 6);
      txq_fill();
      enable_ingress();
      start_traffic();
      wait_cycles(1500);
      measure(4000, 1'b0, gbps, start_ns, end_ns);
      $display("FIGURE ingress_gbps %.1f", gbps);
      measure(400, 1'b1, gbps, start_ns, end_ns);
      $display("egress during fanout one: %.1f Gb/s", gbps);
      drain();
      check_registers();
    endtask

    task run_latency();
      start_up();
      configure_sets(1);
      txq_setup(4, 2, 6);
      txq_fill();
      enable_ingress();
      track_latency = 1'b1;
      for (int port = 0; port < 2; port++)
        for (int offset = 0; offset < 8; offset++)
          for (int kind = 0; kind < 2; kind++) begin
            int set = kind ? NUM_LINKS + $urandom_range(NUM_SETS - NUM_LINKS - 1) : $urandom_range(NUM_LINKS - 1);
            int unsigned id;
            longint start;
            wait_idle(40 + $urandom_range(8));
            while (cycle % 8 != offset)
              @(posedge clk);
            id = push_cell(port, set_group[set][0], FAULT_NONE, 0);
            start = cycle;
            while (latency_last_id != id && cycle - start < 200)
              @(posedge clk);
            if (latency_last_id != id)
              fail($sformatf("lone cell %0d on port %0d never reached the egress", id, port));
          end
      $display("FIGURE lone_cell_latency_cycles %0d", latency_worst);
      if (latency_worst > 20)
        fail($sformatf("lone cell latency %0d cycles, over the bound of 20", latency_worst));
      if (latency_cells != 32)
        fail($sformatf("latency measured on %0d cells, expected 32", latency_cells));
      track_latency = 1'b0;
      round_robin_sweep();
      drain();
      check_registers();
    endtask

    // a lone pair cell after a copy on link last: both branches are eligible in one decision, and
    // the first copy goes to the branch link that follows last in round robin
    task round_robin_sweep();
      for (int last = 0; last < NUM_LINKS; last++)
        for (int set = NUM_LINKS; set < NUM_SETS; set++) begin
          bit [7:0] links = set_links(set);
          int expected = -1;
          int unsigned id;
          wait_idle(12);
          void'(push_cell(last % 2, set_group[last][0], FAULT_NONE, 0));
          wait_idle(12);
          for (int step = 1; step <= NUM_LINKS && expected < 0; step++)
            if (links[(last + step) % NUM_LINKS])
              expected = (last + step) % NUM_LINKS;
          watch_first_link = -1;
          id = push_cell(set % 2, set_group[set][0], FAULT_NONE, 0);
          watch_id = id;
          wait_idle(12);
          if (watch_first_link != expected)
            fail($sformatf("pair cell %0d (links %08b) after a copy on link %0d went first to link %0d, expected %0d",
                           id, links, last, watch_first_link, expected));
        end
    endtask

    task register_map_checks();
      bit [11:0] read_only [] = '{ADDR_ID, ADDR_STATUS, ADDR_IN_CELLS0, ADDR_IN_CELLS1, ADDR_DROP_FRAMING,
                                   ADDR_DROP_CRC, ADDR_DROP_PARITY, ADDR_DROP_LINK_DISABLED, ADDR_COPIES0,
                                   ADDR_COPIES0 + 12'h01C};
      bit [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h124, 12'h13C, 12'h160, 12'h200,
                                 12'h414, 12'h800, 12'hFFC};
      bit error;
      foreach (read_only[i])
        reg_write_expect(read_only[i], $urandom, 1'b1, error);
      foreach (unmapped[i]) begin
        reg_check(unmapped[i]);
        reg_write_expect(unmapped[i], $urandom, 1'b1, error);
      end
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_LINK_EN, 32'hA5A5_A55A);
      reg_check(ADDR_LINK_EN);
      reg_write(ADDR_LINK_EN, 32'h0000_00FF);
      reg_write(ADDR_TBL_INDEX, 32'hFFFF_FAAB);
      reg_check(ADDR_TBL_INDEX);
      reg_write(ADDR_TBL_INDEX, 32'h0);
      check_registers();
    endtask

    task run_idle();
      real start_ns;
      start_up();
      check_registers();
      register_map_checks();
      configure_sets(1, 0, NUM_LINKS + 6);
      choose_sets(1, 1);
      txq_setup(3, 2, 8);
      txq_fill();
      enable_ingress();
      cells_left = '{30, 30};
      start_traffic();
      wait_cycles(200);
      drain();
      wait_idle(50);
      start_ns = $realtime;
      for (int i = 0; i < 12000; i++) begin
        @(posedge clk);
        if (egr_valid !== 2'b00)
          fail("egress active in the idle window");
      end
      $display("FIGURE idle_start_ns %.1f", start_ns);
      $display("FIGURE idle_end_ns %.1f", $realtime);
      check_registers();
      foreach (written_group[i])
        table_check(written_group[i]);
      cells_left = '{20, 20};
      start_traffic();
      wait_cycles(100);
      drain();
      check_registers();
    endtask

    task run_table();
      int corner [] = '{0, 1, 2, 3, 12'h1FE, 12'h1FF, 12'h200, 12'h201, 12'h3FE, 12'h3FF, 12'h400, 12'h401, 12'h5FF,
                        12'h600, 12'h7FE, 12'h7FF};
      int readback [$];
      int parity_group [$];
      int no_branch_group [$];
      int same_link_group [$];
      int race;
      int neighbour;
      bit [31:0] race_entry [2];
      bit [31:0] neighbour_entry [2];
      start_up();

      foreach (corner[i]) begin
        group_taken[corner[i]] = 1'b1;
        readback.push_back(corner[i]);
      end
      for (int i = 0; i < 48; i++)
        readback.push_back(fresh_group());
      foreach (readback[i])
        table_write(readback[i], $urandom);
      foreach (readback[i])
        table_check(readback[i]);
      for (int i = 0; i < readback.size(); i += 2)
        table_write(readback[i], $urandom);
      foreach (readback[i])
        table_check(readback[i]);

      configure_sets(1);
      for (int i = 0; i < 4; i++) begin
        int group = fresh_group();
        bit [31:0] entry = entry_for_set($urandom_range(NUM_SETS - 1));
        entry ^= 32'(1) << $urandom_range(31);
        table_write(group, entry);
        parity_group.push_back(group);
      end
      for (int i = 0; i < 3; i++) begin
        int group = fresh_group();
        table_write(group, make_entry(1'b0, $urandom_range(7), 11'($urandom), 1'b0, $urandom_range(7),
                                      11'($urandom)));
        no_branch_group.push_back(group);
      end
      for (int i = 0; i < 3; i++) begin
        int group = fresh_group();
        int link = $urandom_range(7);
        table_write(group, make_entry(1'b1, link, 11'($urandom), 1'b1, link, 11'($urandom)));
        same_link_group.push_back(group);
      end
      choose_sets(1, 1);
      foreach (parity_group[i])
        add_choice(parity_group[i], 5);
      foreach (no_branch_group[i])
        add_choice(no_branch_group[i], 6);
      foreach (same_link_group[i])
        add_choice(same_link_group[i], 6);
      txq_setup(4, 2, 6);
      txq_fill();
      enable_ingress();
      cells_left = '{1100, 1100};
      start_traffic();
      wait (cells_left[0] == 0 && cells_left[1] == 0);
      drain();
      check_registers();
      $display("table outcome drops: parity %0d, no branch %0d, same link %0d", model.drop_parity,
               model.drop_no_branch, model.drop_same_link);
      if (model.drop_parity + model.drop_no_branch + model.drop_same_link < 1000)
        fail("fewer than 1000 table-error cells were sent");

      // a table write racing lookups of the same group and of its neighbour in the word
      do
        race = $urandom_range(NUM_GROUPS - 1) & ~1;
      while (group_taken[race] || group_taken[race | 1]);
      neighbour = race | 1;
      group_taken[race] = 1'b1;
      group_taken[neighbour] = 1'b1;
      race_entry[0] = make_entry(1'b1, 1, 11'($urandom), 1'b1, 4, 11'($urandom));
      race_entry[1] = make_entry(1'b0, 0, 11'($urandom), 1'b1, 6, 11'($urandom));
      neighbour_entry[0] = make_entry(1'b1, 0, 11'($urandom), 1'b0, 0, 11'($urandom));
      neighbour_entry[1] = make_entry(1'b1, 3, 11'($urandom), 1'b1, 2, 11'($urandom));
      table_write(race, race_entry[0]);
      table_write(neighbour, neighbour_entry[0]);
      choices_clear();
      add_choice(race, 3);
      add_choice(neighbour, 1);
      gap_percent = '{100, 100};
      gap_max = 7;
      cells_left = '{-1, -1};
      for (int round = 1; round <= 6; round++) begin
        start_traffic();
        wait_cycles(60);
        if (round % 3 == 0)
          table_write(neighbour, neighbour_entry[round % 2]);
        else
          table_write(race, race_entry[round % 2]);
        wait_cycles(60);
        drain();
        model.table_settle(race, model.table_entry[race]);
        model.table_settle(neighbour, model.table_entry[neighbour]);
      end
      table_check(race);
      table_check(neighbour);
      foreach (readback[i])
        table_check(readback[i]);
      check_registers();
    endtask

    task run_errors();
      start_up();
      configure_sets(1);
      choose_sets(1, 1);
      for (int i = 0; i < 2; i++) begin
        int group = fresh_group();
        bit [31:0] entry = entry_for_set($urandom_range(NUM_SETS - 1));
        entry[31] ^= 1'b1;
        table_write(group, entry);
        add_choice(group, 2);
      end
      txq_setup(4, 2, 6);
      txq_fill();
      enable_ingress();
      fault_percent = 12;
      gap_percent = '{25, 25};
      inner_gap_percent = 10;
      gap_max = 4;
      start_traffic();
      for (int i = 0; i < 6; i++) begin
        wait_cycles(1000);
        check_status_busy();
      end
      drain();
      check_registers();
      $display("drops: framing %0d, crc %0d, reserved %0d, parity %0d", model.drop_framing, model.drop_crc,
               model.drop_reserved, model.drop_parity);
      if (model.drop_framing < 20 || model.drop_crc < 20 || model.drop_reserved < 20)
        fail("too few injected errors of some kind");
    endtask

    task run_full_buffer();
      bit [31:0] value;
      bit error;
      longint start;
      int link = 0;
      start_up();
      configure_sets(1);
      choose_sets(1, 1);
      txq_setup(0, 0, 0);
      txq_auto = 1'b0;
      enable_ingress();
      cells_left = '{230, 230};
      start_traffic();
      start = cycle;
      while (!(stalled_cycles[0] >= 200 && stalled_cycles[1] >= 200)) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          fail("the buffer never filled with both ports waiting");
          break;
        end
      end
      if (model.resident != NUM_SLOTS)
        fail($sformatf("both ports wait with %0d cells in the buffer, expected %0d", model.resident, NUM_SLOTS));
      reg_read(ADDR_STATUS, value, error);
      if (error || value !== 32'h0000_0000)
        fail($sformatf("STATUS reads %08h with the buffer full, expected 00000000", value));

      // credits one at a time
      start = cycle;
      while (model.pending() > 0 || !ingress_idle() || cells_left[0] != 0 || cells_left[1] != 0) begin
        longint copies = copies_started;
        longint asked;
        @(posedge clk);
        asked = cycle;
        link = (link + 1) % NUM_LINKS;
        if (model.credits_unused(link) == 0 && model.owes_link(link)) begin
          credit_extra[link] = 1;
          while (copies_started == copies && cycle - asked < 40)
            @(posedge clk);
        end
        if (cycle - start > 60000) begin
          fail("credits one at a time: the buffer did not drain");
          model.describe_pending(8);
          break;
        end
      end
      txq_setup(4, 2, 6);
      txq_auto = 1'b1;
      txq_fill();
      drain();
      check_registers();
    endtask

    task run_link_disable();
      start_up();
      configure_sets(1);
      choose_sets(2, 1, 6, 4);
      txq_setup(4, 2, 6);
      txq_fill();
      enable_ingress();
      gap_percent = '{10, 10};
      start_traffic();
      wait_cycles(1500);
      reg_write(ADDR_LINK_EN, 32'hBF);
      wait_cycles(10000);
      drain();
      check_registers();
      $display("link 6 disabled: %0d branches dropped", model.drop_link_disabled);
      if (model.drop_link_disabled < 500)
        fail("fewer than 500 branches reached a head for the disabled link");
      reg_write(ADDR_LINK_EN, 32'hFF);
      start_traffic();
      wait_cycles(1500);
      drain();
      check_registers();

      // half the links off at a time, chosen by one bit of the link index, so that every pair set
      // loses its lo branch alone in one round and its hi branch alone in another
      for (int index_bit = 0; index_bit < 3; index_bit++)
        for (int value = 0; value < 2; value++) begin
          bit [7:0] enable = '0;
          int unsigned dropped = model.drop_link_disabled;
          for (int n = 0; n < NUM_LINKS; n++)
            enable[n] = ((n >> index_bit) & 1) != value;
          reg_write(ADDR_LINK_EN, 32'(enable));
          start_traffic();
          wait_cycles(1200);
          drain();
          check_registers();
          if (model.drop_link_disabled - dropped < 100)
            fail($sformatf("LINK_EN %02h: only %0d branches dropped", enable, model.drop_link_disabled - dropped));
        end
      reg_write(ADDR_LINK_EN, 32'hFF);
      start_traffic();
      wait_cycles(1000);
      drain();
      check_registers();
    endtask

    task credit_audit(input string label = "");
      int count [NUM_LINKS];
      string wrong = "";
      longint last;
      foreach (txq_hold[n])
        txq_hold[n] = 1'b1;
      for (int n = 0; n < NUM_LINKS; n++) begin
        count[n] = model.copies[n];
        for (int k = 0; k < txq_depth[n] + 2; k++)
          void'(push_cell(k % 2, set_group[n][0], FAULT_NONE, 0));
      end
      last = copies_started;
      for (int quiet = 0; quiet < 150; quiet++) begin
        @(posedge clk);
        if (copies_started != last || !ingress_idle()) begin
          last = copies_started;
          quiet = 0;
        end
      end
      for (int n = 0; n < NUM_LINKS; n++)
        if (model.copies[n] - count[n] != txq_depth[n])
          wrong = {wrong, (wrong == "") ? "" : ", ", $sformatf("link %0d sent %0d copies on %0d credits", n,
                                                              model.copies[n] - count[n], txq_depth[n])};
      if (wrong != "")
        fail({label, wrong});
      foreach (txq_hold[n])
        txq_hold[n] = 1'b0;
    endtask

    task restart_after_reset();
      wait_core_ready();
      check_registers();
      txq_fill();
      enable_ingress();
    endtask

    task run_core_reset();
      bit error;
      bit [31:0] value;
      start_up();
      table_write(0, entry_for_set(3));
      set_group[3].push_back(0);
      configure_sets(1);
      choose_sets(1, 1);
      txq_setup(3, 2, 10);
      txq_depth[0] = 36;
      txq_depth[5] = 1;
      txq_fill();
      enable_ingress();
      start_traffic();
      wait_cycles(1500);

      // four cycles of core reset in mid-traffic, with credit pulses that must be ignored
      credit_noise = 1'b1;
      core_reset_pulse(4);
      credit_noise = 1'b0;
      reg_write_expect(ADDR_CTRL, 32'h1, 1'b1, error);
      restart_after_reset();
      credit_audit();
      start_traffic();
      wait_cycles(1500);
      drain();
      check_registers();

      // core reset in the middle of a table write
      for (int k = 0; k < 4; k++) begin
        int group = written_group[1 + $urandom_range(written_group.size() - 2)];
        bit [31:0] previous = model.table_entry[group];
        bit [31:0] entry = entry_for_set($urandom_range(NUM_SETS - 1));
        bit [31:0] unused;
        reg_write(ADDR_TBL_INDEX, 32'(group));
        fork
          apb_transfer(1'b1, ADDR_TBL_DATA, entry, unused, error);
          begin
            // the pin can still hold the last transfer's enable here, so wait for its edge
            @(posedge apb_penable);
            repeat (1 + 4 * k)
              @(posedge clk);
            core_reset_pulse(4);
          end
        join
        wait_core_ready();
        reg_check(ADDR_TBL_INDEX);
        reg_write(ADDR_TBL_INDEX, 32'(group));
        reg_read(ADDR_TBL_DATA, value, error);
        if (error || (value !== entry && value !== previous))
          fail($sformatf("group 0x%03h reads %08h after a reset in its write of %08h (was %08h)", group, value,
                         entry, previous));
        model.table_settle(group, value);
        foreach (written_group[i])
          table_check(written_group[i]);
      end

      // an access while the core is held in reset
      fork
        begin
          @(posedge clk);
          reset_hold = 60;
        end
        begin
          wait (in_reset);
          repeat (5)
            @(posedge clk);
          reg_write_expect(ADDR_LINK_EN, 32'h0F, 1'b1, error);
        end
      join
      wait (!in_reset);
      restart_after_reset();
      start_traffic();
      wait_cycles(1000);
      drain();
      check_registers();

      // a reset while idle and gated
      reg_write(ADDR_LINK_EN, 32'h3C);
      reg_write(ADDR_TBL_INDEX, 32'h5);
      wait_cycles(300);
      core_reset_pulse(4);
      restart_after_reset();
      foreach (written_group[i])
        table_check(written_group[i]);
      start_traffic();
      wait_cycles(1000);
      drain();
      check_registers();
    endtask

    // per-link queue depths from 3 to 8, a different spread for each reset
    function void reset_depths(int shape);
      for (int n = 0; n < NUM_LINKS; n++) begin
        txq_depth[n] = 3 + (n + 5 * shape) % 6;
        txq_delay_min[n] = 2;
        txq_delay_max[n] = 6;
        txq_hold[n] = 1'b0;
      end
    endfunction

    // The transmit queues return their whole depth from the first cycle with rst_n high, while the
    // core reset is still being released, and pulse in the last low cycles, which must not count.
    task run_reset_credits();
      int low_cycles [] = '{1, 2, 5, 40, 1};
      int late_pulses [] = '{1, 0, 3, 4, 0};
      bit noise [] = '{0, 0, 0, 1, 0};
      reset_depths(0);
      txq_fill_at_release = 1'b1;
      start_up();
      configure_sets(1, 0, NUM_LINKS - 1);
      enable_ingress();
      credit_audit("after the power-on reset: ");

      foreach (low_cycles[i]) begin
        reset_depths(i + 1);
        reset_late_pulses = late_pulses[i];
        credit_noise = noise[i];
        core_reset_pulse(low_cycles[i]);
        reset_late_pulses = 0;
        credit_noise = 1'b0;
        wait_core_ready();
        enable_ingress();
        credit_audit($sformatf("after rst_n low for %0d cycles, pulsed in the last %0d: ", low_cycles[i],
                               late_pulses[i]));
      end

      txq_fill_at_release = 1'b0;
      foreach (credit_extra[n])
        credit_extra[n] = 1;
      drain();
      check_registers();
    endtask

    // apb reset in the middle of an access, then an access in the first cycle after it
    task apb_reset_during(input bit write, input bit [11:0] address, input bit [31:0] data,
                                    input int after, input bit [11:0] next_address, input bit [31:0] next_data,
                                    output bit next_error);
      bit [31:0] unused;
      bit done;
      apb_edge();
      apb_setup(write, address, data);
      apb_edge();
      apb_enable();
      repeat (after)
        apb_edge();
      apb_reset(1'b1);
      apb_idle();
      repeat (2)
        apb_edge();
      apb_reset(1'b0);
      apb_setup(1'b1, next_address, next_data);
      apb_edge();
      apb_enable();
      apb_wait_ready(unused, next_error, done);
      apb_edge();
      apb_idle();
      if (next_error !== 1'b1)
        fail($sformatf("write to %s in the first cycle after an APB reset ended without pslverr",
                       register_name(next_address)));
    endtask

    task run_apb_reset();
      bit error;
      bit [31:0] value;
      int spare;
      bit [31:0] spare_entry [2];
      start_up();
      configure_sets(1);
      choose_sets(1, 1);
      txq_setup(4, 2, 6);
      txq_fill();
      enable_ingress();
      gap_percent = '{20, 20};
      start_traffic();
      wait_cycles(800);

      reg_write(ADDR_TBL_INDEX, 32'd5);
      apb_reset_during(1'b1, ADDR_TBL_INDEX, 32'd9, 1, ADDR_LINK_EN, 32'h00, error);
      reg_read(ADDR_TBL_INDEX, value, error);
      if (error || (value !== 32'd5 && value !== 32'd9))
        fail($sformatf("TBL_INDEX reads %08h after an APB reset in its write of 9 (was 5)", value));
      model.table_index = value[10:0];
      reg_check(ADDR_LINK_EN);
      reg_check(ADDR_CTRL);
      reg_check(ADDR_ID);
      wait_cycles(500);

      apb_reset_during(1'b0, ADDR_COPIES0, '0, 2, ADDR_CTRL, 32'h0, error);
      reg_check(ADDR_CTRL);
      check_status_busy();
      wait_cycles(500);

      spare = fresh_group();
      spare_entry[0] = entry_for_set(5);
      spare_entry[1] = entry_for_set(20);
      table_write(spare, spare_entry[0]);
      reg_write(ADDR_TBL_INDEX, 32'(spare));
      apb_reset_during(1'b1, ADDR_TBL_DATA, spare_entry[1], 3, ADDR_TBL_INDEX, 32'h0, error);
      reg_check(ADDR_TBL_INDEX);
      reg_read(ADDR_TBL_DATA, value, error);
      if (error || (value !== spare_entry[0] && value !== spare_entry[1]))
        fail($sformatf("group 0x%03h reads %08h after an APB reset in its write", spare, value));
      model.table_settle(spare, value);
      wait_cycles(1000);
      drain();
      check_registers();
    endtask

    // Returns at the clk edge that first samples rst_n low, the phase-th clk edge (from 0) after a
    // rising edge of apb_pclk. An edge that meets apb_pclk's exactly is passed over. The edge
    // times are kept in picoseconds by the clock process, because Verilator 5.046 drops the
    // fraction of $realtime inside an integer cast.
    task reset_in_phase(input int phase, input int low_cycles, output real lag_ns);
      longint period_ps = longint'(int'(period_ns * 1000.0));
      longint apb_start_ps = longint'(APB_START_NS * 1000.0);
      longint apb_period_ps = longint'(APB_PERIOD_NS * 1000.0);
      forever begin
        longint next_ps;
        longint position;
        @(posedge clk);
        next_ps = clk_rise_ps + period_ps;
        position = (next_ps - apb_start_ps) % apb_period_ps;
        if (position != 0 && position / period_ps == phase) begin
          lag_ns = real'(position) / 1000.0;
          break;
        end
      end
      reset_hold = low_cycles;
      @(posedge clk);
    endtask

    task race_check_entry(input int group, input string label);
      bit [31:0] value;
      bit error;
      reg_read(ADDR_TBL_DATA, value, error);
      if (error || value !== model.table_entry[group]) begin
        fail($sformatf("%s: group %0d reads %08h (pslverr %0b), expected %08h unchanged", label, group, value,
                       error, model.table_entry[group]));
        table_write(group, model.table_entry[group]);
      end
    endtask

    // One access to TBL_DATA begins offset apb_pclk cycles after the edge that samples a short
    // rst_n low, so it must end with pslverr and leave TBL_INDEX and the table alone. TBL_INDEX
    // holds race_group before, and a write that slipped through would land there or in group 0.
    task reset_race_case(input int phase, input int offset, input int low_cycles, input bit write,
                         input int race_group, output bit refused, output real lag_ns);
      string label;
      string access = write ? "write" : "read";
      bit [31:0] entry = make_entry(1'b1, $urandom_range(7), 11'($urandom), 1'b0, 0, 11'($urandom));
      bit [31:0] value;
      bit error;
      bit done;
      apb_edge();
      reset_in_phase(phase, low_cycles, lag_ns);
      #(APB_PERIOD_NS * offset);
      apb_setup(write, ADDR_TBL_DATA, entry);
      apb_edge();
      apb_enable();
      apb_wait_ready(value, error, done);
      apb_edge();
      apb_idle();
      label = $sformatf("%s of TBL_DATA begun %.1f ns (offset %0d) after rst_n low for %0d cycles in phase %0d",
                        access, APB_PERIOD_NS * offset, offset, low_cycles, phase);
      label = {label, $sformatf(" (%.3f ns after apb_pclk rose)", lag_ns)};
      refused = done && error === 1'b1;
      if (done && error !== 1'b1)
        fail($sformatf("%s ended with pslverr %0b, expected 1", label, error));

      wait (!in_reset);
      wait_core_ready();
      reg_read(ADDR_TBL_INDEX, value, error);
      if (error || value !== 32'd0)
        fail($sformatf("%s: TBL_INDEX reads %08h (pslverr %0b) after the reset, expected 00000000", label, value,
                       error));
      if (value !== 32'd0)
        reg_write(ADDR_TBL_INDEX, 32'd0);
      race_check_entry(0, label);
      reg_write(ADDR_TBL_INDEX, 32'(race_group));
      race_check_entry(race_group, label);
    endtask

    task run_reset_race();
      int race_group = 500;
      int phases = int'($floor(APB_PERIOD_NS / period_ns));
      int low_cycles [] = '{1, 1, 4, 8};
      bit write [] = '{1, 0, 1, 1};
      start_up();
      table_write(0, entry_for_set(2));
      table_write(race_group, entry_for_set(NUM_LINKS + 9));
      reg_write(ADDR_TBL_INDEX, 32'(race_group));

      foreach (low_cycles[i])
        for (int phase = 0; phase < phases; phase++) begin
          string access = write[i] ? "write" : "read";
          string refused_at = "";
          string taken_at = "";
          real lag_ns;
          for (int offset = 0; offset <= 5; offset++) begin
            bit refused;
            reset_race_case(phase, offset, low_cycles[i], write[i], race_group, refused, lag_ns);
            if (refused)
              refused_at = {refused_at, $sformatf(" %0d", offset)};
            else
              taken_at = {taken_at, $sformatf(" %0d", offset)};
          end
          $display("reset race: %s, rst_n low %0d cycles, phase %0d (%.3f ns): refused at offsets%s, taken at%s",
                   access, low_cycles[i], phase, lag_ns, refused_at, taken_at);
        end

      check_registers();
      table_check(0);
      table_check(race_group);
    endtask

    task run_order();
      start_up();
      configure_sets(2);
      choose_sets(1, 3);
      for (int n = 0; n < NUM_LINKS; n++) begin
        txq_depth[n] = 1 + n % 3;
        txq_delay_min[n] = 2 + 9 * n;
        txq_delay_max[n] = 6 + 9 * n;
        txq_hold[n] = 1'b0;
      end
      txq_fill();
      enable_ingress();
      gap_percent = '{30, 30};
      start_traffic();
      for (int phase = 0; phase < 4; phase++) begin
        wait_cycles(3000);
        for (int n = 0; n < NUM_LINKS; n++) begin
          txq_delay_min[n] = 2 + 9 * ((n + 3 * phase) % NUM_LINKS);
          txq_delay_max[n] = txq_delay_min[n] + 6;
        end
      end
      drain();
      check_registers();

      // heads left waiting past half the stamp range must still go first
      aged_round(1'b0);

      // queues built up across the wrap of the stamp counter
      while (cycle < (longint'(1) << mre_pkg::STAMP_WIDTH) - 4000)
        @(posedge clk);
      start_traffic();
      wait_cycles(8000);
      drain();
      check_registers();

      aged_round(1'b1);
      check_registers();
    endtask

    // Every link is held without credit while one cell waits in each single queue (or each pair
    // queue) for half the stamp range, and newer cells then arrive in the other kind of queue. The
    // credits given next must go to the old heads first, each link's in its own order.
    task aged_round(input bit pairs_old);
      int aged_wait = (1 << (mre_pkg::STAMP_WIDTH - 1)) + 300;
      int unsigned old_id [$];
      int unsigned new_id [$];
      int first_set = pairs_old ? NUM_LINKS : 0;
      int last_set = pairs_old ? NUM_SETS - 1 : NUM_LINKS - 1;
      foreach (txq_hold[n])
        txq_hold[n] = 1'b1;
      wait_cycles(100);
      for (int n = 0; n < NUM_LINKS; n++)
        for (int k = model.credits_unused(n); k > 0; k--)
          void'(push_cell(k % 2, set_group[n][0], FAULT_NONE, 0));
      wait_idle(20);
      for (int n = 0; n < NUM_LINKS; n++)
        if (model.credits_unused(n) != 0)
          fail($sformatf("link %0d still holds credits before the aged-head case", n));

      for (int set = first_set; set <= last_set; set++)
        old_id.push_back(push_cell(set % 2, set_group[set][0], FAULT_NONE, 0));
      wait_cycles(aged_wait);
      for (int set = 0; set < NUM_SETS; set++)
        if (set < first_set || set > last_set || !pairs_old)
          new_id.push_back(push_cell(set % 2, set_group[set][set_group[set].size() - 1], FAULT_NONE, 0));
      wait_cycles(80);

      // a single queue's old head needs one credit, the seven pair heads of a link seven, and the
      // two buses take 56 grants in 112 cycles
      foreach (credit_extra[n])
        credit_extra[n] = pairs_old ? NUM_LINKS - 1 : 1;
      wait_cycles(pairs_old ? 400 : 120);
      foreach (old_id[i])
        if (model.cells.exists(old_id[i]))
          fail($sformatf("aged cell %0d still owes a copy after the credits for the old heads", old_id[i]));
      foreach (new_id[i])
        if (model.cells.exists(new_id[i]) && model.cells[new_id[i]].sent != 0)
          fail($sformatf("newer cell %0d left before the aged heads of its links", new_id[i]));
      foreach (txq_hold[n])
        txq_hold[n] = 1'b0;
      drain();
    endtask

    task run(string name);
      case (name)
        "workload": run_workload();
        "fanout_one": run_fanout_one();
        "latency": run_latency();
        "idle": run_idle();
        "table": run_table();
        "errors": run_errors();
        "full_buffer": run_full_buffer();
        "link_disable": run_link_disable();
        "core_reset": run_core_reset();
        "apb_reset": run_apb_reset();
        "order": run_order();
        "reset_credits": run_reset_credits();
        "reset_race": run_reset_race();
        "reset_release": begin
          run_reset_credits();
          run_reset_race();
        end
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  function automatic void finish_test();
    $display("FIGURE cycles %0d", cycle);
    if (model.errors > 0)
      $display("BENCH FAIL: test %s, %0d errors", test_name, model.errors);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  initial begin : main
    process self;
    bench_tests tests;
    model = new();
    model.stamp_width = mre_pkg::STAMP_WIDTH;
    model.trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    self = process::self();
    self.srandom(seed + 1);
    if (test_name == "order")
      watchdog_cycles = 200000 + 2 * (longint'(1) << mre_pkg::STAMP_WIDTH);
    tests = new();
    tests.run(test_name);
    finish_test();
  end

endmodule
