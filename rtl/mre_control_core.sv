module mre_control_core
  import mre_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_rst,
  input  logic                         credit_rst,
  input  logic                         scan_en,
  input  logic [1:0]                   phase,
  input  logic [STAMP_WIDTH-1:0]       stamp_now,

  output logic [1:0]                   alloc_valid,
  output logic [1:0][SLOT_WIDTH-1:0]   alloc_slot,
  input  logic [1:0]                   alloc_take,
  input  logic [1:0]                   ing_release_valid,
  input  logic [1:0][SLOT_WIDTH-1:0]   ing_release_slot,
  output logic [SLOT_WIDTH:0]          free_count,

  input  logic [1:0]                   enq_valid,
  input  logic [1:0][SET_WIDTH-1:0]    enq_set,
  input  logic [1:0][SLOT_WIDTH-1:0]   enq_slot,
  input  logic [1:0][STAMP_WIDTH-1:0]  enq_stamp,
  input  logic [1:0][GROUP_WIDTH-1:0]  enq_group_lo,
  input  logic [1:0][GROUP_WIDTH-1:0]  enq_group_hi,

  input  logic [NUM_LINKS-1:0]         link_enable,
  input  logic [NUM_LINKS-1:0]         credit_return,
  output logic                         link_drop_pulse,
  output logic                         queues_empty,

  output logic [1:0]                   rd_start,
  output logic [1:0][SLOT_WIDTH-1:0]   rd_slot,
  output logic [1:0][LINK_WIDTH-1:0]   rd_link,
  output logic [1:0][GROUP_WIDTH-1:0]  rd_group
);

  logic                                 grant_valid;
  logic [SET_WIDTH-1:0]                 grant_queue;
  logic                                 grant_branch;
  logic [SLOT_WIDTH-1:0]                grant_slot;
  logic [NUM_LINKS-1:0]                 grant_link;
  logic                                 grant_last;
  logic                                 drop_check_valid;
  logic [SLOT_WIDTH-1:0]                drop_check_slot;
  logic                                 drop_read_busy;
  logic                                 head_release_valid;
  logic [SLOT_WIDTH-1:0]                head_release_slot;
  logic                                 read_release_valid;
  logic [SLOT_WIDTH-1:0]                read_release_slot;

  logic [NUM_SETS-1:0]                  head_owe_lo;
  logic [NUM_SETS-1:0]                  head_owe_hi;
  logic [NUM_SETS-1:0]                  head_aged;
  logic [NUM_SETS-1:0]                  head_refill;
  logic [NUM_SETS-1:0][STAMP_WIDTH-1:0] head_stamp;
  logic [NUM_SETS-1:0][SLOT_WIDTH-1:0]  head_slot;
  logic [NUM_SETS-1:0][GROUP_WIDTH-1:0] head_group_lo;
  logic [NUM_SETS-1:0][GROUP_WIDTH-1:0] head_group_hi;

  logic [NUM_LINKS-1:0]                  link_eligible;
  logic [NUM_LINKS-1:0][SET_WIDTH-1:0]   link_queue;
  logic [NUM_LINKS-1:0]                  link_branch;
  logic [NUM_LINKS-1:0][SLOT_WIDTH-1:0]  link_slot;
  logic [NUM_LINKS-1:0][GROUP_WIDTH-1:0] link_group;

  mre_free_map free_map (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_take        (alloc_take),
    .ing_release_valid (ing_release_valid),
    .ing_release_slot  (ing_release_slot),
    .read_release_valid(read_release_valid),
    .read_release_slot (read_release_slot),
    .head_release_valid(head_release_valid),
    .head_release_slot (head_release_slot),
    .free_count        (free_count)
  );

  mre_queue_manager queue_manager (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .phase             (phase),
    .stamp_now         (stamp_now),
    .enq_valid         (enq_valid),
    .enq_set           (enq_set),
    .enq_slot          (enq_slot),
    .enq_stamp         (enq_stamp),
    .enq_group_lo      (enq_group_lo),
    .enq_group_hi      (enq_group_hi),
    .link_enable       (link_enable),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .grant_branch      (grant_branch),
    .grant_slot        (grant_slot),
    .grant_last        (grant_last),
    .drop_check_valid  (drop_check_valid),
    .drop_check_slot   (drop_check_slot),
    .drop_read_busy    (drop_read_busy),
    .head_release_valid(head_release_valid),
    .head_release_slot (head_release_slot),
    .link_drop_pulse   (link_drop_pulse),
    .head_owe_lo       (head_owe_lo),
    .head_owe_hi       (head_owe_hi),
    .head_aged         (head_aged),
    .head_refill       (head_refill),
    .head_stamp        (head_stamp),
    .head_slot         (head_slot),
    .head_group_lo     (head_group_lo),
    .head_group_hi     (head_group_hi),
    .queues_empty      (queues_empty)
  );

  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_link
    mre_link_arbiter #(
      .LINK(n)
    ) link_arbiter (
      .clk             (clk),
      .core_rst        (core_rst),
      .credit_rst      (credit_rst),
      .scan_en         (scan_en),
      .head_owe_lo     (head_owe_lo),
      .head_owe_hi     (head_owe_hi),
      .head_aged       (head_aged),
      .head_refill     (head_refill),
      .head_stamp      (head_stamp),
      .head_slot       (head_slot),
      .head_group_lo   (head_group_lo),
      .head_group_hi   (head_group_hi),
      .link_enable     (link_enable[n]),
      .credit_return   (credit_return[n]),
      .grant           (grant_link[n]),
      .eligible        (link_eligible[n]),
      .candidate_queue (link_queue[n]),
      .candidate_branch(link_branch[n]),
      .candidate_slot  (link_slot[n]),
      .candidate_group (link_group[n])
    );
  end

  mre_egress_scheduler egress_scheduler (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .phase             (phase),
    .link_eligible     (link_eligible),
    .link_queue        (link_queue),
    .link_branch       (link_branch),
    .link_slot         (link_slot),
    .link_group        (link_group),
    .rd_start          (rd_start),
    .rd_slot           (rd_slot),
    .rd_link           (rd_link),
    .rd_group          (rd_group),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .grant_branch      (grant_branch),
    .grant_slot        (grant_slot),
    .grant_link        (grant_link),
    .grant_last        (grant_last),
    .drop_check_valid  (drop_check_valid),
    .drop_check_slot   (drop_check_slot),
    .drop_read_busy    (drop_read_busy),
    .read_release_valid(read_release_valid),
    .read_release_slot (read_release_slot)
  );

endmodule
