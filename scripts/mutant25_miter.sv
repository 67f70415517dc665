// The original register block beside a mutated copy (module mre_registers_mutant), with one tree
// table driven by the original, wired and clocked as in mre_slice. Both blocks see the same inputs
// and table answers, so the copy can part from the original only through its own outputs, which are
// compared in every step. The rest of the slice is left to the inputs.
module mutant25_miter
  import mre_pkg::*;
(
  input logic                        clk,
  input logic                        reset_root,
  input logic                        scan_en,
  input logic [1:0]                  phase,

  input logic                        request,
  input logic [11:0]                 request_address,
  input logic                        request_write,
  input logic [31:0]                 request_write_data,
  input logic                        notice_ack,
  input logic [8:0]                  free_count,
  input logic                        queues_empty,

  input logic [1:0]                  lookup_valid,
  input logic [1:0][GROUP_WIDTH-1:0] lookup_group,

  input logic [1:0]                  count_cell,
  input logic [1:0]                  count_framing,
  input logic [1:0]                  count_crc,
  input logic [1:0]                  count_reserved,
  input logic [1:0]                  count_parity,
  input logic [1:0]                  count_no_branch,
  input logic [1:0]                  count_same_link,
  input logic                        count_link_disabled,
  input logic [1:0]                  count_copy,
  input logic [1:0][LINK_WIDTH-1:0]  count_copy_link
);

  typedef struct packed {
    logic                   clock_enable;
    logic                   acknowledge;
    logic                   acknowledge_error;
    logic [31:0]            acknowledge_read_data;
    logic                   reset_notice;
    logic                   ingress_enable;
    logic [NUM_LINKS-1:0]   link_enable;
    logic                   table_request;
    logic                   table_write;
    logic [GROUP_WIDTH-1:0] table_index;
    logic [ENTRY_WIDTH-1:0] table_write_data;
  } register_outputs_t;

  register_outputs_t original;
  register_outputs_t mutant;

  // reset copies, one for each unit
  logic reset_storage;
  logic reset_registers;

  always_ff @(posedge clk) begin
    reset_storage <= reset_root;
    reset_registers <= reset_root;
  end

  // the start: the reset is held for the first four clock edges
  logic [2:0] edges = 3'd0;

  always_ff @(posedge clk) begin
    if (edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

  always_comb begin
    if (edges != 3'd4) begin
      assume (reset_root);
    end
  end

  // tree table, answering the original
  logic                   table_active;
  logic                   storage_clk;
  logic                   table_done;
  logic [ENTRY_WIDTH-1:0] table_read_data;

  mre_clock_gate storage_gate (
    .clk        (clk),
    .enable     (table_active | reset_storage),
    .test_enable(scan_en),
    .gated_clk  (storage_clk)
  );

  mre_tree_table tree_table (
    .clk                (storage_clk),
    .core_rst           (reset_storage),
    .phase              (phase),
    .active             (table_active),
    .lookup_valid       (lookup_valid),
    .lookup_group       (lookup_group),
    .result_valid       (),
    .result_parity_error(),
    .result_no_branch   (),
    .result_same_link   (),
    .result_set         (),
    .result_group_lo    (),
    .result_group_hi    (),
    .table_request      (original.table_request),
    .table_write        (original.table_write),
    .table_index        (original.table_index),
    .table_write_data   (original.table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data)
  );

  // original register block
  logic original_clk;

  mre_clock_gate original_gate (
    .clk        (clk),
    .enable     (original.clock_enable),
    .test_enable(scan_en),
    .gated_clk  (original_clk)
  );

  mre_registers original_registers (
    .clk                  (clk),
    .gated_clk            (original_clk),
    .core_rst             (reset_registers),
    .clock_enable         (original.clock_enable),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_write_data   (request_write_data),
    .acknowledge          (original.acknowledge),
    .acknowledge_error    (original.acknowledge_error),
    .acknowledge_read_data(original.acknowledge_read_data),
    .reset_notice         (original.reset_notice),
    .notice_ack           (notice_ack),
    .ingress_enable       (original.ingress_enable),
    .link_enable          (original.link_enable),
    .free_count           (free_count),
    .queues_empty         (queues_empty),
    .table_request        (original.table_request),
    .table_write          (original.table_write),
    .table_index          (original.table_index),
    .table_write_data     (original.table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .count_cell           (count_cell),
    .count_framing        (count_framing),
    .count_crc            (count_crc),
    .count_reserved       (count_reserved),
    .count_parity         (count_parity),
    .count_no_branch      (count_no_branch),
    .count_same_link      (count_same_link),
    .count_link_disabled  (count_link_disabled),
    .count_copy           (count_copy),
    .count_copy_link      (count_copy_link)
  );

  // mutated register block
  logic mutant_clk;

  mre_clock_gate mutant_gate (
    .clk        (clk),
    .enable     (mutant.clock_enable),
    .test_enable(scan_en),
    .gated_clk  (mutant_clk)
  );

  mre_registers_mutant mutant_registers (
    .clk                  (clk),
    .gated_clk            (mutant_clk),
    .core_rst             (reset_registers),
    .clock_enable         (mutant.clock_enable),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_write_data   (request_write_data),
    .acknowledge          (mutant.acknowledge),
    .acknowledge_error    (mutant.acknowledge_error),
    .acknowledge_read_data(mutant.acknowledge_read_data),
    .reset_notice         (mutant.reset_notice),
    .notice_ack           (notice_ack),
    .ingress_enable       (mutant.ingress_enable),
    .link_enable          (mutant.link_enable),
    .free_count           (free_count),
    .queues_empty         (queues_empty),
    .table_request        (mutant.table_request),
    .table_write          (mutant.table_write),
    .table_index          (mutant.table_index),
    .table_write_data     (mutant.table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .count_cell           (count_cell),
    .count_framing        (count_framing),
    .count_crc            (count_crc),
    .count_reserved       (count_reserved),
    .count_parity         (count_parity),
    .count_no_branch      (count_no_branch),
    .count_same_link      (count_same_link),
    .count_link_disabled  (count_link_disabled),
    .count_copy           (count_copy),
    .count_copy_link      (count_copy_link)
  );

  // once the reset has acted, the copy must never part from the original
  always_comb begin
    if (edges == 3'd4) begin
      assert (mutant == original);
    end
  end

endmodule
