module mre_tree_table
  import mre_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic [1:0]                        phase,
  output logic                              active,

  input  logic [1:0]                        lookup_valid,
  input  logic [1:0][GROUP_WIDTH-1:0]       lookup_group,
  output logic [1:0]                        result_valid,
  output logic                              result_parity_error,
  output logic                              result_no_branch,
  output logic                              result_same_link,
  output logic [SET_WIDTH-1:0]              result_set,
  output logic [GROUP_WIDTH-1:0]            result_group_lo,
  output logic [GROUP_WIDTH-1:0]            result_group_hi,

  input  logic                              table_request,
  input  logic                              table_write,
  input  logic [GROUP_WIDTH-1:0]            table_index,
  input  logic [ENTRY_WIDTH-1:0]            table_write_data,
  output logic                              table_done,
  output logic [ENTRY_WIDTH-1:0]            table_read_data
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_WRITE,
    ACCESS_DONE
  } access_state_t;

  access_state_t              access_state;
  logic [2*ENTRY_WIDTH-1:0]   access_word;

  logic [1:0]                 ram_select;
  logic [7:0]                 ram_address;
  logic                       ram_access;
  logic                       ram_write;
  logic [2*ENTRY_WIDTH-1:0]   ram_write_data;
  logic [3:0][2*ENTRY_WIDTH-1:0] ram_read_data;

  logic                       lookup_pending;
  logic                       lookup_port;
  logic [1:0]                 lookup_select;
  logic                       lookup_half;
  logic                       word_valid;
  logic                       word_port;
  logic [ENTRY_WIDTH-1:0]     word;

  logic [GROUP_WIDTH-1:0]     port_group;
  logic                       port_lookup;

  logic                       valid_0;
  logic                       valid_1;
  logic [LINK_WIDTH-1:0]      link_0;
  logic [LINK_WIDTH-1:0]      link_1;
  logic [GROUP_WIDTH-1:0]     group_0;
  logic [GROUP_WIDTH-1:0]     group_1;
  logic                       swap;
  logic [LINK_WIDTH-1:0]      link_lo;
  logic [LINK_WIDTH-1:0]      link_hi;

  // port 0 looks up in phase 0 and port 1 in phase 2, when their beat 0 is written, and register
  // accesses use the odd phases, so no two requests ever meet
  assign port_group = lookup_group[phase[1]];
  assign port_lookup = lookup_valid[phase[1]];

  always_comb begin
    if (phase[0]) begin
      ram_select = table_index[10:9];
      ram_address = table_index[8:1];
      ram_access = (access_state == ACCESS_READ) | (access_state == ACCESS_WRITE);
    end else begin
      ram_select = port_group[10:9];
      ram_address = port_group[8:1];
      ram_access = port_lookup;
    end
  end

  assign ram_write = phase[0] & (access_state == ACCESS_WRITE);

  // no write mask, so the other half of the word is written back as read
  assign ram_write_data = table_index[0] ? {table_write_data, access_word[ENTRY_WIDTH-1:0]} :
                                           {access_word[2*ENTRY_WIDTH-1:ENTRY_WIDTH], table_write_data};

  for (genvar m = 0; m < 4; m++) begin : g_ram
    mre_ram_256x64 ram (
      .clk         (clk),
      .chip_enable (ram_access & (ram_select == 2'(m))),
      .write_enable(ram_write),
      .address     (ram_address),
      .write_data  (ram_write_data),
      .read_data   (ram_read_data[m])
    );
  end

  // lookup pipeline
  always_ff @(posedge clk) begin
    if (core_rst) begin
      lookup_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      lookup_pending <= ~phase[0] & port_lookup;
      word_valid <= lookup_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (~phase[0] & port_lookup) begin
      lookup_port <= phase[1];
      lookup_select <= port_group[10:9];
      lookup_half <= port_group[0];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_pending) begin
      word_port <= lookup_port;
      word <= lookup_half ? ram_read_data[lookup_select][2*ENTRY_WIDTH-1:ENTRY_WIDTH] :
                            ram_read_data[lookup_select][ENTRY_WIDTH-1:0];
    end
  end

  // parity check and fanout-set decode
  assign valid_0 = word[14];
  assign link_0 = word[13:11];
  assign group_0 = word[10:0];
  assign valid_1 = word[29];
  assign link_1 = word[28:26];
  assign group_1 = word[25:15];

  assign swap = ~valid_0 | (valid_1 & (link_1 < link_0));
  assign link_lo = swap ? link_1 : link_0;
  assign link_hi = swap ? link_0 : link_1;

  assign result_valid[0] = word_valid & ~word_port;
  assign result_valid[1] = word_valid & word_port;
  assign result_parity_error = ^word;
  assign result_no_branch = ~valid_0 & ~valid_1;
  assign result_same_link = valid_0 & valid_1 & (link_0 == link_1);
  assign result_set = (valid_0 & valid_1) ? pair_set(link_lo, link_hi) : SET_WIDTH'(link_lo);
  assign result_group_lo = swap ? group_1 : group_0;
  assign result_group_hi = swap ? group_0 : group_1;

  // register access: read in an odd phase, merge, write back two cycles later
  always_ff @(posedge clk) begin
    if (core_rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (table_request) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          if (phase[0]) begin
            access_state <= ACCESS_CAPTURE;
          end
        end
        ACCESS_CAPTURE: begin
          access_state <= table_write ? ACCESS_WRITE : ACCESS_DONE;
        end
        ACCESS_WRITE: begin
          access_state <= ACCESS_DONE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_CAPTURE) begin
      access_word <= ram_read_data[table_index[10:9]];
    end
  end

  assign table_done = access_state == ACCESS_DONE;
  assign table_read_data = table_index[0] ? access_word[2*ENTRY_WIDTH-1:ENTRY_WIDTH] : access_word[ENTRY_WIDTH-1:0];

  assign active = |lookup_valid | lookup_pending | word_valid | table_request | (access_state != ACCESS_IDLE);

endmodule
