#!/usr/bin/env python3
"""Four-state reset check of a netlist: testbench from its ports, then the verdict."""

import argparse
import os
import re
import sys

from gate_netlist import Netlist, is_flop, port_declarations
from spare_report import netlist_spares

CONTROL_OUTPUTS = ["ing0_ready", "ing1_ready", "egr0_valid", "egr1_valid", "egr0_sop", "egr1_sop",
                   "egr0_link", "egr1_link", "apb_pready", "apb_pslverr"]
CLK_HALF_PS = 555
APB_HALF_PS = 5000
CORE_RESET_EDGES = 4
APB_RESET_EDGES = 2
# the reset register tree delays the core reset by up to four clk cycles, and the outputs are registered
SETTLE_CYCLES = 6
CHECK_CYCLES = 400


def prepare(args):
    netlist = Netlist(args.netlist, "mre_slice")
    ports = port_declarations(netlist)
    missing = [name for name in CONTROL_OUTPUTS + ["clk", "apb_pclk", "rst_n", "apb_presetn"] if name not in ports]
    if missing:
        raise ValueError("netlist has no port %s" % ", ".join(missing))

    lines = ["`timescale 1ps/1ps", "module xcheck_tb;"]
    for name, (direction, low, high) in sorted(ports.items()):
        width = "" if low is None else "[%d:%d] " % (high, low)
        lines.append("  %s %s%s%s;" % ("logic" if direction == "input" else "wire", width, name,
                                        " = '0" if direction == "input" else ""))
    connections = ",\n".join("    .%s(%s)" % (name, name) for name in sorted(ports))
    lines.append("  mre_slice dut (\n%s\n  );" % connections)
    lines.append("  int unknown;")
    lines.append("  bit core_checked;")
    lines.append("  bit apb_checked;")
    lines.append("  always #%d clk = ~clk;" % CLK_HALF_PS)
    lines.append("  always #%d apb_pclk = ~apb_pclk;" % APB_HALF_PS)
    lines.append("  task automatic report(input string name, input logic [7:0] value, input bit checked);")
    lines.append("    if (checked && $isunknown(value)) begin")
    lines.append("      unknown++;")
    lines.append("      if (unknown <= 20)")
    lines.append("        $display(\"UNKNOWN %s = %b at %0t ps\", name, value, $time);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("  always @(negedge clk) begin")
    for name in CONTROL_OUTPUTS:
        domain = "apb_checked" if name.startswith("apb") else "core_checked"
        lines.append("    report(\"%s\", 8'(%s), %s);" % (name, name, domain))
    lines.append("  end")
    lines += ["  initial begin",
              "    rst_n = 1'b0;",
              "    apb_presetn = 1'b0;",
              "    fork",
              "      begin",
              "        repeat (%d) @(posedge clk);" % CORE_RESET_EDGES,
              "        #1 rst_n = 1'b1;",
              "        repeat (%d) @(posedge clk);" % SETTLE_CYCLES,
              "        core_checked = 1'b1;",
              "      end",
              "      begin",
              "        repeat (%d) @(posedge apb_pclk);" % APB_RESET_EDGES,
              "        #1 apb_presetn = 1'b1;",
              "        @(posedge apb_pclk);",
              "        #1 apb_checked = 1'b1;",
              "      end",
              "    join",
              "    repeat (%d) @(posedge clk);" % CHECK_CYCLES,
              "    $display(\"CHECKED %%0d cycles, %%0d unknown samples\", %d, unknown);" % CHECK_CYCLES,
              "    $finish;",
              "  end",
              "endmodule", ""]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "xcheck_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))
    spares = netlist_spares(netlist)
    free = [name for name, state in spares.items() if state == "free"]
    print("simulation passes over %d free spare cells of %d named spare_: %d free flip-flops stay X, "
          "their outputs unloaded" % (len(free), len(spares), sum(is_flop(netlist.cells[name]) for name in free)))
    return 0


def judge(args):
    unknown = None
    outputs = set()
    for line in open(args.log, errors="replace"):
        match = re.match(r"\s*CHECKED (\d+) cycles, (\d+) unknown samples", line)
        if match:
            unknown = int(match.group(2))
        match = re.match(r"\s*UNKNOWN (\w+) = (\S+) at (\d+) ps", line)
        if match:
            outputs.add(match.group(1))
            print(line.strip())
    if unknown is None:
        print("simulation did not finish: no CHECKED line in %s" % args.log)
        print("FAIL")
        return 1
    print("FIGURE xcheck_unknown_samples %d" % unknown)
    print("FIGURE xcheck_unknown_outputs %d" % len(outputs))
    print("PASS" if unknown == 0 else "FAIL")
    return 0 if unknown == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else judge(args)
    except (ValueError, OSError) as error:
        print("error: %s" % error)
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
