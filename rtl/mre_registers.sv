module mre_registers
  import mre_pkg::*;
(
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             core_rst,
  output logic                             clock_enable,

  input  logic                             request,
  input  logic [11:0]                      request_address,
  input  logic                             request_write,
  input  logic [31:0]                      request_write_data,
  output logic                             acknowledge,
  output logic                             acknowledge_error,
  output logic [31:0]                      acknowledge_read_data,
  output logic                             reset_notice,
  input  logic                             notice_ack,

  output logic                             ingress_enable,
  output logic [NUM_LINKS-1:0]             link_enable,
  input  logic [8:0]                       free_count,
  input  logic                             queues_empty,

  output logic                             table_request,
  output logic                             table_write,
  output logic [GROUP_WIDTH-1:0]           table_index,
  output logic [ENTRY_WIDTH-1:0]           table_write_data,
  input  logic                             table_done,
  input  logic [ENTRY_WIDTH-1:0]           table_read_data,

  input  logic [1:0]                       count_cell,
  input  logic [1:0]                       count_framing,
  input  logic [1:0]                       count_crc,
  input  logic [1:0]                       count_reserved,
  input  logic [1:0]                       count_parity,
  input  logic [1:0]                       count_no_branch,
  input  logic [1:0]                       count_same_link,
  input  logic                             count_link_disabled,
  input  logic [1:0]                       count_copy,
  input  logic [1:0][LINK_WIDTH-1:0]       count_copy_link
);

  localparam int NUM_COUNTERS = 9 + NUM_LINKS;

  typedef enum logic [2:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_DECODE,
    HANDSHAKE_TABLE,
    HANDSHAKE_ACK
  } handshake_state_t;

  logic                          request_sync;
  logic                          notice_ack_sync;
  handshake_state_t              state;
  logic                          fresh;
  logic                          reject;
  logic [11:0]                   address;
  logic                          write;
  logic [31:0]                   write_data;

  logic [NUM_COUNTERS-1:0]       event_first;
  logic [NUM_COUNTERS-1:0]       event_second;
  logic [NUM_COUNTERS-1:0]       event_first_next;
  logic [NUM_COUNTERS-1:0]       event_second_next;
  logic [NUM_COUNTERS-1:0][31:0] counter;

  logic [31:0]                   read_value;
  logic                          mapped;
  logic                          writable;
  logic                          table_access;
  logic                          counter_hit;
  logic [4:0]                    counter_select;

  // crossings from the bridge
  mre_sync request_synchronizer (
    .clk     (clk),
    .reset   (1'b0),
    .data_in (request),
    .data_out(request_sync)
  );

  mre_sync notice_ack_synchronizer (
    .clk     (clk),
    .reset   (1'b0),
    .data_in (notice_ack),
    .data_out(notice_ack_sync)
  );

  // reset notice to the bridge
  // It is held from each core reset until the bridge acknowledges it, so that a reset shorter than an
  // APB cycle is never missed. Requests are refused until the acknowledge has fallen again, which
  // the bridge allows only after its core-ready flag has gone low.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      reset_notice <= 1'b1;
    end else if (notice_ack_sync) begin
      reset_notice <= 1'b0;
    end
  end

  // address decode, counters at 0x100 to 0x120 and COPIES_n from 0x140
  assign counter_hit = (address[11:8] == 4'h1) && (address[1:0] == 2'd0) &&
                       (((address[7:6] == 2'd0) && (address[5:2] <= 4'd8)) || ((address[7:6] == 2'd1) && ~address[5]));
  assign counter_select = address[6] ? 5'd9 + 5'(address[4:2]) : 5'(address[5:2]);

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    table_access = 1'b0;
    case (address)
      12'h000: begin
        read_value = SLICE_ID;
      end
      12'h004: begin
        read_value = {31'd0, ingress_enable};
        writable = 1'b1;
      end
      12'h008: begin
        read_value = {24'd0, link_enable};
        writable = 1'b1;
      end
      12'h00C: begin
        read_value = {15'd0, queues_empty, 7'd0, free_count};
      end
      12'h010: begin
        read_value = {21'd0, table_index};
        writable = 1'b1;
      end
      12'h014: begin
        writable = 1'b1;
        table_access = 1'b1;
      end
      default: begin
        if (counter_hit) begin
          read_value = counter[counter_select];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // core side of the handshake
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      state <= HANDSHAKE_IDLE;
      fresh <= 1'b1;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
    end else begin
      table_request <= 1'b0;
      case (state)
        HANDSHAKE_IDLE: begin
          if (request_sync) begin
            state <= HANDSHAKE_DECODE;
          end else begin
            fresh <= 1'b0;
          end
        end
        HANDSHAKE_DECODE: begin
          if (reject | ~mapped | (write & ~writable)) begin
            state <= HANDSHAKE_ACK;
            acknowledge <= 1'b1;
          end else if (table_access) begin
            state <= HANDSHAKE_TABLE;
            table_request <= 1'b1;
          end else begin
            state <= HANDSHAKE_ACK;
            acknowledge <= 1'b1;
          end
        end
        HANDSHAKE_TABLE: begin
          if (table_done) begin
            state <= HANDSHAKE_ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (~request_sync) begin
            state <= HANDSHAKE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // a request already high when the core leaves reset, or seen before the bridge has caught up
  // with a core reset, is answered with an error and has no effect
  always_ff @(posedge gated_clk) begin
    if (state == HANDSHAKE_IDLE && request_sync) begin
      reject <= fresh | reset_notice | notice_ack_sync;
      address <= request_address;
      write <= request_write;
      write_data <= request_write_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == HANDSHAKE_DECODE) begin
      acknowledge_error <= reject | ~mapped | (write & ~writable);
      acknowledge_read_data <= write ? 32'd0 : read_value;
    end else if (state == HANDSHAKE_TABLE && table_done) begin
      acknowledge_error <= 1'b0;
      acknowledge_read_data <= write ? 32'd0 : table_read_data;
    end
  end

  // control registers
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      ingress_enable <= 1'b0;
      link_enable <= '1;
      table_index <= '0;
    end else if (state == HANDSHAKE_DECODE && ~reject && write) begin
      case (address)
        12'h004: begin
          ingress_enable <= write_data[0];
        end
        12'h008: begin
          link_enable <= write_data[NUM_LINKS-1:0];
        end
        12'h010: begin
          table_index <= write_data[GROUP_WIDTH-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign table_write = write;
  assign table_write_data = write_data;

  // counters
  always_comb begin
    event_first_next = '0;
    event_second_next = '0;
    event_first_next[0] = count_cell[0];
    event_first_next[1] = count_cell[1];
    {event_second_next[2], event_first_next[2]} = count_framing;
    {event_second_next[3], event_first_next[3]} = count_crc;
    {event_second_next[4], event_first_next[4]} = count_reserved;
    {event_second_next[5], event_first_next[5]} = count_parity;
    {event_second_next[6], event_first_next[6]} = count_no_branch;
    {event_second_next[7], event_first_next[7]} = count_same_link;
    event_first_next[8] = count_link_disabled;
    for (int n = 0; n < NUM_LINKS; n++) begin
      event_first_next[9 + n] = count_copy[0] & (count_copy_link[0] == LINK_WIDTH'(n));
      event_second_next[9 + n] = count_copy[1] & (count_copy_link[1] == LINK_WIDTH'(n));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      event_first <= '0;
      event_second <= '0;
    end else begin
      event_first <= event_first_next;
      event_second <= event_second_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (core_rst) begin
        counter[c] <= '0;
      end else begin
        counter[c] <= counter[c] + 32'(event_first[c]) + 32'(event_second[c]);
      end
    end
  end

  assign clock_enable = (|event_first_next) | (|event_second_next) | (|event_first) | (|event_second) |
                        request_sync | fresh | (state != HANDSHAKE_IDLE) | core_rst;

endmodule
