module mre_egress_scheduler
  import mre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  scan_en,
  input  logic [1:0]                            phase,

  input  logic [NUM_LINKS-1:0]                  link_eligible,
  input  logic [NUM_LINKS-1:0][SET_WIDTH-1:0]   link_queue,
  input  logic [NUM_LINKS-1:0]                  link_branch,
  input  logic [NUM_LINKS-1:0][SLOT_WIDTH-1:0]  link_slot,
  input  logic [NUM_LINKS-1:0][GROUP_WIDTH-1:0] link_group,

  output logic [1:0]                            rd_start,
  output logic [1:0][SLOT_WIDTH-1:0]            rd_slot,
  output logic [1:0][LINK_WIDTH-1:0]            rd_link,
  output logic [1:0][GROUP_WIDTH-1:0]           rd_group,

  output logic                                  grant_valid,
  output logic [SET_WIDTH-1:0]                  grant_queue,
  output logic                                  grant_branch,
  output logic [SLOT_WIDTH-1:0]                 grant_slot,
  output logic [NUM_LINKS-1:0]                  grant_link,
  input  logic                                  grant_last,

  input  logic                                  drop_check_valid,
  input  logic [SLOT_WIDTH-1:0]                 drop_check_slot,
  output logic                                  drop_read_busy,

  output logic                                  read_release_valid,
  output logic [SLOT_WIDTH-1:0]                 read_release_slot
);

  function automatic logic [NUM_LINKS-1:0] lowest_one(input logic [NUM_LINKS-1:0] bits);
    logic [NUM_LINKS-1:0] below;
    below = bits << 1;
    for (int distance = 1; distance < NUM_LINKS; distance = distance * 2) begin
      below = below | (below << distance);
    end
    return bits & ~below;
  endfunction

  logic gated_clk;

  // one decision in every odd cycle, for reader 0 in phase 1 and reader 1 in phase 3
  logic                       decide;
  logic                       reader;
  logic [LINK_WIDTH-1:0]      pointer;
  logic [NUM_LINKS-1:0]       request;
  logic [NUM_LINKS-1:0]       request_above;
  logic [NUM_LINKS-1:0]       chosen;
  logic                       granted;
  logic [LINK_WIDTH-1:0]      chosen_link;
  logic [SET_WIDTH-1:0]       chosen_queue;
  logic                       chosen_branch;
  logic [SLOT_WIDTH-1:0]      chosen_slot;
  logic [GROUP_WIDTH-1:0]     chosen_group;

  assign decide = phase[0];
  assign reader = phase[1];
  assign request = {NUM_LINKS{decide}} & link_eligible;
  assign request_above = request & ({NUM_LINKS{1'b1}} << pointer);
  assign chosen = (|request_above) ? lowest_one(request_above) : lowest_one(request);
  assign granted = |request;

  always_comb begin
    chosen_link = '0;
    chosen_queue = '0;
    chosen_branch = 1'b0;
    chosen_slot = '0;
    chosen_group = '0;
    for (int n = 0; n < NUM_LINKS; n++) begin
      chosen_link = chosen_link | ({LINK_WIDTH{chosen[n]}} & LINK_WIDTH'(n));
      chosen_queue = chosen_queue | ({SET_WIDTH{chosen[n]}} & link_queue[n]);
      chosen_branch = chosen_branch | (chosen[n] & link_branch[n]);
      chosen_slot = chosen_slot | ({SLOT_WIDTH{chosen[n]}} & link_slot[n]);
      chosen_group = chosen_group | ({GROUP_WIDTH{chosen[n]}} & link_group[n]);
    end
  end

  // grant and read start
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      pointer <= '0;
      rd_start <= 2'b00;
      rd_slot <= '0;
      rd_link <= '0;
      rd_group <= '0;
      grant_valid <= 1'b0;
      grant_queue <= '0;
      grant_branch <= 1'b0;
      grant_slot <= '0;
      grant_link <= '0;
    end else begin
      rd_start[0] <= granted & ~reader;
      rd_start[1] <= granted & reader;
      grant_valid <= granted;
      grant_link <= {NUM_LINKS{granted}} & chosen;
      if (granted) begin
        pointer <= chosen_link + 1'b1;
        rd_slot[reader] <= chosen_slot;
        rd_link[reader] <= chosen_link;
        rd_group[reader] <= chosen_group;
        grant_queue <= chosen_queue;
        grant_branch <= chosen_branch;
        grant_slot <= chosen_slot;
      end
    end
  end

  // reads in progress
  // a reader starts and releases in one phase (2 for reader 0, 0 for reader 1), and a head drop
  // of the other branch while the read runs makes that copy the last
  logic [1:0]                 busy;
  logic [1:0]                 last;
  logic [1:0][SLOT_WIDTH-1:0] busy_slot;
  logic [1:0]                 own_phase;
  logic [1:0]                 drop_mark;

  assign own_phase[0] = phase == 2'd2;
  assign own_phase[1] = phase == 2'd0;

  for (genvar r = 0; r < 2; r++) begin : g_reader
    assign drop_mark[r] = drop_check_valid & busy[r] & (busy_slot[r] == drop_check_slot);

    always_ff @(posedge gated_clk) begin
      if (core_rst) begin
        busy[r] <= 1'b0;
        last[r] <= 1'b0;
        busy_slot[r] <= '0;
      end else if (own_phase[r]) begin
        busy[r] <= rd_start[r];
        last[r] <= rd_start[r] & grant_last;
        busy_slot[r] <= rd_slot[r];
      end else begin
        last[r] <= last[r] | drop_mark[r];
      end
    end
  end

  assign drop_read_busy = |drop_mark;
  assign read_release_valid = (own_phase[0] & busy[0] & last[0]) | (own_phase[1] & busy[1] & last[1]);
  assign read_release_slot = own_phase[0] ? busy_slot[0] : busy_slot[1];

  // clock gate
  logic gate_enable;

  assign gate_enable = core_rst
                     | granted
                     | grant_valid
                     | (|busy);

  mre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

endmodule
