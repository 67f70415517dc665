module mre_cell_buffer
  import mre_pkg::*;
(
  input  logic                             clk,
  input  logic [1:0]                       read_clk,
  input  logic                             core_rst,
  input  logic                             scan_en,
  input  logic [1:0]                       phase,

  input  logic [1:0]                       write_valid,
  input  logic [1:0][SLOT_WIDTH-1:0]       write_slot,
  input  logic [1:0][BEAT_WIDTH-1:0]       write_data,

  input  logic [1:0]                       read_start,
  input  logic [1:0][SLOT_WIDTH-1:0]       read_slot,
  output logic [3:0][BEAT_WIDTH-1:0]       read_data
);

  localparam int HALF_WIDTH = BEAT_WIDTH / 2;

  logic [1:0][SLOT_WIDTH-1:0] reader_slot;
  logic [1:0][2:0]            reader_count;
  logic [1:0]                 reading;

  // readers
  for (genvar r = 0; r < 2; r++) begin : g_reader
    always_ff @(posedge read_clk[r]) begin
      if (core_rst) begin
        reader_count[r] <= 3'd0;
      end else if (read_start[r]) begin
        reader_count[r] <= 3'd4;
      end else if (reader_count[r] != 3'd0) begin
        reader_count[r] <= reader_count[r] - 3'd1;
      end
    end

    always_ff @(posedge read_clk[r]) begin
      if (read_start[r]) begin
        reader_slot[r] <= read_slot[r];
      end
    end

    assign reading[r] = reader_count[r] != 3'd0;
  end

  // bank pairs
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [1:0]            owner;
    logic                  chip_enable;
    logic                  write_enable;
    logic [SLOT_WIDTH-1:0] address;
    logic [BEAT_WIDTH-1:0] bank_write_data;
    logic [BEAT_WIDTH-1:0] bank_read_data;
    logic                  read_issued;
    logic                  channel_clk;
    logic [BEAT_WIDTH-1:0] channel_data;

    // owner 0 is writer 0, 1 reader 1, 2 writer 1 and 3 reader 0
    assign owner = 2'(phase - 2'(k));

    always_comb begin
      case (owner)
        2'd0: begin
          chip_enable = write_valid[0];
          address = write_slot[0];
        end
        2'd1: begin
          chip_enable = reading[1];
          address = reader_slot[1];
        end
        2'd2: begin
          chip_enable = write_valid[1];
          address = write_slot[1];
        end
        default: begin
          chip_enable = reading[0];
          address = reader_slot[0];
        end
      endcase
    end

    assign write_enable = ~owner[0];
    assign bank_write_data = owner[1] ? write_data[1] : write_data[0];

    mre_ram_256x128 ram_upper (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (bank_write_data[BEAT_WIDTH-1:HALF_WIDTH]),
      .read_data   (bank_read_data[BEAT_WIDTH-1:HALF_WIDTH])
    );

    mre_ram_256x128 ram_lower (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (bank_write_data[HALF_WIDTH-1:0]),
      .read_data   (bank_read_data[HALF_WIDTH-1:0])
    );

    // read data register in the channel, clocked only in the cycle after a read
    always_ff @(posedge clk) begin
      if (core_rst) begin
        read_issued <= 1'b0;
      end else begin
        read_issued <= chip_enable & owner[0];
      end
    end

    mre_clock_gate channel_gate (
      .clk        (clk),
      .enable     (read_issued | core_rst),
      .test_enable(scan_en),
      .gated_clk  (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_data <= bank_read_data;
    end

    assign read_data[k] = channel_data;
  end

endmodule
