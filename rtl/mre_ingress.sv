module mre_ingress
  import mre_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   core_rst,
  input  logic [1:0]             phase,
  input  logic [STAMP_WIDTH-1:0] stamp_now,
  input  logic                   ingress_enable,
  output logic                   clock_enable,

  input  logic                   port_valid,
  input  logic                   port_sop,
  input  logic [BEAT_WIDTH-1:0]  port_data,
  output logic                   port_ready,

  input  logic                   alloc_valid,
  input  logic [SLOT_WIDTH-1:0]  alloc_slot,
  output logic                   alloc_take,
  output logic                   release_valid,
  output logic [SLOT_WIDTH-1:0]  release_slot,

  output logic                   write_valid,
  output logic [SLOT_WIDTH-1:0]  write_slot,
  output logic [BEAT_WIDTH-1:0]  write_data,

  output logic                   lookup_valid,
  output logic [GROUP_WIDTH-1:0] lookup_group,
  input  logic                   result_valid,
  input  logic                   result_parity_error,
  input  logic                   result_no_branch,
  input  logic                   result_same_link,
  input  logic [SET_WIDTH-1:0]   result_set,
  input  logic [GROUP_WIDTH-1:0] result_group_lo,
  input  logic [GROUP_WIDTH-1:0] result_group_hi,

  output logic                   enq_valid,
  output logic [SET_WIDTH-1:0]   enq_set,
  output logic [SLOT_WIDTH-1:0]  enq_slot,
  output logic [STAMP_WIDTH-1:0] enq_stamp,
  output logic [GROUP_WIDTH-1:0] enq_group_lo,
  output logic [GROUP_WIDTH-1:0] enq_group_hi,

  output logic                   count_cell,
  output logic                   count_framing,
  output logic                   count_crc,
  output logic                   count_reserved,
  output logic                   count_parity,
  output logic                   count_no_branch,
  output logic                   count_same_link
);

  localparam logic [1:0] WRITE_OFFSET = 2'(2 * PORT);

  logic                   accept;
  logic                   start;
  logic                   advance;
  logic                   cut;
  logic                   stray;
  logic [1:0]             due;
  logic [1:0]             due_next;
  logic                   ready_next;

  logic                   beat_kept;
  logic [1:0]             beat_index;
  logic [BEAT_WIDTH-1:0]  beat_data;
  logic                   cut_seen;
  logic                   stray_seen;
  logic [SLOT_WIDTH-1:0]  slot;
  logic [STAMP_WIDTH-1:0] stamp;
  logic                   first_write;
  logic                   last_write;

  logic                   crc_ok;
  logic                   reserved_ok;
  logic                   parity_error;
  logic                   no_branch;
  logic                   same_link;
  logic [SET_WIDTH-1:0]   set;
  logic [GROUP_WIDTH-1:0] group_lo;
  logic [GROUP_WIDTH-1:0] group_hi;
  logic                   cell_ok;

  // framing at the pins
  assign accept = port_valid & port_ready;
  assign start = accept & port_sop & (due == 2'd0);
  assign advance = accept & ~port_sop & (due != 2'd0);
  assign cut = accept & port_sop & (due != 2'd0);
  assign stray = accept & ~port_sop & (due == 2'd0);

  always_comb begin
    due_next = due;
    if (start | advance) begin
      due_next = due + 2'd1;
    end else if (cut) begin
      due_next = 2'd0;
    end
  end

  // a beat accepted in the next cycle is written one cycle later, in the phase in which this
  // writer owns its bank pair, so ready looks two phases ahead
  assign ready_next = ingress_enable & ~core_rst & (2'(phase + 2'd2) == 2'(due_next + WRITE_OFFSET)) &
                      ((due_next != 2'd0) | alloc_valid);

  // ready changes with the phase while the port is idle, so it runs on the ungated clock
  always_ff @(posedge clk) begin
    port_ready <= ready_next;
  end

  // cell state
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      due <= 2'd0;
      beat_kept <= 1'b0;
      cut_seen <= 1'b0;
      stray_seen <= 1'b0;
    end else begin
      due <= due_next;
      beat_kept <= start | advance;
      cut_seen <= cut;
      stray_seen <= stray;
    end
  end

  // input registers, loaded on every accepted beat to keep the enable shallow
  always_ff @(posedge gated_clk) begin
    if (accept) begin
      beat_data <= port_data;
      beat_index <= due;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      slot <= alloc_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance & (due == 2'd3)) begin
      stamp <= stamp_now;
    end
  end

  assign first_write = beat_kept & (beat_index == 2'd0);
  assign last_write = beat_kept & (beat_index == 2'd3);

  // header check
  always_ff @(posedge gated_clk) begin
    if (first_write) begin
      crc_ok <= header_crc(beat_data[15:0]) == beat_data[23:16];
      reserved_ok <= beat_data[15:GROUP_WIDTH] == '0;
    end
  end

  // table outcome, held until beat 3 is written
  always_ff @(posedge gated_clk) begin
    if (result_valid) begin
      parity_error <= result_parity_error;
      no_branch <= result_no_branch;
      same_link <= result_same_link;
      set <= result_set;
      group_lo <= result_group_lo;
      group_hi <= result_group_hi;
    end
  end

  // beat writes and lookup
  assign write_valid = beat_kept;
  assign write_slot = slot;
  assign write_data = beat_data;
  assign alloc_take = first_write;
  assign lookup_valid = first_write;
  assign lookup_group = beat_data[GROUP_WIDTH-1:0];

  // enqueue or drop at the last write
  assign cell_ok = crc_ok & reserved_ok & ~parity_error & ~no_branch & ~same_link;
  assign enq_valid = last_write & cell_ok;
  assign enq_set = set;
  assign enq_slot = slot;
  assign enq_stamp = stamp;
  assign enq_group_lo = group_lo;
  assign enq_group_hi = group_hi;

  assign release_valid = cut_seen | (last_write & ~cell_ok);
  assign release_slot = slot;

  assign count_cell = last_write;
  assign count_framing = cut_seen | stray_seen;
  assign count_crc = last_write & ~crc_ok;
  assign count_reserved = last_write & crc_ok & ~reserved_ok;
  assign count_parity = last_write & crc_ok & reserved_ok & parity_error;
  assign count_no_branch = last_write & crc_ok & reserved_ok & ~parity_error & no_branch;
  assign count_same_link = last_write & crc_ok & reserved_ok & ~parity_error & ~no_branch & same_link;

  // the gate opens on the port's valid itself
  assign clock_enable = port_valid | beat_kept | cut_seen | stray_seen | result_valid | core_rst;

endmodule
