module mre_link_arbiter
  import mre_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                                 clk,
  input  logic                                 core_rst,
  input  logic                                 credit_rst,
  input  logic                                 scan_en,

  input  logic [NUM_SETS-1:0]                  head_owe_lo,
  input  logic [NUM_SETS-1:0]                  head_owe_hi,
  input  logic [NUM_SETS-1:0]                  head_aged,
  input  logic [NUM_SETS-1:0]                  head_refill,
  input  logic [NUM_SETS-1:0][STAMP_WIDTH-1:0] head_stamp,
  input  logic [NUM_SETS-1:0][SLOT_WIDTH-1:0]  head_slot,
  input  logic [NUM_SETS-1:0][GROUP_WIDTH-1:0] head_group_lo,
  input  logic [NUM_SETS-1:0][GROUP_WIDTH-1:0] head_group_hi,

  input  logic                                 link_enable,
  input  logic                                 credit_return,
  input  logic                                 grant,

  output logic                                 eligible,
  output logic [SET_WIDTH-1:0]                 candidate_queue,
  output logic                                 candidate_branch,
  output logic [SLOT_WIDTH-1:0]                candidate_slot,
  output logic [GROUP_WIDTH-1:0]               candidate_group
);

  localparam int MEMBERS = NUM_LINKS;
  localparam int MEMBER_WIDTH = $clog2(MEMBERS);

  // member 0 is the link's single set, members 1 to 7 its pairs in queue order
  function automatic int member_other(input int member);
    return (member - 1 < LINK) ? member - 1 : member;
  endfunction

  function automatic logic [SET_WIDTH-1:0] member_set(input int member);
    if (member == 0) begin
      return SET_WIDTH'(LINK);
    end
    if (member_other(member) < LINK) begin
      return pair_set(LINK_WIDTH'(member_other(member)), LINK_WIDTH'(LINK));
    end
    return pair_set(LINK_WIDTH'(LINK), LINK_WIDTH'(member_other(member)));
  endfunction

  function automatic logic member_hi(input int member);
    return (member != 0) && (member_other(member) < LINK);
  endfunction

  typedef struct packed {
    logic                    valid;
    logic                    aged;
    logic [STAMP_WIDTH-1:0]  stamp;
    logic [MEMBER_WIDTH-1:0] member;
  } contender_t;

  // the first contender has the lower queue index and wins ties, also between two aged heads,
  // whose stamps can no longer be compared
  function automatic contender_t older(input contender_t first, input contender_t second);
    logic [STAMP_WIDTH-1:0] difference;
    logic                   second_wins;
    difference = second.stamp - first.stamp;
    second_wins = second.valid
                & (~first.valid
                   | (second.aged & ~first.aged)
                   | (~second.aged & ~first.aged & difference[STAMP_WIDTH-1]));
    return second_wins ? second : first;
  endfunction

  logic gated_clk;

  // members
  logic [MEMBERS-1:0]                  member_owe;
  logic [MEMBERS-1:0]                  member_refill;
  contender_t [MEMBERS-1:0]            contender;
  logic [MEMBERS-1:0][SET_WIDTH-1:0]   member_queue;
  logic [MEMBERS-1:0]                  member_branch;
  logic [MEMBERS-1:0][SLOT_WIDTH-1:0]  member_slot;
  logic [MEMBERS-1:0][GROUP_WIDTH-1:0] member_group;

  for (genvar m = 0; m < MEMBERS; m++) begin : g_member
    localparam logic [SET_WIDTH-1:0] QUEUE = member_set(m);
    localparam logic HI = member_hi(m);

    assign member_owe[m] = HI ? head_owe_hi[QUEUE] : head_owe_lo[QUEUE];
    assign member_refill[m] = head_refill[QUEUE];
    assign member_queue[m] = QUEUE;
    assign member_branch[m] = HI;
    assign member_slot[m] = head_slot[QUEUE];
    assign member_group[m] = HI ? head_group_hi[QUEUE] : head_group_lo[QUEUE];
    assign contender[m].valid = member_owe[m];
    assign contender[m].aged = head_aged[QUEUE];
    assign contender[m].stamp = head_stamp[QUEUE];
    assign contender[m].member = MEMBER_WIDTH'(m);
  end

  // compare tree, three registered stages
  // a result is fresh once the heads it saw follow this link's last grant and no member queue
  // was reloading its head
  contender_t [3:0]        stage1;
  contender_t [1:0]        stage2;
  /* verilator lint_off UNUSEDSIGNAL */
  contender_t              winner;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    result_valid;
  logic [MEMBER_WIDTH-1:0] result_member;
  logic [2:0]              fresh;

  assign winner = older(stage2[0], stage2[1]);

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      stage1 <= '0;
      stage2 <= '0;
      result_valid <= 1'b0;
      result_member <= '0;
      fresh <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        stage1[i] <= older(contender[2*i], contender[2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        stage2[i] <= older(stage1[2*i], stage1[2*i+1]);
      end
      result_valid <= winner.valid;
      result_member <= winner.member;
      fresh[0] <= ~grant & ~(|member_refill);
      fresh[1] <= ~grant & fresh[0];
      fresh[2] <= ~grant & fresh[1];
    end
  end

  // credits and enable
  logic [CREDIT_WIDTH-1:0] credit;
  logic                    enable_before;

  always_ff @(posedge gated_clk) begin
    if (credit_rst) begin
      credit <= '0;
    end else if (credit_return & ~grant & (credit != '1)) begin
      credit <= credit + 1'b1;
    end else if (grant & ~credit_return) begin
      credit <= credit - 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      enable_before <= 1'b0;
    end else begin
      enable_before <= link_enable;
    end
  end

  // candidate for the scheduler, checked against the present head
  assign eligible = result_valid
                  & fresh[2]
                  & (credit != '0)
                  & link_enable
                  & enable_before
                  & member_owe[result_member];
  assign candidate_queue = member_queue[result_member];
  assign candidate_branch = member_branch[result_member];
  assign candidate_slot = member_slot[result_member];
  assign candidate_group = member_group[result_member];

  // clock gate
  logic gate_enable;

  assign gate_enable = core_rst
                     | credit_rst
                     | (|member_owe)
                     | (|member_refill)
                     | stage1[0].valid
                     | stage1[1].valid
                     | stage1[2].valid
                     | stage1[3].valid
                     | stage2[0].valid
                     | stage2[1].valid
                     | result_valid
                     | credit_return
                     | grant
                     | (link_enable ^ enable_before);

  mre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

endmodule
