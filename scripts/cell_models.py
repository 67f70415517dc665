#!/usr/bin/env python3
"""Write zero-delay Verilog models of standard cells from their Liberty functions."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    # yields (argument, body) for every group of this kind at any depth
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def expression(function):
    # Liberty operators to Verilog; operands side by side are an AND
    if "'" in function:
        raise ValueError("postfix complement in %r" % function)
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()01]|\S", function)
    out = []
    for token in tokens:
        if token in "*&":
            out.append("&")
        elif token in "+|":
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in "01":
            out.append("1'b" + token)
        elif token in ("^", "(", ")"):
            out.append(token)
        elif re.match(r"[A-Za-z_]", token):
            if out and (out[-1] == ")" or re.match(r"[A-Za-z_]", out[-1])):
                out.append("&")
            out.append(token)
        else:
            raise ValueError("unknown token %r in %r" % (token, function))
        if token == "(" and len(out) > 1 and (out[-2] == ")" or re.match(r"[A-Za-z_]", out[-2])):
            out.insert(len(out) - 1, "&")
    return " ".join(out).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def cell_model(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"))
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]

    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError("%s: clock gate style %s" % (name, gating))
        clock = next(pin for pin in inputs if "CLK" in pin)
        enables = " | ".join(pin for pin in inputs if pin != clock)
        lines += ["  reg enable_latch;",
                  "  always @(%s) if (!%s) enable_latch = %s;" % (" or ".join(inputs), clock, enables),
                  "  assign %s = %s & enable_latch;" % (outputs[0], clock)]
        return "\n".join(lines + ["endmodule", ""])

    for state, state_body in list(groups(body, "ff")) + list(groups(body, "latch")):
        true_name, false_name = [part.strip() for part in state.split(",")]
        lines.append("  reg %s;" % true_name)
        lines.append("  wire %s = ~%s;" % (false_name, true_name))
        clear = attribute(state_body, "clear")
        preset = attribute(state_body, "preset")
        clocked_on = attribute(state_body, "clocked_on")
        if clocked_on:
            edge = "negedge" if clocked_on.startswith("!") else "posedge"
            sensitivity = ["%s %s" % (edge, clocked_on.lstrip("!"))]
            for level in (clear, preset):
                if level:
                    sensitivity.append(("negedge %s" if level.startswith("!") else "posedge %s") % level.lstrip("!"))
            lines.append("  always @(%s)" % " or ".join(sensitivity))
            data = expression(attribute(state_body, "next_state"))
            assign = "<="
        else:
            lines.append("  always @*")
            data = expression(attribute(state_body, "data_in"))
            assign = "="
        if clear:
            lines.append("    if (%s) %s %s 1'b0; else" % (expression(clear), true_name, assign))
        if preset:
            lines.append("    if (%s) %s %s 1'b1; else" % (expression(preset), true_name, assign))
        enable = attribute(state_body, "enable")
        if enable:
            lines.append("    if (%s) %s %s %s;" % (expression(enable), true_name, assign, data))
        else:
            lines.append("    %s %s %s;" % (true_name, assign, data))

    for pin in outputs:
        function = pins[pin][1]
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function)))
    return "\n".join(lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--have", nargs="*", default=[], help="model files whose modules are kept as they are")
    args = parser.parse_args()

    have = set()
    for path in args.have:
        have.update(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))

    written = 0
    with open(args.output, "w") as out:
        out.write("/* verilator lint_off DECLFILENAME */\n/* verilator lint_off UNUSEDSIGNAL */\n")
        out.write("/* verilator lint_off LATCH */\n/* verilator lint_off MULTIDRIVEN */\n")
        for path in args.liberty:
            for name, body in groups(read_text(path), "cell"):
                if name in have:
                    continue
                if re.search(r"\bstatetable\b", body) and not attribute(body, "clock_gating_integrated_cell"):
                    continue
                try:
                    out.write(cell_model(name, body))
                except (ValueError, StopIteration) as error:
                    print("no model for %s: %s" % (name, error), file=sys.stderr)
                    continue
                written += 1
    print("%d cell models in %s" % (written, args.output))
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
