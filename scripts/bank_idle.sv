`timescale 1ns/1ps

module bank_idle_window;

  // The bench prints its markers to 0.1 ns, and an edge counts once it lies more than this past
  // the start marker, so the start edge itself stays out and the end edge is in.
  localparam realtime MARKER_ROUNDING_NS = 0.1;

  wire clk = mre_slice_tb.dut.clk;

  real     from_ns;
  real     to_ns;
  bit      armed;
  longint  edges;
  realtime first_ns;
  realtime last_ns;

  initial begin
    armed = $value$plusargs("bank_idle_from_ns=%f", from_ns) && $value$plusargs("bank_idle_to_ns=%f", to_ns);
  end

  function automatic bit judged();
    return armed && $realtime > from_ns + MARKER_ROUNDING_NS && $realtime <= to_ns + MARKER_ROUNDING_NS;
  endfunction

  always @(posedge clk) begin
    if (judged()) begin
      if (edges == 0) begin
        first_ns = $realtime;
      end
      last_ns = $realtime;
      edges++;
    end
  end

  final begin
    if (armed) begin
      $display("WINDOW from_ns %.3f to_ns %.3f edges %0d first_ns %.3f last_ns %.3f", from_ns, to_ns, edges,
               first_ns, last_ns);
    end
  end

endmodule

module bank_idle_input #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] previous;
  bit               sampled;
  longint           toggle_edges;
  longint           toggle_bits;
  longint           unknown_edges;
  realtime          first_toggle;

  // the value is read before the edge's updates, as the macro captures it
  always @(posedge bank_idle_window.clk) begin
    automatic int bits = 0;
    if (sampled) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (value[i] !== previous[i]) begin
          bits++;
        end
      end
    end
    if (bank_idle_window.judged()) begin
      if (bits != 0) begin
        if (toggle_edges == 0) begin
          first_toggle = $realtime;
        end
        toggle_edges++;
        toggle_bits += bits;
      end
      if ($isunknown(value)) begin
        unknown_edges++;
      end
    end
    previous = value;
    sampled = 1'b1;
  end

  final begin
    $display("TOGGLES %m %0d %0d %.3f %0d", toggle_edges, toggle_bits, first_toggle, unknown_edges);
  end

endmodule

module bank_idle_probe (
  input logic         chip_enable,
  input logic [7:0]   address,
  input logic [127:0] write_data
);

  bank_idle_input #(.WIDTH(1)) ce_in (.value(chip_enable));
  bank_idle_input #(.WIDTH(8)) addr_in (.value(address));
  bank_idle_input #(.WIDTH(128)) wd_in (.value(write_data));

endmodule

bind fakeram_256x128 bank_idle_probe bank_idle_probe (.chip_enable(ce_in), .address(addr_in), .write_data(wd_in));
