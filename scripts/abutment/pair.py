import argparse
import re
import sys
import tomllib
from pathlib import Path

MODULE = "riverside_csi"

# CHAIN PORTS
# West port, east port, width, and the direction of the west port. The east partner has the other direction.
CHAIN_PAIRS = [
    ("est_in_valid", "est_out_valid", 1, "input"),
    ("est_in_data", "est_out_data", 64, "input"),
    ("est_in_tag", "est_out_tag", 8, "input"),
    ("est_in_ready", "est_out_ready", 1, "output"),
    ("rpt_out_valid", "rpt_in_valid", 1, "output"),
    ("rpt_out_data", "rpt_in_data", 40, "output"),
    ("rpt_out_ready", "rpt_in_ready", 1, "input"),
]

# Seam net, driving copy and port, receiving copy and port
SEAM = [
    ("est_valid", "u_west", "est_out_valid", "u_east", "est_in_valid"),
    ("est_data", "u_west", "est_out_data", "u_east", "est_in_data"),
    ("est_tag", "u_west", "est_out_tag", "u_east", "est_in_tag"),
    ("est_ready", "u_east", "est_in_ready", "u_west", "est_out_ready"),
    ("rpt_valid", "u_east", "rpt_out_valid", "u_west", "rpt_in_valid"),
    ("rpt_data", "u_east", "rpt_out_data", "u_west", "rpt_in_data"),
    ("rpt_ready", "u_west", "rpt_in_ready", "u_east", "rpt_out_ready"),
]

SHARED = ["core_clk"]
COPIES = {"u_west": "west", "u_east": "east"}


def stop(message):
    print(f"abutment pair: cannot run: {message}")
    sys.exit(1)


# NETLIST PORTS
def read_ports(netlist):
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        stop(f"netlist {netlist}: {error.strerror}")
    match = re.search(rf"^\s*module\s+{MODULE}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        stop(f"netlist {netlist} has no module {MODULE}")
    order = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for kind, msb, lsb, names in declaration.findall(match.group(2)):
        if msb and int(lsb) != 0:
            stop(f"bus {names.strip()} in {netlist} is [{msb}:{lsb}], not counted down to 0")
        width = int(msb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (kind, width, msb != "")
    missing = [name for name in order if name not in ports]
    if missing:
        stop(f"ports without a declaration in {netlist}: {' '.join(missing)}")
    return order, ports


def check_chain(ports):
    problems = []
    for west, east, width, direction in CHAIN_PAIRS:
        other = "output" if direction == "input" else "input"
        for name, kind in ((west, direction), (east, other)):
            if name not in ports:
                problems.append(f"{name} is missing")
            elif ports[name][:2] != (kind, width):
                problems.append(f"{name} is {ports[name][0]} of width {ports[name][1]}, not {kind} of width {width}")
    if problems:
        stop("chain ports differ from the interface: " + "; ".join(problems))


# INSERTED CELLS
# Each line names a copy, one of its pins, a buffer cell with pins A and Y, and a count. That many buffers are placed
# in series ahead of the pin in the generated top.
def read_inserts(path):
    inserts = {}
    if not path:
        return inserts
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"insert file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in COPIES or not fields[3].isdigit():
            stop(f"{path}:{number}: expected COPY PIN CELL COUNT, found '{line}'")
        inserts[(fields[0], fields[1])] = (fields[2], int(fields[3]))
    return inserts


# TOP NETLIST
# Every net of the top is kept with its nodes (a top port, or copy and pin) for the top's own SPEF
class Top:
    def __init__(self):
        self.ports = []
        self.declarations = []
        self.wires = []
        self.cells = []
        self.nets = {}

    def connect(self, net, node, direction):
        self.nets.setdefault(net, []).append((node, direction))


def write_top(path, order, ports, inserts):
    seam_ports = {}
    for net, driver, driver_port, receiver, receiver_port in SEAM:
        seam_ports[(driver, driver_port)] = net
        seam_ports[(receiver, receiver_port)] = net

    top = Top()
    for name in order:
        kind, width, vector = ports[name]
        bus = f"[{width - 1}:0] " if vector else ""
        names = [name] if name in SHARED else [f"{side}_{name}" for instance, side in COPIES.items() if (instance, name) not in seam_ports]
        for port in names:
            top.ports.append(port)
            top.declarations.append(f"  {kind} {bus}{port};")
            for bit in (range(width) if vector else [None]):
                bit_name = port if bit is None else f"{port}[{bit}]"
                top.connect(bit_name, ("port", bit_name), "I" if kind == "input" else "O")

    for net, driver, driver_port, _, _ in SEAM:
        kind, width, vector = ports[driver_port]
        top.wires.append(f"  wire {f'[{width - 1}:0] ' if vector else ''}{net};")

    used = set()

    # A pin named in the insert file is reached through its chain of buffers
    def bit_net(instance, pin, net):
        if (instance, pin) not in inserts:
            return net
        used.add((instance, pin))
        cell, count = inserts[(instance, pin)]
        stem = re.sub(r"\W", "_", f"{COPIES[instance]}_{pin}")
        source = net
        for index in range(count):
            target = f"insert_{stem}_{index}"
            cell_name = f"insert_{stem}_cell_{index}"
            top.wires.append(f"  wire {target};")
            top.cells.append(f"  {cell} {cell_name} (.A({source}), .Y({target}));")
            top.connect(source, ("pin", f"{cell_name}:A"), "I")
            top.connect(target, ("pin", f"{cell_name}:Y"), "O")
            source = target
        return source

    instances = []
    for instance in COPIES:
        connections = []
        for name in order:
            kind, width, vector = ports[name]
            if name in SHARED:
                net = name
            elif (instance, name) in seam_ports:
                net = seam_ports[(instance, name)]
            else:
                net = f"{COPIES[instance]}_{name}"
            direction = "I" if kind == "input" else "O"
            bits = []
            for bit in (range(width - 1, -1, -1) if vector else [None]):
                pin = name if bit is None else f"{name}[{bit}]"
                wire = net if bit is None else f"{net}[{bit}]"
                if kind == "input":
                    wire = bit_net(instance, pin, wire)
                top.connect(wire, ("pin", f"{instance}:{pin}"), direction)
                bits.append(wire)
            connection = bits[0] if len(bits) == 1 and not vector else "{" + ", ".join(bits) + "}"
            connections.append(f"    .{name}({connection})")
        instances.append(f"  {MODULE} {instance} (\n" + ",\n".join(connections) + "\n  );")

    unused = [f"{instance} {pin}" for instance, pin in inserts if (instance, pin) not in used]
    if unused:
        stop(f"insert file names pins that are no input of a copy: {', '.join(unused)}")

    lines = [f"module {MODULE}_pair ("]
    lines.append(",\n".join(f"  {name}" for name in top.ports))
    lines.append(");")
    lines += top.declarations + top.wires + top.cells + instances
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return top


# TOP PARASITICS
# Abutted pins meet with no wire. Each net of the top gets a network of 1 mOhm links from its first node to the
# others, so that the copies' own networks, read later with -path, join across the seam into one network per net.
def write_spef(path, top):
    lines = [
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{MODULE}_pair"',
        '*DATE "0"',
        '*VENDOR "none"',
        '*PROGRAM "pair.py"',
        '*VERSION "1.0"',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 PS",
        "*C_UNIT 1 FF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
        "*PORTS",
    ]
    for net, nodes in top.nets.items():
        for (kind, name), direction in nodes:
            if kind == "port":
                lines.append(f"{name} {direction}")
    lines.append("")
    for net, nodes in top.nets.items():
        names = [name for (kind, name), direction in nodes]
        lines.append(f"*D_NET {net} 0")
        lines.append("*CONN")
        for (kind, name), direction in nodes:
            lines.append(f"{'*P' if kind == 'port' else '*I'} {name} {direction}")
        lines.append("*RES")
        for index, name in enumerate(names[1:], 1):
            lines.append(f"{index} {names[0]} {name} 0.001")
        lines.append("*END")
        lines.append("")
    Path(path).write_text("\n".join(lines))


# TIMING SETTINGS
# Periods and uncertainties of the functional mode, from the specification's limits, in ps
def write_settings(path, limits):
    try:
        table = tomllib.loads(Path(limits).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"limits {limits}: {error}")
    clocks = {}
    for entry in table.get("timing", {}).get("clock", []):
        if "func" not in entry.get("modes", ["func"]) or entry["name"] in clocks:
            continue
        clocks[entry["name"]] = entry
    lines = []
    for name in ("core_clk", "apb_clk"):
        if name not in clocks or "period_ns" not in clocks[name] or "uncertainty_ns" not in clocks[name]:
            stop(f"limits {limits} give no period and uncertainty for {name} in the functional mode")
        hold, setup = clocks[name]["uncertainty_ns"]
        lines.append(f"set period({name}) {1000 * clocks[name]['period_ns']:g}")
        lines.append(f"set hold_uncertainty({name}) {1000 * hold:g}")
        lines.append(f"set setup_uncertainty({name}) {1000 * setup:g}")

    lines.append("set seam_nets {")
    for net, driver, driver_port, receiver, receiver_port in SEAM:
        lines.append(f"  {net} {driver} {driver_port} {receiver} {receiver_port}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="two abutted copies of the macro for flat timing")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--insert", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    order, ports = read_ports(args.netlist)
    check_chain(ports)
    if "core_clk" not in ports or ports["core_clk"][0] != "input":
        stop("the netlist has no core_clk input")
    top = write_top(args.top, order, ports, read_inserts(args.insert))
    write_spef(args.spef, top)
    write_settings(args.settings, args.limits)
    print(f"abutment pair: {args.top} with u_west and u_east, {len(top.nets)} nets, {len(top.cells)} inserted cells")


if __name__ == "__main__":
    main()
