import argparse
import random
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["apb_clk"]
PATTERN_MARGIN = 16


class CheckError(Exception):
    pass


# NETLIST READING

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def read_models(model_files):
    """Pin directions of every cell model, and its kind as far as the trace needs it."""
    directions = {}
    kinds = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
            pins = directions.setdefault(module, {})
            for direction, name in re.findall(r"^\s*(input|output|inout)\b[^;]*?(\w+)\s*;", body, re.M):
                pins[name] = direction
            outputs = [name for name, direction in pins.items() if direction == "output"]
            if not all(re.search(rf"(^\s*assign\s+{name}\s*=|\b{name}\s*<=)", body, re.M) for name in outputs):
                kinds[module] = "no function"
            elif pins == {"A": "input", "Y": "output"}:
                if re.search(r"^\s*assign\s+Y\s*=\s*A\s*;", body, re.M):
                    kinds[module] = "buffer"
                elif re.search(r"^\s*assign\s+Y\s*=\s*~A\s*;", body, re.M):
                    kinds[module] = "inverter"
            elif pins == {"CLK": "input", "D": "input", "SE": "input", "SI": "input", "QN": "output"}:
                kinds[module] = "scan flop"
            elif pins.get("GCLK") == "output" and pins.get("CLK") == "input":
                kinds[module] = "clock gate"
    return directions, kinds


def read_netlist(path, directions, kinds):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one module, found {len(modules)}")
    body = text.split(";", 1)[1]

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    loads = {}
    drivers = {}
    missing = set()
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
    for cell, instance, connections in statement.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        instance = net_name(instance)
        if cell not in directions or kinds.get(cell) == "no function":
            missing.add(cell)
            continue
        pins = {}
        for pin_name, connection in pin.findall(connections):
            if connection.startswith("{"):
                nets = [net_name(part) for part in connection[1:-1].split(",") if part.strip()]
            else:
                nets = [net_name(connection)] if connection.strip() else []
            direction = directions[cell].get(pin_name)
            if direction is None:
                raise CheckError(f"instance {instance}: cell {cell} has no pin {pin_name}")
            pins[pin_name] = nets[0] if len(nets) == 1 else None
            for net in nets:
                if direction == "input":
                    loads.setdefault(net, []).append((instance, pin_name))
                else:
                    drivers.setdefault(net, []).append((instance, pin_name))
        instances[instance] = (cell, pins)
    if missing:
        raise CheckError("no simulation model with a function for cell " + ", ".join(sorted(missing)))

    # Assignments join a port to a net of another name
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body, re.M):
        aliases.setdefault(net_name(right), []).append(net_name(left))
    return ports, instances, loads, drivers, aliases


# CHAIN TRACING

def next_stops(net, instances, loads, aliases, kinds):
    """Scan inputs and output ports reached from a net through buffers and inverters, with the inversion on the way."""
    stops = []
    stack = [(net, 0, ())]
    seen = set()
    while stack:
        current, inverted, path = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        stops.append(("net", current, inverted, path))
        for alias in aliases.get(current, []):
            stack.append((alias, inverted, path))
        for instance, pin_name in loads.get(current, []):
            cell, pins = instances[instance]
            kind = kinds.get(cell)
            if kind == "scan flop" and pin_name == "SI":
                stops.append(("flop", instance, inverted, path))
            elif kind in ("buffer", "inverter") and pins.get("Y"):
                stack.append((pins["Y"], inverted ^ (kind == "inverter"), path + (instance,)))
    return stops


def clock_source(net, instances, drivers, ports, kinds, memo):
    if net in memo:
        return memo[net]
    source = None
    current = net
    for _ in range(64):
        if ports.get(current) == "input":
            source = current
            break
        found = drivers.get(current, [])
        if len(found) != 1:
            break
        instance, _ = found[0]
        cell, pins = instances[instance]
        if kinds.get(cell) == "clock gate":
            current = pins.get("CLK")
        elif kinds.get(cell) in ("buffer", "inverter"):
            current = pins.get("A")
        else:
            break
        if current is None:
            break
    memo[net] = source
    return source


def trace_chain(index, ports, instances, loads, aliases, kinds):
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    if start not in ports or end not in ports:
        raise CheckError(f"chain {index} not found: the netlist has no port {start if start not in ports else end}")
    members = []
    inverted = 0
    buffers = 0
    on_chain = set()
    net = start
    while True:
        stops = next_stops(net, instances, loads, aliases, kinds)
        flops = [stop for stop in stops if stop[0] == "flop"]
        outputs = [stop for stop in stops
                   if stop[0] == "net" and stop[1].startswith("scan_out[") and ports.get(stop[1]) == "output"]
        if len(flops) + len(outputs) == 0:
            raise CheckError(f"chain {index} not found: after {len(members)} flops, net {net} reaches no scan input "
                             f"and no scan_out port")
        if len(flops) + len(outputs) > 1:
            names = [stop[1] for stop in flops + outputs]
            raise CheckError(f"chain {index} forks after {len(members)} flops at net {net}: it reaches "
                             + ", ".join(names[:4]))
        if outputs:
            kind, port, step_inverted, path = outputs[0]
            if port != end:
                raise CheckError(f"chain {index} not found: scan_in[{index}] leads to {port}")
            return members, inverted ^ step_inverted, buffers + len(path)
        kind, flop, step_inverted, path = flops[0]
        if flop in on_chain:
            raise CheckError(f"chain {index} loops back to {flop}")
        on_chain.add(flop)
        members.append(flop)
        buffers += len(path)
        # The scan flop's only output is QN, so every flop inverts
        inverted ^= step_inverted ^ 1
        cell, pins = instances[flop]
        net = pins.get("QN")
        if net is None:
            raise CheckError(f"chain {index} not found: {flop} drives no net from QN")


def read_flow_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = (match.group(2), int(match.group(3)), [])
            elif line.startswith("  ") and current is not None:
                chains[current][2].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise CheckError(f"{path}: unparsed line: {line.rstrip()}")
    return chains


def trace(arguments):
    directions, kinds = read_models(arguments.models)
    ports, instances, loads, drivers, aliases = read_netlist(arguments.netlist, directions, kinds)
    flow_list = read_flow_list(arguments.flow_list)
    scan_flops = {name for name, (cell, pins) in instances.items() if kinds.get(cell) == "scan flop"}
    clock_memo = {}
    problems = []
    traced = {}
    for index in range(CHAINS):
        try:
            members, inverted, buffers = trace_chain(index, ports, instances, loads, aliases, kinds)
        except CheckError as error:
            problems.append(str(error))
            continue
        clocks = sorted({clock_source(instances[flop][1].get("CLK"), instances, drivers, ports, kinds, clock_memo)
                         or "no port" for flop in members})
        traced[index] = (members, inverted, clocks)
        listed = flow_list.get(index)
        note = ""
        if listed is None:
            problems.append(f"chain {index}: not in the flow's list {arguments.flow_list}")
        else:
            listed_length, listed_members = listed[1:]
            if len(members) != listed_length or len(listed_members) != listed_length:
                problems.append(f"chain {index}: unexpected length, traced {len(members)} flops, the flow's list "
                                f"gives {listed_length}")
            elif members != listed_members:
                position = next(number for number, (ours, theirs) in enumerate(zip(members, listed_members))
                                if ours != theirs)
                problems.append(f"chain {index}: order differs from the flow's list at flop {position + 1} "
                                f"({members[position]} traced, {listed_members[position]} listed)")
            else:
                note = ", same order as the flow's list"
        if clocks != [CHAIN_CLOCKS[index]]:
            problems.append(f"chain {index}: clocked from {', '.join(clocks)}, expected {CHAIN_CLOCKS[index]} alone")
        print(f"trace: chain {index} {'/'.join(clocks)} {len(members)} flops, {buffers} buffers and inverters, "
              f"{'inverting' if inverted else 'not inverting'}{note}")

    on_chains = sum(len(members) for members, inverted, clocks in traced.values())
    unique = len({flop for members, inverted, clocks in traced.values() for flop in members})
    if unique != on_chains:
        problems.append(f"{on_chains - unique} flops sit on more than one chain")
    if len(traced) == CHAINS and unique != len(scan_flops):
        problems.append(f"{len(scan_flops) - unique} of {len(scan_flops)} scan flops lie on no chain")
    print(f"trace: {unique} of {len(scan_flops)} scan flops on {len(traced)} chains")
    if problems:
        for problem in problems:
            print(f"SCAN TRACE FAIL: {problem}")
        sys.exit(1)

    # The pattern: a walking one, then pseudo-random bits, each part longer than the longest chain
    longest = max(len(members) for members, inverted, clocks in traced.values())
    walk = longest + PATTERN_MARGIN
    cycles = 2 * walk
    generator = random.Random(arguments.seed)
    bits = []
    for index in range(CHAINS):
        sequence = [1] + [0] * (walk - 1) + [generator.randint(0, 1) for _ in range(walk)]
        bits.append(sequence)
    with open(arguments.pattern, "w") as handle:
        for cycle in range(cycles):
            word = sum(bits[index][cycle] << index for index in range(CHAINS))
            handle.write(f"{word:02x}\n")
    with open(arguments.chains, "w") as handle:
        handle.write(f"cycles {cycles}\n")
        for index in range(CHAINS):
            members, inverted, clocks = traced[index]
            handle.write(f"chain {index} clock {clocks[0]} length {len(members)} inverted {inverted}\n")
    print(f"trace: pattern of {cycles} cycles in {arguments.pattern}")


# SIMULATION RESULT

def read_chains(path):
    cycles = None
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^cycles (\d+)$", line)
            if match:
                cycles = int(match.group(1))
                continue
            match = re.match(r"^chain (\d+) clock (\S+) length (\d+) inverted ([01])$", line)
            if not match:
                raise CheckError(f"{path}: unparsed line: {line.rstrip()}")
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if cycles is None or sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: incomplete chain file")
    return cycles, chains


def best_delay(sent, seen):
    """Delay and inversion under which the output copies the input for the longest stretch at the end."""
    best = None
    for delay in range(len(seen)):
        for inverted in (0, 1):
            matched = 0
            for cycle in range(len(seen) - 1, delay - 1, -1):
                if seen[cycle] != str(sent[cycle - delay] ^ inverted):
                    break
                matched += 1
            if best is None or matched > best[2]:
                best = (delay, inverted, matched)
    return best


def read_logs(paths, cycles):
    """Bits seen at each scan_out, per run; a bit that differs between runs of other initial states is X."""
    runs = []
    for path in paths:
        seen = {index: [] for index in range(CHAINS)}
        finished = False
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^SCAN OUT (\d+) ([01xzXZ])$", line.strip())
                if match:
                    seen[int(match.group(1))].append(match.group(2).lower().replace("z", "x"))
                elif line.startswith("SCAN SHIFT DONE"):
                    finished = True
        if not finished:
            raise CheckError(f"the simulation did not finish (no end line in {path})")
        for index in range(CHAINS):
            if len(seen[index]) != cycles:
                raise CheckError(f"{path}: {len(seen[index])} bits of scan_out[{index}], expected {cycles}")
        runs.append(seen)
    return {index: "".join(bits[0] if len(set(bits)) == 1 else "x"
                           for bits in zip(*(run[index] for run in runs)))
            for index in range(CHAINS)}


def judge(arguments):
    cycles, chains = read_chains(arguments.chains)
    with open(arguments.pattern) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if len(words) != cycles:
        raise CheckError(f"{arguments.pattern}: {len(words)} words, expected {cycles}")
    observed = read_logs(arguments.log, cycles)
    failed = False
    for index in range(CHAINS):
        clock, length, inverted = chains[index]
        sent = [(word >> index) & 1 for word in words]
        seen = observed[index]
        label = f"{clock} {length} flops, {'inverting' if inverted else 'not inverting'}"
        unknown = [cycle for cycle in range(length, cycles) if seen[cycle] not in "01"]
        wrong = [cycle for cycle in range(length, cycles)
                 if seen[cycle] in "01" and int(seen[cycle]) != sent[cycle - length] ^ inverted]
        if unknown:
            print(f"chain {index}: FAIL  {label}, X on scan_out[{index}] after the flush in {len(unknown)} cycles, "
                  f"first at cycle {unknown[0]}")
            failed = True
        elif wrong:
            delay, found_inverted, matched = best_delay(sent, seen)
            fit = (f"the last {matched} bits fit a delay of {delay}, {'inverting' if found_inverted else 'not inverting'}"
                   if 2 * matched >= cycles - length else "no delay fits the last half of the bits")
            print(f"chain {index}: FAIL  {label}, {len(wrong)} wrong bits on scan_out[{index}], first at cycle "
                  f"{wrong[0]}; {fit}")
            failed = True
        else:
            print(f"chain {index}: PASS  {label}, {cycles - length} bits after the flush match")
    if failed:
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--models", nargs="+", required=True)
    trace_parser.add_argument("--flow-list", required=True)
    trace_parser.add_argument("--chains", required=True)
    trace_parser.add_argument("--pattern", required=True)
    trace_parser.add_argument("--seed", type=int, default=1)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--chains", required=True)
    judge_parser.add_argument("--pattern", required=True)
    judge_parser.add_argument("--log", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        trace(arguments) if arguments.command == "trace" else judge(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
