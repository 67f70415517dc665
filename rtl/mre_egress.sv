module mre_egress
  import mre_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst,
  output logic                       active,

  input  logic                       read_start,
  input  logic [LINK_WIDTH-1:0]      read_link,
  input  logic [GROUP_WIDTH-1:0]     read_group,
  input  logic [3:0][BEAT_WIDTH-1:0] read_data,

  output logic                       port_valid,
  output logic                       port_sop,
  output logic [LINK_WIDTH-1:0]      port_link,
  output logic [BEAT_WIDTH-1:0]      port_data,

  output logic                       count_copy
);

  logic [5:0]             stage;
  logic [3:0]             beat_select;
  logic [LINK_WIDTH-1:0]  link;
  logic [7:0]             new_crc;
  logic [GROUP_WIDTH-1:0] new_group;
  logic [BEAT_WIDTH-1:0]  beat;

  // beat k of a copy reaches its channel register three cycles after the start, plus k, so stage
  // bit 2 + k selects bank pair k
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:0], read_start};
    end
  end

  assign beat_select = stage[5:2];

  // new header, computed at the start
  always_ff @(posedge clk) begin
    if (read_start) begin
      link <= read_link;
      new_crc <= header_crc({5'd0, read_group});
      new_group <= read_group;
    end
  end

  // read data selection and header rewrite
  always_comb begin
    beat = '0;
    for (int k = 0; k < 4; k++) begin
      if (beat_select[k]) begin
        beat = beat | read_data[k];
      end
    end
    if (beat_select[0]) begin
      beat[23:0] = {new_crc, 5'd0, new_group};
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_valid <= 1'b0;
      port_sop <= 1'b0;
    end else begin
      port_valid <= |beat_select;
      port_sop <= beat_select[0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_link <= '0;
    end else if (beat_select[0]) begin
      port_link <= link;
    end
  end

  always_ff @(posedge clk) begin
    if (|beat_select) begin
      port_data <= beat;
    end
  end

  assign count_copy = port_valid & port_sop;

  assign active = read_start | (|stage) | port_valid;

endmodule
