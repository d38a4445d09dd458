import argparse
import re
import sys

STATE_CELLS = ("$dff", "$dlatch")


def read_module(path):
    lines = open(path).read().splitlines()
    boxes = {}
    while True:
        modules = [n for n, line in enumerate(lines) if line.startswith("module ")]
        box = next((n for n in modules if lines[n - 1] == "attribute \\blackbox 1"), None)
        if box is None:
            break
        # A black box is kept only as its ports: name to (direction, width)
        ports = {}
        end = next(n for n in range(box, len(lines)) if lines[n] == "end")
        for line in lines[box:end]:
            match = re.match(r"\s*wire (?:width (\d+) )?(input|output|inout) \d+ (\S+)$", line)
            if match:
                ports[match.group(3)[1:]] = (match.group(2), int(match.group(1) or 1))
        boxes[lines[box].split()[1]] = ports
        start = box
        while lines[start - 1].startswith("attribute "):
            start -= 1
        del lines[start:end + 1]
    if len(modules) != 1:
        sys.exit(f"prepare: expected one flattened module in {path}, found {len(modules)}")
    return lines, boxes


def wire_widths(lines):
    widths = {}
    for line in lines:
        match = re.match(r"\s*wire (.*)$", line)
        if match:
            words = match.group(1).split()
            widths[words[-1]] = int(words[words.index("width") + 1]) if "width" in words else 1
    return widths


def signal_bits(signal, widths):
    match = re.fullmatch(r"(\S+) \[(\d+):(\d+)\]", signal)
    if match:
        return match.group(1), int(match.group(3)), int(match.group(2))
    match = re.fullmatch(r"(\S+) \[(\d+)\]", signal)
    if match:
        return match.group(1), int(match.group(2)), int(match.group(2))
    if signal not in widths:
        sys.exit(f"prepare: a register drives {signal}, not a wire or part of one")
    return signal, 0, widths[signal] - 1


def cells(lines):
    found = []
    cell = None
    for number, line in enumerate(lines):
        match = re.match(r"\s*cell (\S+) (\S+)$", line)
        if match:
            cell = {"type": match.group(1), "name": match.group(2), "ports": {}, "params": {}, "lines": {},
                    "start": number}
            continue
        if cell is None:
            continue
        if re.match(r"\s*end$", line):
            cell["stop"] = number
            found.append(cell)
            cell = None
            continue
        match = re.match(r"\s*connect \\(\S+) (.+)$", line)
        if match:
            cell["ports"][match.group(1)] = match.group(2).strip()
            cell["lines"][match.group(1)] = number
        match = re.match(r"\s*parameter \\(\S+) (.+)$", line)
        if match:
            cell["params"][match.group(1)] = match.group(2).strip()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="\\clk")
    parser.add_argument("--copies", nargs="+", default=["original", "mutant"])
    parser.add_argument("--share", help="registers whose next value the mutated copy takes from the original")
    parser.add_argument("--share-check", help="combinational check that the shared next values are alike")
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held in every cycle")
    parser.add_argument("model")
    parser.add_argument("out")
    args = parser.parse_args()

    lines, boxes = read_module(args.model)
    widths = wire_widths(lines)
    found = cells(lines)
    declared = ["  wire \\prepare_first_step"]
    added = ["  cell $initstate \\prepare_initial", "    connect \\Y \\prepare_first_step", "  end"]
    counter = 0

    def new_wire(width):
        nonlocal counter
        counter += 1
        name = f"\\prepare_{counter}"
        declared.append(f"  wire width {width} {name}")
        return name

    def rewire(cell, port, signal):
        line = cell["lines"][port]
        lines[line] = lines[line].split("connect")[0] + f"connect \\{port} {signal}"
        cell["ports"][port] = signal

    # HELD INPUTS
    for hold in args.hold:
        port, value = hold.split("=")
        number = next((n for n, line in enumerate(lines)
                       if re.fullmatch(r"  wire (width \d+ )?input \d+ \\" + port, line)), None)
        if number is None:
            sys.exit(f"prepare: no input {port} to hold")
        lines[number] = re.sub(r"input \d+ ", "", lines[number])
        width = widths["\\" + port]
        added.append(f"  connect \\{port} {width}'" + value * width)

    # MACROS
    # A macro is cut out. Each of its outputs takes a free value in every cycle, one value for an instance
    # and its twin in the other copy, and the inputs of the two instances join the compared outputs.
    macro_pairs = []
    shared_outputs = {}
    for cell in found:
        if cell["type"] not in boxes:
            continue
        copy = next((n for n, prefix in enumerate(args.copies) if cell["name"].startswith("\\" + prefix + ".")), None)
        if copy is None:
            sys.exit(f"prepare: macro {cell['name']} is outside the copies")
        name = cell["name"][len(args.copies[copy]) + 2:]
        for port, (direction, width) in boxes[cell["type"]].items():
            if port not in cell["ports"]:
                sys.exit(f"prepare: port {port} of macro {cell['name']} is not connected")
            if direction == "output":
                if (name, port) not in shared_outputs:
                    shared_outputs[(name, port)] = new_wire(width)
                    added += [f"  cell $anyseq \\prepare_free_{counter}", f"    parameter \\WIDTH {width}",
                              f"    connect \\Y {shared_outputs[(name, port)]}", "  end"]
                added.append(f"  connect {cell['ports'][port]} {shared_outputs[(name, port)]}")
            elif direction == "input" and copy == 1:
                twin = next((c for c in found if c["name"] == "\\" + args.copies[0] + "." + name), None)
                if twin is None:
                    sys.exit(f"prepare: macro {cell['name']} has no twin in the first copy")
                macro_pairs.append((twin["ports"][port], cell["ports"][port], width))
            elif direction != "input":
                sys.exit(f"prepare: macro {cell['name']} has a port {port} of direction {direction}")
        start = cell["start"]
        while lines[start - 1].strip().startswith("attribute "):
            start -= 1
        lines[start:cell["stop"] + 1] = [""] * (cell["stop"] + 1 - start)
    if macro_pairs:
        asserts = [c for c in found if c["type"] == "$assert"]
        if len(asserts) != 1:
            sys.exit(f"prepare: expected one assertion to extend with the macro inputs, found {len(asserts)}")
        width = sum(w for _, _, w in macro_pairs)
        equal = new_wire(1)
        extended = new_wire(1)
        added += ["  cell $eq \\prepare_macro_inputs", "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
                  "    connect \\A { " + " ".join(a for a, _, _ in macro_pairs) + " }",
                  "    connect \\B { " + " ".join(b for _, b, _ in macro_pairs) + " }",
                  f"    connect \\Y {equal}", "  end",
                  "  cell $and \\prepare_obligation", "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {asserts[0]['ports']['A']}", f"    connect \\B {equal}",
                  f"    connect \\Y {extended}", "  end"]
        rewire(asserts[0], "A", extended)

    # SHARED NEXT VALUES
    # A line 'TARGET ... : SOURCE ...' names registers of the unit whose next value is a function of the
    # SOURCE registers alone. In every cycle that both copies hold equal sources, the mutated copy takes
    # the original copy's next value, and otherwise a free one. The equal case does not change the mutated
    # copy, as the check written to --share-check shows, and the free case only widens it.
    shares = []
    if args.share:
        for text in open(args.share).read().splitlines():
            if text.strip() and not text.startswith("#"):
                targets, sources = text.split(":")
                shares.append((targets.split(), sources.split()))
    original, mutant = ("\\" + copy + "." for copy in args.copies[:2]) if shares else ("", "")
    by_output = {c["ports"]["Q"]: c for c in found if c["type"] == "$dff"}
    check_pairs = []
    for targets, sources in shares:
        for source in sources:
            for prefix in (original, mutant):
                if prefix + source not in widths:
                    sys.exit(f"prepare: no register {prefix}{source}")
        width = sum(widths[original + source] for source in sources)
        equal = new_wire(1)
        added += [f"  cell $eq \\prepare_equal_{counter}", "    parameter \\A_SIGNED 0",
                  "    parameter \\B_SIGNED 0", f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}",
                  "    parameter \\Y_WIDTH 1",
                  "    connect \\A { " + " ".join(original + source for source in sources) + " }",
                  "    connect \\B { " + " ".join(mutant + source for source in sources) + " }",
                  f"    connect \\Y {equal}", "  end"]
        for target in targets:
            pairs = [(q, c) for q, c in by_output.items() if signal_bits(q, widths)[0] == mutant + target]
            if not pairs:
                sys.exit(f"prepare: no register {mutant}{target}")
            for output, cell in pairs:
                twin = by_output.get(original + output[len(mutant):])
                if twin is None:
                    sys.exit(f"prepare: {output} has no twin in the original copy")
                width = int(cell["params"]["WIDTH"])
                check_pairs.append((twin["ports"]["D"], cell["ports"]["D"], width))
                free = new_wire(width)
                load = new_wire(width)
                added += [f"  cell $anyseq \\prepare_free_{counter}", f"    parameter \\WIDTH {width}",
                          f"    connect \\Y {free}", "  end",
                          f"  cell $mux \\prepare_share_{counter}", f"    parameter \\WIDTH {width}",
                          f"    connect \\A {free}", f"    connect \\B {twin['ports']['D']}",
                          f"    connect \\S {equal}", f"    connect \\Y {load}", "  end"]
                rewire(cell, "D", load)

    # CLOCK GATES
    # The gate cell's latch is open while the clock is low and its output is the clock ANDed with the
    # latch. A gated register therefore loads at a rising edge exactly when the latch input was high
    # in the cycle before, so it becomes a register of the main clock with that input as its enable.
    gates = {}
    for cell in found:
        if cell["type"] != "$dlatch":
            continue
        if cell["ports"]["EN"] != args.clock or cell["params"].get("EN_POLARITY") not in ("0", "1'0"):
            sys.exit(f"prepare: latch {cell['name']} is not a clock gate latch open while the clock is low")
        gates[cell["ports"]["Q"]] = cell["ports"]["D"]
    gated = {}
    for cell in found:
        if cell["type"] == "$and" and set((cell["ports"]["A"], cell["ports"]["B"])) - {args.clock} <= set(gates):
            inputs = set((cell["ports"]["A"], cell["ports"]["B"]))
            if args.clock in inputs and len(inputs) == 2:
                gated[cell["ports"]["Y"]] = gates[(inputs - {args.clock}).pop()]
    aliases = {}
    for line in lines:
        match = re.match(r"\s*connect (\S+) (\S+)$", line)
        if match and match.group(2) in gated:
            aliases[match.group(1)] = gated[match.group(2)]
    gated.update(aliases)

    registers = []
    for cell in found:
        if cell["type"] not in STATE_CELLS:
            if re.match(r"\$(a|s|al)?dff|\$sdff|\$dffsr|\$adlatch|\$ff$|\$aldff", cell["type"]):
                sys.exit(f"prepare: {cell['type']} {cell['name']} left after dffunmap")
            continue
        if cell["type"] == "$dlatch":
            continue
        clock = cell["ports"]["CLK"]
        if cell["params"].get("CLK_POLARITY") not in ("1", "1'1"):
            sys.exit(f"prepare: {cell['name']} is not clocked on the rising edge")
        if clock != args.clock:
            if clock not in gated:
                sys.exit(f"prepare: {cell['name']} is clocked by {clock}, neither the clock nor a gate of it")
            width = int(cell["params"]["WIDTH"])
            load = new_wire(width)
            added += [f"  cell $mux \\prepare_enable_{counter}", f"    parameter \\WIDTH {width}",
                      f"    connect \\A {cell['ports']['Q']}", f"    connect \\B {cell['ports']['D']}",
                      f"    connect \\S {gated[clock]}", f"    connect \\Y {load}", "  end"]
            rewire(cell, "CLK", args.clock)
            rewire(cell, "D", load)
        registers.append(cell)

    # SHARED FIRST STATE
    # Every register of the copies starts at zero and loads a free value at the first edge, the same
    # value in both copies, so that they hold one arbitrary state in the second step.
    prefixes = tuple("\\" + copy + "." for copy in args.copies)
    covered = [set() for _ in args.copies]
    others = 0
    parts = []
    for cell in registers:
        signal = cell["ports"]["Q"]
        copy = next((n for n, prefix in enumerate(prefixes) if signal.startswith(prefix)), None)
        if copy is None:
            others += 1
            continue
        wire, low, high = signal_bits(signal, widths)
        name = wire[len(prefixes[copy]):]
        covered[copy].update((name, bit) for bit in range(low, high + 1))
        parts.append((cell, wire, name, low, high))
    # A register that only one copy keeps is unused in the other and takes a value of its own
    unpaired = set.union(*covered) - set.intersection(*covered)
    if not set.intersection(*covered):
        sys.exit("prepare: no register found in the copies")

    shared = {}
    for name in sorted({name for name, _ in set.union(*covered)}):
        width = max(widths.get(prefix + name, 0) for prefix in prefixes)
        shared[name] = new_wire(width)
        added += [f"  cell $anyseq \\prepare_free_{counter}", f"    parameter \\WIDTH {width}",
                  f"    connect \\Y {shared[name]}", "  end"]
    zero = {}
    for cell, wire, name, low, high in parts:
        width = high - low + 1
        whole = widths[wire] == width
        value = shared[name] if whole else f"{shared[name]} [{high}:{low}]" if width > 1 else f"{shared[name]} [{low}]"
        zero.setdefault(wire, set()).update(range(low, high + 1))
        line = cell["lines"]["D"]
        data = lines[line].split("connect \\D ")[1].strip()
        load = new_wire(width)
        lines[line] = lines[line].split("connect")[0] + f"connect \\D {load}"
        added += [f"  cell $mux \\prepare_select_{counter}", f"    parameter \\WIDTH {width}",
                  f"    connect \\A {data}", f"    connect \\B {value}",
                  "    connect \\S \\prepare_first_step", f"    connect \\Y {load}", "  end"]
    for number in sorted((n for n, line in enumerate(lines) if re.match(r"\s*wire ", line)
                          and line.split()[-1] in zero), reverse=True):
        wire = lines[number].split()[-1]
        above = number - 1
        while lines[above].strip().startswith("attribute"):
            if lines[above].strip().startswith("attribute \\init"):
                sys.exit(f"prepare: {wire} already has an initial value")
            above -= 1
        lines.insert(number, f"  attribute \\init {widths[wire]}'" + "0" * widths[wire])

    module = next(n for n, line in enumerate(lines) if line.startswith("module "))
    end = next(n for n in range(module, len(lines)) if lines[n] == "end")
    lines[end:end] = added
    lines[module + 1:module + 1] = declared
    open(args.out, "w").write("\n".join(line for line in lines if line) + "\n")

    # CHECK OF THE SHARED NEXT VALUES
    # The mutated copy's sources are tied to the original's and every other register is left free, so the
    # next values agree only if they are one function of the sources.
    if shares:
        check_lines = list(lines)
        check_added = []
        final = {c["name"]: c for c in cells(check_lines)}
        renamed = 0
        for targets, sources in shares:
            for source in sources:
                for output, cell in by_output.items():
                    if signal_bits(output, widths)[0] == mutant + source:
                        renamed += 1
                        dummy = f"\\check_source_{renamed}"
                        check_added.insert(0, f"  wire width {cell['params']['WIDTH']} {dummy}")
                        line = final[cell["name"]]["lines"]["Q"]
                        check_lines[line] = check_lines[line].split("connect")[0] + f"connect \\Q {dummy}"
                check_added.append(f"  connect {mutant + source} {original + source}")
        width = sum(w for _, _, w in check_pairs)
        check_added += ["  wire \\check_alike", "  cell $eq \\check_compare", "    parameter \\A_SIGNED 0",
                        "    parameter \\B_SIGNED 0", f"    parameter \\A_WIDTH {width}",
                        f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
                        "    connect \\A { " + " ".join(a for a, _, _ in check_pairs) + " }",
                        "    connect \\B { " + " ".join(b for _, b, _ in check_pairs) + " }",
                        "    connect \\Y \\check_alike", "  end",
                        "  cell $assert \\check_assert", "    connect \\A \\check_alike",
                        "    connect \\EN 1'1", "  end"]
        module = next(n for n, line in enumerate(check_lines) if line.startswith("module "))
        end = next(n for n in range(module, len(check_lines)) if check_lines[n] == "end")
        wires = [line for line in check_added if line.startswith("  wire")]
        body = [line for line in check_added if not line.startswith("  wire")]
        check_lines[end:end] = body
        check_lines[module + 1:module + 1] = wires
        open(args.share_check, "w").write("\n".join(line for line in check_lines if line) + "\n")

    print(f"prepare: {len(set.intersection(*covered))} register bits of {len(args.copies)} copies start from one "
          f"free state, {len(unpaired)} kept by one copy only; {len(gates)} clock gates read as enables; "
          f"{others} registers outside the copies; {len(shared_outputs)} macro outputs free, "
          f"{sum(w for _, _, w in macro_pairs)} macro input bits compared; held: {' '.join(args.hold) or 'none'}")


if __name__ == "__main__":
    main()
