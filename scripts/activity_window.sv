`timescale 1ns/1ps

module activity_window;

  real from_ns;
  real to_ns;
  string dump_file;
  bit window_end;

  // the dump opens at the window's start and the run ends at its end, so every time in the file
  // belongs to the window
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)
        && $value$plusargs("activity_vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      #(from_ns);
      $dumpvars(0, mre_slice_tb.dut, activity_window.window_end);
      #(to_ns - from_ns);
      window_end = 1'b1;
      $dumpflush;
      #0.001;
      $finish;
    end
  end

endmodule
