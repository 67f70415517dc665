#!/usr/bin/env python3
"""Scan shift through every chain of a netlist: testbench from the traced chains, then the verdict."""

import argparse
import json
import os
import random
import re
import sys

from gate_netlist import Netlist, is_buffer, is_flop, is_inverter, port_declarations
from spare_report import netlist_spares

CHAINS = 16
EXTRA_CYCLES = 48
HALF_PERIOD_NS = 5


def reach(netlist, net, target, depth=0):
    # scan steps from a net: flop SI pins and the chain's end, through buffers and inverters alone
    if net == target:
        return [(None, 0, net)]
    found = []
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cells[instance]
        if is_flop(cell) and pin == "SI":
            found.append((instance, 0, net))
        elif (is_buffer(cell) or is_inverter(cell)) and pin == "A" and depth < 64:
            output = netlist.instances[instance].get("Y")
            if output is not None:
                for step, inverted, _ in reach(netlist, netlist.net(output), target, depth + 1):
                    found.append((step, inverted + is_inverter(cell), net))
    return found


def trace(netlist, chain):
    # from scan_in through buffers, inverters and scan flops to scan_out
    net = netlist.net("scan_in[%d]" % chain)
    target = netlist.net("scan_out[%d]" % chain)
    flops = []
    inversions = 0
    visited = set()
    while True:
        steps = reach(netlist, net, target)
        if len(steps) != 1:
            raise ValueError("chain %d: net %s leads to %d scan steps after %d flops" % (chain, net, len(steps), len(flops)))
        instance, inverted, _ = steps[0]
        inversions += inverted
        if instance is None:
            return flops, inversions % 2
        if instance in visited:
            raise ValueError("chain %d loops at %s" % (chain, instance))
        visited.add(instance)
        flops.append(instance)
        pins = netlist.instances[instance]
        output = "QN" if "QN" in pins else "Q"
        if output not in pins:
            raise ValueError("chain %d: %s has no output" % (chain, instance))
        inversions += output == "QN"
        net = netlist.net(pins[output])


def prepare(args):
    netlist = Netlist(args.netlist, "mre_slice")
    chains = []
    for chain in range(CHAINS):
        flops, inverted = trace(netlist, chain)
        chains.append({"chain": chain, "length": len(flops), "inverted": inverted})
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(1)
    for chain in chains:
        chain["pattern"] = "".join(generator.choice("01") for _ in range(cycles))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"cycles": cycles, "chains": chains}, handle, indent=1)

    ports = port_declarations(netlist)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, low, high) in sorted(ports.items()):
        width = "" if low is None else "[%d:%d] " % (high, low)
        lines.append("  %s %s%s%s;" % ("logic" if direction == "input" else "wire", width, name,
                                        " = '0" if direction == "input" else ""))
    lines.append("  localparam int CYCLES = %d;" % cycles)
    lines.append("  logic [CYCLES-1:0] pattern [%d];" % CHAINS)
    lines.append("  string samples [%d];" % CHAINS)
    connections = ",\n".join("    .%s(%s)" % (name, name) for name in sorted(ports))
    lines.append("  mre_slice dut (\n%s\n  );" % connections)
    lines.append("  always #%d clk = ~clk;" % HALF_PERIOD_NS)
    lines.append("  always #%d apb_pclk = ~apb_pclk;" % HALF_PERIOD_NS)
    lines.append("  initial begin")
    for chain in chains:
        lines.append("    pattern[%d] = %d'b%s;" % (chain["chain"], cycles, chain["pattern"][::-1]))
    lines += ["    rst_n = 1'b1;",
              "    apb_presetn = 1'b1;",
              "    scan_en = 1'b1;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      for (int chain = 0; chain < %d; chain++)" % CHAINS,
              "        scan_in[chain] = pattern[chain][cycle];",
              "      @(posedge clk);",
              "      @(negedge clk);",
              "      for (int chain = 0; chain < %d; chain++)" % CHAINS,
              "        samples[chain] = {samples[chain], $sformatf(\"%b\", scan_out[chain])};",
              "    end",
              "    for (int chain = 0; chain < %d; chain++)" % CHAINS,
              "      $display(\"SAMPLES %0d %s\", chain, samples[chain]);",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))
    for chain in chains:
        print("chain %2d: %d flops, %s" % (chain["chain"], chain["length"],
                                           "inverted" if chain["inverted"] else "not inverted"))
    # a free spare flip-flop has its scan input on the group's tie net, so no chain reaches it
    spares = netlist_spares(netlist)
    free = [name for name, state in spares.items() if state == "free"]
    print("chains pass over %d free spare cells of %d named spare_, %d of them flip-flops" % (
        len(free), len(spares), sum(is_flop(netlist.cells[name]) for name in free)))
    return 0


def judge(args):
    setup = json.load(open(os.path.join(args.out, "chains.json")))
    samples = {}
    done = False
    for line in open(args.log, errors="replace"):
        match = re.match(r"\s*SAMPLES (\d+) ([01xzXZ]*)\s*$", line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
        done = done or line.strip() == "SHIFT DONE"
    failures = 0
    if not done:
        print("simulation did not finish: no SHIFT DONE in %s" % args.log)
        failures += 1
    flops = 0
    for chain in setup["chains"]:
        number = chain["chain"]
        length = chain["length"]
        flops += length
        print("FIGURE scan_chain_%d_flops %d" % (number, length))
        seen = samples.get(number, "")
        if len(seen) != setup["cycles"]:
            print("chain %d: %d samples, expected %d" % (number, len(seen), setup["cycles"]))
            failures += 1
            continue
        flip = "10" if chain["inverted"] else "01"
        expected = "".join(flip[int(bit)] for bit in chain["pattern"])
        # the bit shifted in at cycle k is out after the edge of cycle k + length - 1
        arrived = seen[length - 1:]
        wanted = expected[:len(arrived)]
        if arrived != wanted:
            wrong = next(index for index, pair in enumerate(zip(arrived, wanted)) if pair[0] != pair[1])
            print("chain %d: bit %d of the pattern arrived as %s, expected %s" % (
                number, wrong, arrived[wrong], wanted[wrong]))
            failures += 1
        elif "x" not in seen[:length - 1] and length > 1:
            print("chain %d: output known before %d shifts, so the chain is shorter" % (number, length))
            failures += 1
    print("FIGURE scan_flops %d" % flops)
    print("FIGURE scan_chains_failed %d" % failures)
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else judge(args)
    except (ValueError, OSError, KeyError) as error:
        print("error: %s" % error)
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
