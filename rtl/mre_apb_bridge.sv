module mre_apb_bridge (
  input  logic        apb_pclk,
  input  logic        gated_clk,
  input  logic        apb_presetn,
  output logic        clock_enable,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_read_data,
  input  logic        reset_notice,
  output logic        notice_ack
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_REQUEST,
    BRIDGE_DONE,
    BRIDGE_SKIP
  } bridge_state_t;

  logic          apb_reset;
  logic          select;
  logic          access;
  logic          acknowledge_sync;
  logic          notice_sync;
  logic [1:0]    ready_delay;
  logic          core_ready;
  bridge_state_t state;

  assign apb_reset = ~apb_presetn;

  // port valid captures
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      select <= 1'b0;
      access <= 1'b0;
    end else begin
      select <= apb_psel;
      access <= apb_psel & apb_penable;
    end
  end

  // crossings from the core
  mre_sync acknowledge_synchronizer (
    .clk     (apb_pclk),
    .reset   (apb_reset),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  mre_sync notice_synchronizer (
    .clk     (apb_pclk),
    .reset   (apb_reset),
    .data_in (reset_notice),
    .data_out(notice_sync)
  );

  // reset notice acknowledge and core-ready flag
  // The flag falls at the edge that raises the acknowledge, and a request started at that edge still
  // meets the notice or the acknowledge in the core. It rises three cycles after both have fallen.
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      notice_ack <= 1'b0;
      ready_delay <= '0;
      core_ready <= 1'b0;
    end else begin
      notice_ack <= notice_sync;
      ready_delay <= {ready_delay[0], ~notice_sync & ~notice_ack};
      core_ready <= ~notice_sync & ~notice_ack & (&ready_delay);
    end
  end

  // address, data and direction are the request's hold registers, so they load only while no
  // request is out
  always_ff @(posedge gated_clk) begin
    if (apb_psel && (state == BRIDGE_IDLE || state == BRIDGE_SKIP)) begin
      request_address <= apb_paddr;
      request_write <= apb_pwrite;
      request_write_data <= apb_pwdata;
    end
  end

  // the registered inputs still show the completed access in the cycle after pready, so that
  // cycle is skipped before a new access is taken
  always_ff @(posedge gated_clk) begin
    if (apb_reset) begin
      state <= BRIDGE_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        BRIDGE_IDLE: begin
          if (access && ~core_ready) begin
            state <= BRIDGE_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (access && ~acknowledge_sync) begin
            state <= BRIDGE_REQUEST;
            request <= 1'b1;
          end
        end
        BRIDGE_REQUEST: begin
          if (acknowledge_sync) begin
            state <= BRIDGE_DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= acknowledge_error;
          end
        end
        BRIDGE_DONE: begin
          state <= BRIDGE_SKIP;
          apb_pslverr <= 1'b0;
        end
        default: begin
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (apb_reset) begin
      apb_prdata <= '0;
    end else if (state == BRIDGE_REQUEST && acknowledge_sync) begin
      apb_prdata <= acknowledge_read_data;
    end else if (state == BRIDGE_IDLE && access && ~core_ready) begin
      apb_prdata <= '0;
    end
  end

  assign clock_enable = apb_psel | select | (state != BRIDGE_IDLE) | apb_reset;

endmodule
