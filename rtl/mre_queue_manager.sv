module mre_queue_manager
  import mre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst,
  input  logic                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                           phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STAMP_WIDTH-1:0]               stamp_now,

  input  logic [1:0]                           enq_valid,
  input  logic [1:0][SET_WIDTH-1:0]            enq_set,
  input  logic [1:0][SLOT_WIDTH-1:0]           enq_slot,
  input  logic [1:0][STAMP_WIDTH-1:0]          enq_stamp,
  input  logic [1:0][GROUP_WIDTH-1:0]          enq_group_lo,
  input  logic [1:0][GROUP_WIDTH-1:0]          enq_group_hi,

  input  logic [NUM_LINKS-1:0]                 link_enable,

  input  logic                                 grant_valid,
  input  logic [SET_WIDTH-1:0]                 grant_queue,
  input  logic                                 grant_branch,
  input  logic [SLOT_WIDTH-1:0]                grant_slot,
  output logic                                 grant_last,

  output logic                                 drop_check_valid,
  output logic [SLOT_WIDTH-1:0]                drop_check_slot,
  input  logic                                 drop_read_busy,
  output logic                                 head_release_valid,
  output logic [SLOT_WIDTH-1:0]                head_release_slot,
  output logic                                 link_drop_pulse,

  output logic [NUM_SETS-1:0]                  head_owe_lo,
  output logic [NUM_SETS-1:0]                  head_owe_hi,
  output logic [NUM_SETS-1:0]                  head_aged,
  output logic [NUM_SETS-1:0]                  head_refill,
  output logic [NUM_SETS-1:0][STAMP_WIDTH-1:0] head_stamp,
  output logic [NUM_SETS-1:0][SLOT_WIDTH-1:0]  head_slot,
  output logic [NUM_SETS-1:0][GROUP_WIDTH-1:0] head_group_lo,
  output logic [NUM_SETS-1:0][GROUP_WIDTH-1:0] head_group_hi,
  output logic                                 queues_empty
);

  localparam int DESCRIPTOR_WIDTH = SLOT_WIDTH + STAMP_WIDTH + 2 * GROUP_WIDTH;
  localparam int ADDRESS_WIDTH = SLOT_WIDTH - 1;

  // a head, or the descriptor entry that describes the cell after a slot
  typedef struct packed {
    logic [SLOT_WIDTH-1:0]  slot;
    logic [STAMP_WIDTH-1:0] stamp;
    logic [GROUP_WIDTH-1:0] group_lo;
    logic [GROUP_WIDTH-1:0] group_hi;
  } cell_t;

  function automatic logic [NUM_SETS-1:0] lowest_one(input logic [NUM_SETS-1:0] bits);
    logic [NUM_SETS-1:0] below;
    below = bits << 1;
    for (int distance = 1; distance < NUM_SETS; distance = distance * 2) begin
      below = below | (below << distance);
    end
    return bits & ~below;
  endfunction

  logic                common_clk;
  cell_t [1:0]         enq_cell;

  logic [NUM_SETS-1:0]                 head_valid;
  logic [NUM_SETS-1:0][1:0]            residue;
  logic [NUM_SETS-1:0][SLOT_WIDTH-1:0] tail_slot;
  logic [NUM_SETS-1:0]                 keeps_tail;

  logic                      drop_valid;
  logic [NUM_SETS-1:0]       drop_select;
  logic                      drop_branch;
  logic [SLOT_WIDTH-1:0]     drop_slot;

  logic                      forward_valid;
  cell_t                     forward_cell;
  logic                      read_bank;
  logic [1:0][63:0]          read_data;
  cell_t                     refill_cell;

  for (genvar i = 0; i < 2; i++) begin : g_enq_cell
    assign enq_cell[i].slot = enq_slot[i];
    assign enq_cell[i].stamp = enq_stamp[i];
    assign enq_cell[i].group_lo = enq_group_lo[i];
    assign enq_cell[i].group_hi = enq_group_hi[i];
  end

  assign refill_cell = forward_valid ? forward_cell : cell_t'(read_data[read_bank][DESCRIPTOR_WIDTH-1:0]);

  // queues
  for (genvar q = 0; q < NUM_SETS; q++) begin : g_queue
    localparam logic [1:0] RESIDUE_FULL = (q >= NUM_LINKS) ? 2'b11 : 2'b01;

    logic                   enq_hit0;
    logic                   enq_hit1;
    logic                   grant_hit;
    logic                   clear_lo;
    logic                   clear_hi;
    logic [1:0]             residue_after;
    logic                   single;
    logic                   dequeue;
    logic                   direct0;
    logic                   direct1;
    logic [STAMP_WIDTH-1:0] age;
    logic                   age_reached;
    logic                   queue_enable;
    logic                   queue_clk;

    logic                   valid_reg;
    logic                   refill_reg;
    logic                   aged_reg;
    logic [1:0]             residue_reg;
    cell_t                  head_reg;
    logic [SLOT_WIDTH-1:0]  tail_reg;

    assign enq_hit0 = enq_valid[0] & (enq_set[0] == SET_WIDTH'(q));
    assign enq_hit1 = enq_valid[1] & (enq_set[1] == SET_WIDTH'(q));
    assign grant_hit = grant_valid & (grant_queue == SET_WIDTH'(q));
    assign clear_lo = (grant_hit & ~grant_branch) | (drop_select[q] & ~drop_branch);
    assign clear_hi = (grant_hit & grant_branch) | (drop_select[q] & drop_branch);
    assign residue_after = residue_reg & ~{clear_hi, clear_lo};
    assign single = head_reg.slot == tail_reg;
    assign dequeue = valid_reg & (clear_lo | clear_hi) & (residue_after == 2'b00);

    // an empty queue, or one whose only cell leaves now, takes an arriving cell as its head
    assign keeps_tail[q] = (valid_reg | refill_reg) & ~(dequeue & single);
    assign direct0 = enq_hit0 & ~keeps_tail[q];
    assign direct1 = enq_hit1 & ~keeps_tail[q] & ~enq_hit0;

    assign age = stamp_now - head_reg.stamp;
    assign age_reached = valid_reg & age[STAMP_WIDTH-1];

    assign queue_enable = core_rst
                        | enq_hit0
                        | enq_hit1
                        | grant_hit
                        | drop_select[q]
                        | refill_reg
                        | (age_reached & ~aged_reg);

    mre_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (queue_enable),
      .test_enable(scan_en),
      .gated_clk  (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (core_rst) begin
        valid_reg <= 1'b0;
        refill_reg <= 1'b0;
        aged_reg <= 1'b0;
        residue_reg <= 2'b00;
      end else if (direct0 | direct1 | refill_reg) begin
        valid_reg <= 1'b1;
        refill_reg <= 1'b0;
        aged_reg <= 1'b0;
        residue_reg <= RESIDUE_FULL;
      end else begin
        valid_reg <= valid_reg & ~dequeue;
        refill_reg <= dequeue & ~single;
        aged_reg <= (aged_reg | age_reached) & ~dequeue;
        residue_reg <= residue_after;
      end
    end

    always_ff @(posedge queue_clk) begin
      if (direct0) begin
        head_reg <= enq_cell[0];
      end else if (direct1) begin
        head_reg <= enq_cell[1];
      end else if (refill_reg) begin
        head_reg <= refill_cell;
      end
    end

    always_ff @(posedge queue_clk) begin
      if (enq_hit1) begin
        tail_reg <= enq_slot[1];
      end else if (enq_hit0) begin
        tail_reg <= enq_slot[0];
      end
    end

    assign head_valid[q] = valid_reg;
    assign residue[q] = residue_reg;
    assign tail_slot[q] = tail_reg;
    assign head_owe_lo[q] = valid_reg & residue_reg[0];
    assign head_owe_hi[q] = valid_reg & residue_reg[1];
    assign head_aged[q] = aged_reg;
    assign head_refill[q] = refill_reg;
    assign head_stamp[q] = head_reg.stamp;
    assign head_slot[q] = head_reg.slot;
    assign head_group_lo[q] = head_reg.group_lo;
    assign head_group_hi[q] = head_reg.group_hi;
  end

  assign queues_empty = ~|(head_valid | head_refill);

  // grant outcome for the scheduler
  logic [1:0] grant_residue;

  always_comb begin
    grant_residue = '0;
    for (int q = 0; q < NUM_SETS; q++) begin
      grant_residue = grant_residue | ({2{grant_queue == SET_WIDTH'(q)}} & residue[q]);
    end
  end
  assign grant_last = grant_valid & ((grant_residue & ~{grant_branch, ~grant_branch}) == 2'b00);

  // head drops for disabled links
  // drops are chosen in even cycles and applied in odd ones, away from the grants, so the two
  // never share the descriptor read port or a residue
  logic [NUM_SETS-1:0] drop_lo;
  logic [NUM_SETS-1:0] drop_request;
  logic [NUM_SETS-1:0] drop_first;
  logic                drop_choose;
  logic [SLOT_WIDTH-1:0] drop_first_slot;
  logic [1:0]          drop_residue;
  logic                drop_last;

  for (genvar q = 0; q < NUM_SETS; q++) begin : g_drop
    localparam logic [LINK_WIDTH-1:0] LINK_LO = set_link_lo(SET_WIDTH'(q));
    localparam logic [LINK_WIDTH-1:0] LINK_HI = set_link_hi(SET_WIDTH'(q));

    assign drop_lo[q] = head_owe_lo[q] & ~link_enable[LINK_LO];
    assign drop_request[q] = (drop_lo[q] | (head_owe_hi[q] & ~link_enable[LINK_HI]))
                           & ~(grant_valid & (grant_queue == SET_WIDTH'(q)));
  end

  assign drop_first = lowest_one(drop_request);
  assign drop_choose = ~phase[0] & (|drop_request);

  always_comb begin
    drop_first_slot = '0;
    drop_residue = '0;
    for (int q = 0; q < NUM_SETS; q++) begin
      drop_first_slot = drop_first_slot | ({SLOT_WIDTH{drop_first[q]}} & head_slot[q]);
      drop_residue = drop_residue | ({2{drop_select[q]}} & residue[q]);
    end
  end

  assign drop_last = drop_valid & ((drop_residue & ~{drop_branch, ~drop_branch}) == 2'b00);
  assign drop_check_valid = drop_last;
  assign drop_check_slot = drop_slot;
  assign head_release_valid = drop_last & ~drop_read_busy;
  assign head_release_slot = drop_slot;
  assign link_drop_pulse = drop_valid;

  // descriptor writes
  // each port enqueues at most once in four cycles, so a write that loses its macro waits one
  // cycle in the spill register and always finds it free
  logic                  same_set;
  logic [2:0]            candidate_valid;
  logic [2:0][SLOT_WIDTH-1:0] candidate_slot;
  cell_t [2:0]           candidate_cell;
  logic [2:0][1:0]       candidate_take;
  logic [2:1]            candidate_left;

  logic                  spill_valid;
  logic [SLOT_WIDTH-1:0] spill_slot;
  cell_t                 spill_cell;
  logic [1:0]            write_valid;
  logic [1:0][ADDRESS_WIDTH-1:0] write_address;
  cell_t [1:0]           write_cell;

  logic [1:0]                 enq_keeps_tail;
  logic [1:0][SLOT_WIDTH-1:0] enq_tail_slot;

  always_comb begin
    enq_keeps_tail = '0;
    enq_tail_slot = '0;
    for (int i = 0; i < 2; i++) begin
      for (int q = 0; q < NUM_SETS; q++) begin
        enq_keeps_tail[i] = enq_keeps_tail[i] | ((enq_set[i] == SET_WIDTH'(q)) & keeps_tail[q]);
        enq_tail_slot[i] = enq_tail_slot[i] | ({SLOT_WIDTH{enq_set[i] == SET_WIDTH'(q)}} & tail_slot[q]);
      end
    end
  end

  assign same_set = enq_valid[0] & (enq_set[0] == enq_set[1]);

  assign candidate_valid[0] = spill_valid;
  assign candidate_slot[0] = spill_slot;
  assign candidate_cell[0] = spill_cell;
  assign candidate_valid[1] = enq_valid[0] & enq_keeps_tail[0];
  assign candidate_slot[1] = enq_tail_slot[0];
  assign candidate_cell[1] = enq_cell[0];
  assign candidate_valid[2] = enq_valid[1] & (same_set | enq_keeps_tail[1]);
  assign candidate_slot[2] = same_set ? enq_slot[0] : enq_tail_slot[1];
  assign candidate_cell[2] = enq_cell[1];

  for (genvar k = 0; k < 2; k++) begin : g_bank_take
    logic [2:0] hit;

    for (genvar j = 0; j < 3; j++) begin : g_hit
      assign hit[j] = candidate_valid[j] & (candidate_slot[j][SLOT_WIDTH-1] == 1'(k));
    end

    assign candidate_take[0][k] = hit[0];
    assign candidate_take[1][k] = hit[1] & ~hit[0];
    assign candidate_take[2][k] = hit[2] & ~hit[1] & ~hit[0];
  end

  for (genvar j = 1; j < 3; j++) begin : g_left
    assign candidate_left[j] = candidate_valid[j] & ~(|candidate_take[j]);
  end

  always_ff @(posedge common_clk) begin
    if (core_rst) begin
      write_valid <= 2'b00;
      spill_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        write_valid[k] <= candidate_take[0][k] | candidate_take[1][k] | candidate_take[2][k];
      end
      spill_valid <= candidate_left[1] | candidate_left[2];
    end
  end

  always_ff @(posedge common_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (candidate_take[0][k]) begin
        write_address[k] <= candidate_slot[0][ADDRESS_WIDTH-1:0];
        write_cell[k] <= candidate_cell[0];
      end else if (candidate_take[1][k]) begin
        write_address[k] <= candidate_slot[1][ADDRESS_WIDTH-1:0];
        write_cell[k] <= candidate_cell[1];
      end else if (candidate_take[2][k]) begin
        write_address[k] <= candidate_slot[2][ADDRESS_WIDTH-1:0];
        write_cell[k] <= candidate_cell[2];
      end
    end
    if (candidate_left[1]) begin
      spill_slot <= candidate_slot[1];
      spill_cell <= candidate_cell[1];
    end else if (candidate_left[2]) begin
      spill_slot <= candidate_slot[2];
      spill_cell <= candidate_cell[2];
    end
  end

  // descriptor reads
  // every grant and drop reads the entry of its head, and an entry whose write lands at or
  // after the read edge is forwarded instead
  logic                  read_valid;
  logic [SLOT_WIDTH-1:0] read_slot;
  logic [1:0]            write_match;
  logic                  spill_match;

  assign read_valid = grant_valid | drop_valid;
  assign read_slot = grant_valid ? grant_slot : drop_slot;

  for (genvar k = 0; k < 2; k++) begin : g_match
    assign write_match[k] = write_valid[k] & (read_slot == {1'(k), write_address[k]});
  end

  assign spill_match = spill_valid & (read_slot == spill_slot);

  always_ff @(posedge common_clk) begin
    if (core_rst) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= read_valid & (spill_match | (|write_match));
    end
  end

  always_ff @(posedge common_clk) begin
    if (read_valid) begin
      read_bank <= read_slot[SLOT_WIDTH-1];
    end
    if (spill_match) begin
      forward_cell <= spill_cell;
    end else if (write_match[1]) begin
      forward_cell <= write_cell[1];
    end else if (write_match[0]) begin
      forward_cell <= write_cell[0];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_descriptor
    mre_rf_128x64 u_descriptor (
      .clk          (common_clk),
      .read_enable  (read_valid & (read_slot[SLOT_WIDTH-1] == 1'(k))),
      .read_address (read_slot[ADDRESS_WIDTH-1:0]),
      .read_data    (read_data[k]),
      .write_enable (write_valid[k]),
      .write_address(write_address[k]),
      .write_data   (64'(write_cell[k]))
    );
  end

  // drop stage
  always_ff @(posedge common_clk) begin
    if (core_rst) begin
      drop_valid <= 1'b0;
      drop_select <= '0;
    end else begin
      drop_valid <= drop_choose;
      drop_select <= {NUM_SETS{drop_choose}} & drop_first;
    end
  end

  always_ff @(posedge common_clk) begin
    if (drop_choose) begin
      drop_branch <= ~(|(drop_first & drop_lo));
      drop_slot <= drop_first_slot;
    end
  end

  // clock gate
  logic common_enable;

  assign common_enable = core_rst
                       | (|enq_valid)
                       | read_valid
                       | (|write_valid)
                       | spill_valid
                       | forward_valid
                       | drop_choose;

  mre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (common_enable),
    .test_enable(scan_en),
    .gated_clk  (common_clk)
  );

endmodule
