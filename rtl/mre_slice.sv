module mre_slice
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  apb_pclk,
  input  logic                  apb_presetn,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out,

  input  logic                  ing0_valid,
  input  logic                  ing0_sop,
  input  logic [BEAT_WIDTH-1:0] ing0_data,
  output logic                  ing0_ready,
  input  logic                  ing1_valid,
  input  logic                  ing1_sop,
  input  logic [BEAT_WIDTH-1:0] ing1_data,
  output logic                  ing1_ready,

  output logic                  egr0_valid,
  output logic                  egr0_sop,
  output logic [2:0]            egr0_link,
  output logic [BEAT_WIDTH-1:0] egr0_data,
  output logic                  egr1_valid,
  output logic                  egr1_sop,
  output logic [2:0]            egr1_link,
  output logic [BEAT_WIDTH-1:0] egr1_data,
  input  logic [7:0]            crd_return,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr
);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // reset register tree
  logic       reset_sample;
  logic [2:0] reset_stretch;
  logic       reset_root;
  logic [1:0] reset_ingress;
  logic [1:0] reset_egress;
  logic       reset_storage;
  logic       reset_control;
  logic       reset_registers;
  logic       reset_common;
  logic       reset_credit;

  // the stretch holds core_rst for at least four cycles after a one-cycle rst_n pulse
  // the transmit queues leave reset with rst_n and return credits at once, so the credit counters
  // leave reset one edge after rst_n rises, ahead of the stretched core reset
  always_ff @(posedge clk) begin
    reset_sample <= ~rst_n;
    reset_credit <= ~rst_n;
    reset_stretch <= {reset_stretch[1:0], reset_sample};
    reset_root <= reset_sample | (|reset_stretch);
  end

  always_ff @(posedge clk) begin
    reset_ingress <= {2{reset_root}};
    reset_egress <= {2{reset_root}};
    reset_storage <= reset_root;
    reset_control <= reset_root;
    reset_registers <= reset_root;
    reset_common <= reset_root;
  end

  // phase and stamp counters
  logic [1:0]             phase;
  logic [STAMP_WIDTH-1:0] stamp_now;

  always_ff @(posedge clk) begin
    if (reset_common) begin
      phase <= 2'd0;
      stamp_now <= '0;
    end else begin
      phase <= phase + 2'd1;
      stamp_now <= stamp_now + 1'b1;
    end
  end

  // credit captures
  logic [NUM_LINKS-1:0] credit_return;

  always_ff @(posedge clk) begin
    credit_return <= crd_return;
  end

  // unit clock gates
  logic [1:0] ingress_clock_enable;
  logic [1:0] ingress_clk;
  logic       table_active;
  logic       storage_clk;
  logic [1:0] egress_active;
  logic [1:0] egress_clk;
  logic       registers_clock_enable;
  logic       registers_clk;
  logic       bridge_clock_enable;
  logic       bridge_clk;

  for (genvar i = 0; i < 2; i++) begin : g_ingress_gate
    mre_clock_gate gate (
      .clk        (clk),
      .enable     (ingress_clock_enable[i]),
      .test_enable(scan_en),
      .gated_clk  (ingress_clk[i])
    );
  end

  mre_clock_gate storage_gate (
    .clk        (clk),
    .enable     (table_active | reset_storage),
    .test_enable(scan_en),
    .gated_clk  (storage_clk)
  );

  for (genvar r = 0; r < 2; r++) begin : g_egress_gate
    mre_clock_gate gate (
      .clk        (clk),
      .enable     (egress_active[r] | reset_egress[r]),
      .test_enable(scan_en),
      .gated_clk  (egress_clk[r])
    );
  end

  mre_clock_gate registers_gate (
    .clk        (clk),
    .enable     (registers_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (registers_clk)
  );

  mre_clock_gate bridge_gate (
    .clk        (apb_pclk),
    .enable     (bridge_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (bridge_clk)
  );

  // ingress ports
  logic [1:0]                        port_valid;
  logic [1:0]                        port_sop;
  logic [1:0][BEAT_WIDTH-1:0]        port_data;
  logic [1:0]                        port_ready;
  logic                              ingress_enable;

  logic [1:0]                        alloc_valid;
  logic [1:0][SLOT_WIDTH-1:0]        alloc_slot;
  logic [1:0]                        alloc_take;
  logic [1:0]                        ing_release_valid;
  logic [1:0][SLOT_WIDTH-1:0]        ing_release_slot;

  logic [1:0]                        write_valid;
  logic [1:0][SLOT_WIDTH-1:0]        write_slot;
  logic [1:0][BEAT_WIDTH-1:0]        write_data;

  logic [1:0]                        lookup_valid;
  logic [1:0][GROUP_WIDTH-1:0]       lookup_group;
  logic [1:0]                        result_valid;
  logic                              result_parity_error;
  logic                              result_no_branch;
  logic                              result_same_link;
  logic [SET_WIDTH-1:0]              result_set;
  logic [GROUP_WIDTH-1:0]            result_group_lo;
  logic [GROUP_WIDTH-1:0]            result_group_hi;

  logic [1:0]                        enq_valid;
  logic [1:0][SET_WIDTH-1:0]         enq_set;
  logic [1:0][SLOT_WIDTH-1:0]        enq_slot;
  logic [1:0][STAMP_WIDTH-1:0]       enq_stamp;
  logic [1:0][GROUP_WIDTH-1:0]       enq_group_lo;
  logic [1:0][GROUP_WIDTH-1:0]       enq_group_hi;

  logic [1:0]                        count_cell;
  logic [1:0]                        count_framing;
  logic [1:0]                        count_crc;
  logic [1:0]                        count_reserved;
  logic [1:0]                        count_parity;
  logic [1:0]                        count_no_branch;
  logic [1:0]                        count_same_link;

  assign port_valid = {ing1_valid, ing0_valid};
  assign port_sop = {ing1_sop, ing0_sop};
  assign port_data = {ing1_data, ing0_data};
  assign ing0_ready = port_ready[0];
  assign ing1_ready = port_ready[1];

  for (genvar i = 0; i < 2; i++) begin : g_ingress
    mre_ingress #(
      .PORT(i)
    ) ingress (
      .clk                (clk),
      .gated_clk          (ingress_clk[i]),
      .core_rst           (reset_ingress[i]),
      .phase              (phase),
      .stamp_now          (stamp_now),
      .ingress_enable     (ingress_enable),
      .clock_enable       (ingress_clock_enable[i]),
      .port_valid         (port_valid[i]),
      .port_sop           (port_sop[i]),
      .port_data          (port_data[i]),
      .port_ready         (port_ready[i]),
      .alloc_valid        (alloc_valid[i]),
      .alloc_slot         (alloc_slot[i]),
      .alloc_take         (alloc_take[i]),
      .release_valid      (ing_release_valid[i]),
      .release_slot       (ing_release_slot[i]),
      .write_valid        (write_valid[i]),
      .write_slot         (write_slot[i]),
      .write_data         (write_data[i]),
      .lookup_valid       (lookup_valid[i]),
      .lookup_group       (lookup_group[i]),
      .result_valid       (result_valid[i]),
      .result_parity_error(result_parity_error),
      .result_no_branch   (result_no_branch),
      .result_same_link   (result_same_link),
      .result_set         (result_set),
      .result_group_lo    (result_group_lo),
      .result_group_hi    (result_group_hi),
      .enq_valid          (enq_valid[i]),
      .enq_set            (enq_set[i]),
      .enq_slot           (enq_slot[i]),
      .enq_stamp          (enq_stamp[i]),
      .enq_group_lo       (enq_group_lo[i]),
      .enq_group_hi       (enq_group_hi[i]),
      .count_cell         (count_cell[i]),
      .count_framing      (count_framing[i]),
      .count_crc          (count_crc[i]),
      .count_reserved     (count_reserved[i]),
      .count_parity       (count_parity[i]),
      .count_no_branch    (count_no_branch[i]),
      .count_same_link    (count_same_link[i])
    );
  end

  // tree table
  logic                   table_request;
  logic                   table_write;
  logic [GROUP_WIDTH-1:0] table_index;
  logic [ENTRY_WIDTH-1:0] table_write_data;
  logic                   table_done;
  logic [ENTRY_WIDTH-1:0] table_read_data;

  mre_tree_table tree_table (
    .clk                (storage_clk),
    .core_rst           (reset_storage),
    .phase              (phase),
    .active             (table_active),
    .lookup_valid       (lookup_valid),
    .lookup_group       (lookup_group),
    .result_valid       (result_valid),
    .result_parity_error(result_parity_error),
    .result_no_branch   (result_no_branch),
    .result_same_link   (result_same_link),
    .result_set         (result_set),
    .result_group_lo    (result_group_lo),
    .result_group_hi    (result_group_hi),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data)
  );

  // control core
  logic [1:0]                  rd_start;
  logic [1:0][SLOT_WIDTH-1:0]  rd_slot;
  logic [1:0][LINK_WIDTH-1:0]  rd_link;
  logic [1:0][GROUP_WIDTH-1:0] rd_group;
  logic [NUM_LINKS-1:0]        link_enable;
  logic                        link_drop_pulse;
  logic [8:0]                  free_count;
  logic                        queues_empty;

  mre_control_core control_core (
    .clk              (clk),
    .core_rst         (reset_control),
    .credit_rst       (reset_credit),
    .scan_en          (scan_en),
    .phase            (phase),
    .stamp_now        (stamp_now),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_take       (alloc_take),
    .ing_release_valid(ing_release_valid),
    .ing_release_slot (ing_release_slot),
    .free_count       (free_count),
    .enq_valid        (enq_valid),
    .enq_set          (enq_set),
    .enq_slot         (enq_slot),
    .enq_stamp        (enq_stamp),
    .enq_group_lo     (enq_group_lo),
    .enq_group_hi     (enq_group_hi),
    .link_enable      (link_enable),
    .credit_return    (credit_return),
    .link_drop_pulse  (link_drop_pulse),
    .queues_empty     (queues_empty),
    .rd_start         (rd_start),
    .rd_slot          (rd_slot),
    .rd_link          (rd_link),
    .rd_group         (rd_group)
  );

  // cell buffer
  logic [3:0][BEAT_WIDTH-1:0] read_data;

  mre_cell_buffer cell_buffer (
    .clk        (clk),
    .read_clk   (egress_clk),
    .core_rst   (reset_storage),
    .scan_en    (scan_en),
    .phase      (phase),
    .write_valid(write_valid),
    .write_slot (write_slot),
    .write_data (write_data),
    .read_start (rd_start),
    .read_slot  (rd_slot),
    .read_data  (read_data)
  );

  // egress buses
  logic [1:0]                 egress_valid;
  logic [1:0]                 egress_sop;
  logic [1:0][LINK_WIDTH-1:0] egress_link;
  logic [1:0][BEAT_WIDTH-1:0] egress_data;
  logic [1:0]                 count_copy;

  for (genvar r = 0; r < 2; r++) begin : g_egress
    mre_egress egress (
      .clk       (egress_clk[r]),
      .core_rst  (reset_egress[r]),
      .active    (egress_active[r]),
      .read_start(rd_start[r]),
      .read_link (rd_link[r]),
      .read_group(rd_group[r]),
      .read_data (read_data),
      .port_valid(egress_valid[r]),
      .port_sop  (egress_sop[r]),
      .port_link (egress_link[r]),
      .port_data (egress_data[r]),
      .count_copy(count_copy[r])
    );
  end

  assign egr0_valid = egress_valid[0];
  assign egr0_sop = egress_sop[0];
  assign egr0_link = egress_link[0];
  assign egr0_data = egress_data[0];
  assign egr1_valid = egress_valid[1];
  assign egr1_sop = egress_sop[1];
  assign egr1_link = egress_link[1];
  assign egr1_data = egress_data[1];

  // register access
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_read_data;
  logic        reset_notice;
  logic        notice_ack;

  mre_apb_bridge apb_bridge (
    .apb_pclk             (apb_pclk),
    .gated_clk            (bridge_clk),
    .apb_presetn          (apb_presetn),
    .clock_enable         (bridge_clock_enable),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_write_data   (request_write_data),
    .acknowledge          (acknowledge),
    .acknowledge_error    (acknowledge_error),
    .acknowledge_read_data(acknowledge_read_data),
    .reset_notice         (reset_notice),
    .notice_ack           (notice_ack)
  );

  mre_registers registers (
    .clk                  (clk),
    .gated_clk            (registers_clk),
    .core_rst             (reset_registers),
    .clock_enable         (registers_clock_enable),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_write_data   (request_write_data),
    .acknowledge          (acknowledge),
    .acknowledge_error    (acknowledge_error),
    .acknowledge_read_data(acknowledge_read_data),
    .reset_notice         (reset_notice),
    .notice_ack           (notice_ack),
    .ingress_enable       (ingress_enable),
    .link_enable          (link_enable),
    .free_count           (free_count),
    .queues_empty         (queues_empty),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .count_cell           (count_cell),
    .count_framing        (count_framing),
    .count_crc            (count_crc),
    .count_reserved       (count_reserved),
    .count_parity         (count_parity),
    .count_no_branch      (count_no_branch),
    .count_same_link      (count_same_link),
    .count_link_disabled  (link_drop_pulse),
    .count_copy           (count_copy),
    .count_copy_link      (egress_link)
  );

endmodule
