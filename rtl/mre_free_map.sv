module mre_free_map
  import mre_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       scan_en,

  output logic [1:0]                 alloc_valid,
  output logic [1:0][SLOT_WIDTH-1:0] alloc_slot,
  input  logic [1:0]                 alloc_take,

  input  logic [1:0]                 ing_release_valid,
  input  logic [1:0][SLOT_WIDTH-1:0] ing_release_slot,
  input  logic                       read_release_valid,
  input  logic [SLOT_WIDTH-1:0]      read_release_slot,
  input  logic                       head_release_valid,
  input  logic [SLOT_WIDTH-1:0]      head_release_slot,

  output logic [SLOT_WIDTH:0]        free_count
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = NUM_SLOTS / GROUPS;

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] below;
    below = bits << 1;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      below = below | (below << distance);
    end
    return bits & ~below;
  endfunction

  function automatic logic [15:0] highest_one(input logic [15:0] bits);
    logic [15:0] above;
    above = bits >> 1;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      above = above | (above >> distance);
    end
    return bits & ~above;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] code;
    code = '0;
    for (int i = 0; i < 16; i++) begin
      code = code | ({4{one_hot[i]}} & 4'(i));
    end
    return code;
  endfunction

  logic                         gated_clk;
  logic [NUM_SLOTS-1:0]         map;
  logic [SLOT_WIDTH:0]          map_count;
  logic [1:0]                   reserved;
  logic [1:0][SLOT_WIDTH-1:0]   reserved_slot;
  logic                         turn;

  // lowest and highest free slot, searched in groups of sixteen
  logic [GROUPS-1:0]                 group_free;
  logic [GROUPS-1:0]                 group_low;
  logic [GROUPS-1:0]                 group_high;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] member_low;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] member_high;
  logic [NUM_SLOTS-1:0]              low_one_hot;
  logic [NUM_SLOTS-1:0]              high_one_hot;
  logic [3:0]                        low_member_code;
  logic [3:0]                        high_member_code;
  logic [SLOT_WIDTH-1:0]             low_slot;
  logic [SLOT_WIDTH-1:0]             high_slot;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_free[g] = |map[g*GROUP_SIZE +: GROUP_SIZE];
    assign member_low[g] = lowest_one(map[g*GROUP_SIZE +: GROUP_SIZE]);
    assign member_high[g] = highest_one(map[g*GROUP_SIZE +: GROUP_SIZE]);
    assign low_one_hot[g*GROUP_SIZE +: GROUP_SIZE] = {GROUP_SIZE{group_low[g]}} & member_low[g];
    assign high_one_hot[g*GROUP_SIZE +: GROUP_SIZE] = {GROUP_SIZE{group_high[g]}} & member_high[g];
  end

  assign group_low = lowest_one(group_free);
  assign group_high = highest_one(group_free);

  always_comb begin
    low_member_code = '0;
    high_member_code = '0;
    for (int g = 0; g < GROUPS; g++) begin
      low_member_code = low_member_code | ({4{group_low[g]}} & encode(member_low[g]));
      high_member_code = high_member_code | ({4{group_high[g]}} & encode(member_high[g]));
    end
  end

  assign low_slot = {encode(group_low), low_member_code};
  assign high_slot = {encode(group_high), high_member_code};

  // prefetch grants
  // a lone free slot is both the lowest and the highest, so the registered count, not a compare
  // of the two picks, decides that only the writer whose turn it is takes it
  logic [1:0] need;
  logic       one_left;
  logic       contended;
  logic [1:0] pick;

  assign need = ~reserved;
  assign one_left = map_count == (SLOT_WIDTH+1)'(1);
  assign contended = one_left & need[0] & need[1];
  assign pick[0] = need[0] & (map_count != '0) & ~(contended & turn);
  assign pick[1] = need[1] & (map_count != '0) & ~(contended & ~turn);

  // releases
  logic [NUM_SLOTS-1:0] released;
  logic [2:0]           release_count;
  logic [1:0]           take;
  logic [1:0]           pick_count;
  logic [1:0]           take_count;

  always_comb begin
    released = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      released[s] = (ing_release_valid[0] & (ing_release_slot[0] == SLOT_WIDTH'(s)))
                  | (ing_release_valid[1] & (ing_release_slot[1] == SLOT_WIDTH'(s)))
                  | (read_release_valid & (read_release_slot == SLOT_WIDTH'(s)))
                  | (head_release_valid & (head_release_slot == SLOT_WIDTH'(s)));
    end
  end

  assign release_count = 3'(ing_release_valid[0]) + 3'(ing_release_valid[1])
                       + 3'(read_release_valid) + 3'(head_release_valid);
  assign take = alloc_take & reserved;
  assign pick_count = 2'(pick[0]) + 2'(pick[1]);
  assign take_count = 2'(take[0]) + 2'(take[1]);

  // clock gate
  logic gate_enable;

  assign gate_enable = core_rst
                     | (|ing_release_valid)
                     | read_release_valid
                     | head_release_valid
                     | (|take)
                     | (|pick);

  mre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // map and counts
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      map <= '1;
      map_count <= (SLOT_WIDTH+1)'(NUM_SLOTS);
      free_count <= (SLOT_WIDTH+1)'(NUM_SLOTS);
      turn <= 1'b0;
    end else begin
      map <= (map & ~({NUM_SLOTS{pick[0]}} & low_one_hot) & ~({NUM_SLOTS{pick[1]}} & high_one_hot)) | released;
      map_count <= map_count + (SLOT_WIDTH+1)'(release_count) - (SLOT_WIDTH+1)'(pick_count);
      free_count <= free_count + (SLOT_WIDTH+1)'(release_count) - (SLOT_WIDTH+1)'(take_count);
      turn <= turn ^ contended;
    end
  end

  // prefetched slots
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      reserved <= 2'b00;
      reserved_slot <= '0;
    end else begin
      reserved <= (reserved & ~take) | pick;
      if (pick[0]) begin
        reserved_slot[0] <= low_slot;
      end
      if (pick[1]) begin
        reserved_slot[1] <= high_slot;
      end
    end
  end

  assign alloc_valid = reserved;
  assign alloc_slot = reserved_slot;

endmodule
