#!/usr/bin/env python3
"""Cell buffer bank inputs over the bench's idle window: the verdict from the simulator's logs."""

import argparse
import re
import sys

# the bench's idle window is 12,000 clk cycles
MIN_WINDOW_CYCLES = 10000
INPUTS = ("ce_in", "addr_in", "wd_in")
SCOPE = "mre_slice_tb.dut."
PROBE = ".bank_idle_probe."
MARKERS = ("idle_start_ns", "idle_end_ns")


def source_text(files, name):
    matches = [path for path in files if path.endswith("/" + name)]
    if len(matches) != 1:
        raise ValueError("the RTL list holds %d copies of %s" % (len(matches), name))
    text = open(matches[0]).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def single(pattern, text, what):
    found = re.findall(pattern, text)
    if len(found) != 1:
        raise ValueError("%d matches for %s, one expected" % (len(found), what))
    return found[0]


def bank_macros(files, top):
    """Paths below the top of every macro that the cell buffer's bank pairs instantiate."""
    buffer = single(r"\bmre_cell_buffer\s+(\w+)\s*\(", source_text(files, top + ".sv"), "the cell buffer")
    text = source_text(files, "mre_cell_buffer.sv")
    low, high, block = single(r"\bfor\s*\(\s*genvar\s+\w+\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*:\s*(g_bank)\b",
                              text, "the bank loop")
    rams = re.findall(r"\bmre_ram_256x128\s+(\w+)\s*\(", text)
    if not rams:
        raise ValueError("the cell buffer holds no mre_ram_256x128")
    macro = single(r"\bfakeram_256x128\s+(\w+)\s*\(", source_text(files, "mre_ram_256x128.sv"), "the macro")
    return ["%s.%s[%d].%s.%s" % (buffer, block, k, ram, macro) for k in range(int(low), int(high)) for ram in rams]


def read_log(path, problems, label):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError:
        problems.append("error: no %s log %s" % (label, path))
        return [], {}
    markers = {}
    bench_pass = False
    for line in lines:
        match = re.fullmatch(r"FIGURE (idle_start_ns|idle_end_ns) (\S+)", line.strip())
        if match:
            markers[match.group(1)] = float(match.group(2))
        elif line.strip() == "BENCH PASS":
            bench_pass = True
        elif line.startswith("BENCH FAIL"):
            problems.append("error: %s run: %s" % (label, line.strip()))
    if not bench_pass:
        problems.append("error: the bench did not pass in the %s run" % label)
    for marker in MARKERS:
        if marker not in markers:
            problems.append("error: the %s run printed no %s" % (label, marker))
    return lines, markers


def judge(args):
    problems = []
    expected = bank_macros(args.rtl, args.top)

    if args.window_status != 0:
        problems.append("error: simulator exit code %d in the window run" % args.window_status)
    if args.status != 0:
        problems.append("error: simulator exit code %d in the probe run" % args.status)
    _, window_markers = read_log(args.window_log, problems, "window")
    lines, probe_markers = read_log(args.log, problems, "probe")
    if window_markers and probe_markers and window_markers != probe_markers:
        problems.append("error: the runs disagree on the idle window: %s and %s"
                        % (window_markers, probe_markers))

    window = None
    counts = {}
    for line in lines:
        if line.startswith("WINDOW "):
            match = re.fullmatch(r"WINDOW from_ns (\S+) to_ns (\S+) edges (\d+) first_ns (\S+) last_ns (\S+)", line.strip())
            if not match:
                problems.append("error: unparsed window line: %s" % line.strip())
                continue
            window = (float(match.group(1)), float(match.group(2)), int(match.group(3)),
                      float(match.group(4)), float(match.group(5)))
        elif line.startswith("TOGGLES "):
            match = re.fullmatch(r"TOGGLES (\S+) (\d+) (\d+) (\S+) (\d+)", line.strip())
            path = match.group(1) if match else ""
            if not match or not path.startswith(SCOPE) or PROBE not in path:
                problems.append("error: unparsed probe line: %s" % line.strip())
                continue
            macro, signal = path[len(SCOPE):].split(PROBE, 1)
            if signal not in INPUTS:
                problems.append("error: unparsed probe line: %s" % line.strip())
                continue
            counts[(macro, signal)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                                       int(match.group(5)))

    cycles = 0
    if window is None:
        problems.append("error: the probe run printed no window")
    else:
        start, end, cycles, first, last = window
        print("window: %d clk cycles from %.3f ns to %.3f ns, between the bench's markers %.1f ns and %.1f ns"
              % (cycles, first, last, start, end))
        if window_markers and (start, end) != tuple(window_markers.get(marker) for marker in MARKERS):
            problems.append("error: the probe judged %.3f ns to %.3f ns, not the bench's idle window" % (start, end))
        if cycles < MIN_WINDOW_CYCLES:
            problems.append("error: %d cycles in the window, fewer than %d" % (cycles, MIN_WINDOW_CYCLES))

    for macro in sorted({macro for macro, _ in counts} - set(expected)):
        problems.append("error: probe outside the cell buffer's banks: %s" % macro)

    probed = []
    toggles = 0
    toggle_bits = 0
    for macro in expected:
        missing = [signal for signal in INPUTS if (macro, signal) not in counts]
        if missing:
            problems.append("error: macro %s: no count for %s" % (macro, ", ".join(missing)))
            continue
        probed.append(macro)
        moving = []
        fields = []
        for signal in INPUTS:
            edges, bits, first, unknown = counts[(macro, signal)]
            toggles += edges
            toggle_bits += bits
            if edges:
                moving.append(signal)
                fields.append("%s %d cycles %d bits from %.3f ns" % (signal, edges, bits, first))
            else:
                fields.append("%s 0" % signal)
            if unknown:
                problems.append("unknown in the idle window: %s %s in %d cycles" % (macro, signal, unknown))
        print("macro %s: %s" % (macro, ", ".join(fields)))
        if moving:
            problems.append("toggling in the idle window: %s %s" % (macro, " ".join(moving)))

    banks = sorted({macro.rsplit(".", 2)[0] for macro in probed})
    for problem in problems:
        print(problem)
    print("FIGURE bank_idle_window_cycles %d" % cycles)
    print("FIGURE bank_idle_banks_probed %d" % len(banks))
    print("FIGURE bank_idle_macros_probed %d" % len(probed))
    print("FIGURE bank_idle_toggles %d" % toggles)
    print("FIGURE bank_idle_toggle_bits %d" % toggle_bits)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window-log", required=True)
    parser.add_argument("--window-status", type=int, required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    args = parser.parse_args()
    try:
        return judge(args)
    except (ValueError, OSError) as error:
        print("error: %s" % error)
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
