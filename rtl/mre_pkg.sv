package mre_pkg;

  // sizes
  localparam int STAMP_WIDTH = 18;
  localparam int NUM_LINKS = 8;
  localparam int NUM_SETS = 36;
  localparam int NUM_SLOTS = 256;
  localparam int SLOT_WIDTH = 8;
  localparam int GROUP_WIDTH = 11;
  localparam int SET_WIDTH = 6;
  localparam int LINK_WIDTH = 3;
  localparam int CREDIT_WIDTH = 6;

  // fanout sets: 0..7 single links, 8..35 pairs (0,1), (0,2) .. (6,7)
  function automatic logic set_is_pair(input logic [SET_WIDTH-1:0] set);
    return set >= SET_WIDTH'(NUM_LINKS);
  endfunction

  function automatic logic [SET_WIDTH-1:0] pair_set(input logic [LINK_WIDTH-1:0] lo,
                                                    input logic [LINK_WIDTH-1:0] hi);
    int index;
    index = NUM_LINKS;
    for (int a = 0; a < NUM_LINKS; a++) begin
      for (int b = a + 1; b < NUM_LINKS; b++) begin
        if (a == int'(lo) && b == int'(hi)) begin
          return SET_WIDTH'(index);
        end
        index++;
      end
    end
    return '0;
  endfunction

  function automatic logic [LINK_WIDTH-1:0] set_link_lo(input logic [SET_WIDTH-1:0] set);
    int index;
    if (set < SET_WIDTH'(NUM_LINKS)) begin
      return LINK_WIDTH'(set);
    end
    index = NUM_LINKS;
    for (int a = 0; a < NUM_LINKS; a++) begin
      for (int b = a + 1; b < NUM_LINKS; b++) begin
        if (index == int'(set)) begin
          return LINK_WIDTH'(a);
        end
        index++;
      end
    end
    return '0;
  endfunction

  function automatic logic [LINK_WIDTH-1:0] set_link_hi(input logic [SET_WIDTH-1:0] set);
    int index;
    if (set < SET_WIDTH'(NUM_LINKS)) begin
      return LINK_WIDTH'(set);
    end
    index = NUM_LINKS;
    for (int a = 0; a < NUM_LINKS; a++) begin
      for (int b = a + 1; b < NUM_LINKS; b++) begin
        if (index == int'(set)) begin
          return LINK_WIDTH'(b);
        end
        index++;
      end
    end
    return '0;
  endfunction

  localparam int BEAT_WIDTH = 256;
  localparam int ENTRY_WIDTH = 32;
  localparam logic [31:0] SLICE_ID = 32'h4D52_4501;

  // header crc-8, polynomial 0x07, bit 15 first
  function automatic logic [7:0] header_crc(input logic [15:0] header);
    logic [7:0] crc;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ header[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

endpackage
