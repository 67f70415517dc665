from pyosys import libyosys as ys


class SharedStart(ys.Pass):
    def __init__(self):
        super().__init__("shared_start", "start each register of a copy equal to its twin in the original")

    def help(self):
        ys.log("\n")
        ys.log("    shared_start -pair ORIGINAL COPY [-pair ORIGINAL COPY ...]\n")
        ys.log("\n")
        ys.log("On a flattened top, assumes in the first step that every register under instance COPY\n")
        ys.log("holds the value of the register of the same name under ORIGINAL. Start values stay free\n")
        ys.log("otherwise. A register without a twin is an error.\n")
        ys.log("\n")

    def execute(self, args, design):
        pairs = []
        args = list(args)
        position = 1
        while position < len(args):
            if args[position] == "-pair" and position + 2 < len(args):
                pairs.append((args[position + 1], args[position + 2]))
                position += 3
            else:
                ys.log_error(f"shared_start: unexpected argument {args[position]}\n")
        if not pairs:
            ys.log_error("shared_start: no -pair given\n")

        ys.log_header(design, "Tying the start of each copied register to its original.\n")
        top = design.top_module()
        if top is None:
            ys.log_error("shared_start: no top module\n")

        # register bits by wire name
        state = {}
        for cell in top.cells_.values():
            if not cell.is_builtin_ff():
                continue
            for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
                if bit.wire is None:
                    ys.log_error(f"shared_start: register {cell.name.str()} drives a constant\n")
                state[(bit.wire.name.str(), bit.offset)] = bit.wire

        # twins by instance name
        twins = {}
        for original, copy in pairs:
            for name, bit in state:
                if name.startswith(f"\\{copy}."):
                    twin = f"\\{original}." + name[len(copy) + 2:]
                    if (twin, bit) not in state:
                        ys.log_error(f"shared_start: {name[1:]}[{bit}] has no twin under {original}\n")
                    twins.setdefault((twin, name), []).append(bit)
                elif name.startswith(f"\\{original}."):
                    copied = f"\\{copy}." + name[len(original) + 2:]
                    if (copied, bit) not in state:
                        ys.log_error(f"shared_start: {name[1:]}[{bit}] has no twin under {copy}\n")
        if not twins:
            ys.log_error("shared_start: no registers under the copies\n")

        # one assumption a register, held in the first step only
        first_step = top.Initstate(ys.IdString("$shared_start$first_step"))
        bits = 0
        for (twin, name), offsets in sorted(twins.items()):
            original_bits = ys.SigSpec()
            copy_bits = ys.SigSpec()
            for bit in sorted(offsets):
                original_bits.append(ys.SigSpec(state[(twin, bit)], bit, 1))
                copy_bits.append(ys.SigSpec(state[(name, bit)], bit, 1))
            label = name[1:]
            equal = top.addWire(ys.IdString(f"$shared_start${label}$equal"))
            top.addEq(ys.IdString(f"$shared_start${label}$eq"), original_bits, copy_bits, ys.SigSpec(equal))
            top.addAssume(ys.IdString(f"$shared_start${label}$assume"), ys.SigSpec(equal), first_step)
            bits += len(offsets)
            ys.log(f"  {label} = {twin[1:]} ({len(offsets)} bits)\n")
        ys.log(f"Tied {len(twins)} registers, {bits} bits.\n")


shared_start = SharedStart()
