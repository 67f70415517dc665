import argparse


def read_trace(path):
    codes = {}
    widths = {}
    scope = []
    current = {}
    steps = {}
    step = None
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
                widths[name] = int(words[2])
            elif words[0].startswith("#"):
                if step is not None:
                    steps[step] = dict(current)
            elif words[0].startswith("b"):
                for name in codes.get(words[1], []):
                    current[name] = words[0][1:].rjust(widths[name], "0")
                if "smt_step" in codes.get(words[1], []):
                    step = int(words[0][1:], 2)
            elif words[0][0] in "01xz":
                for name in codes.get(words[0][1:], []):
                    current[name] = words[0][0]
    if step is not None:
        steps[step] = dict(current)
    return steps


def show(value):
    if value is None:
        return "?"
    if set(value) <= {"0", "1"}:
        return hex(int(value, 2))
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--pair", nargs=2, action="append", default=[], metavar=("ORIGINAL", "COPY"))
    parser.add_argument("--step", type=int, help="the step in which the check fails")
    parser.add_argument("--show", nargs="*", default=[])
    args = parser.parse_args()

    steps = read_trace(args.trace)
    if not steps:
        print("difference: the trace holds no steps")
        return
    last = max(steps) if args.step is None else args.step
    if last not in steps:
        print(f"difference: the trace has no step {last}")
        return

    # signals of the copies beside their originals
    twins = []
    for original, copy in args.pair:
        for name in sorted(steps[last]):
            if name.startswith(copy + "."):
                twin = original + name[len(copy):]
                if twin in steps[last]:
                    twins.append((twin, name))
    if not twins:
        print("difference: no signal of the copies in the trace")
        return

    def apart(step):
        values = steps[step]
        return [(copy.split(".", 1)[1], values.get(twin), values.get(copy))
                for twin, copy in twins if values.get(twin) != values.get(copy)]

    def listing(signals):
        shown = [f"{name} (original {show(original)}, mutant {show(copy)})" for name, original, copy in signals[:4]]
        if len(signals) > 4:
            shown.append(f"and {len(signals) - 4} more")
        return ", ".join(shown)

    first = next(step for step in sorted(steps) if apart(step) or step >= last)
    if not apart(first):
        print(f"difference: the copies do not part by step {last}")
    elif first == 0:
        print(f"difference: the copies start apart in {listing(apart(0))}")
    else:
        print(f"difference: the copies start equal and first part at step {first} in {listing(apart(first))}")
    if args.show and first > 0:
        values = ", ".join(f"{name} {show(steps[first - 1].get(name))}" for name in args.show)
        print(f"difference: at step {first - 1}, before they part: {values}")
    if last != first:
        print(f"difference: at step {last}, where the check fails, they differ in {listing(apart(last))}")


if __name__ == "__main__":
    main()
