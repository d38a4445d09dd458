#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys

TOLERANCE_PS = 10.0

# Timing types of the model and the own-timing kinds they stand for
CONSTRAINT_TYPES = {
    "setup_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"),
}
EDGE_TYPES = {
    "rising_edge": "rise",
    "falling_edge": "fall",
}
CLOCK_TREE_TYPES = {
    "min_clock_tree_path": "clock_latency_early",
    "max_clock_tree_path": "clock_latency_late",
}
OWN_KINDS = {"setup", "hold", "clock_to_output_late", "clock_to_output_early", "clock_latency_early",
             "clock_latency_late", "combinational", "combinational_early", "output_transition"}
EARLY_KINDS = {"clock_to_output_early", "combinational_early"}

# TABLE POINTS
# The views' constraints have no driving cell, so every port switches with a sharp edge: slew axes are read at 0, where
# write_timing_model took its scalar constraints. A load axis is read at the total that a timer gives the model's pin,
# its own capacitance plus the constraints' load outside it.
SLEW_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}


class Failure(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure("the Liberty ends in the middle of a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"the Liberty has '{token}' where '{expected}' belongs (token {position})")
        position += 1
        return token

    def bare(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        while position < len(tokens) and tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                words = []
                # OpenSTA ends the cell's area without a semicolon, so a new attribute also ends the value
                while tokens[position] not in (";", "}") and not (words and tokens[position + 1] == ":"):
                    words.append(bare(take()))
                if tokens[position] == ";":
                    take(";")
                group.attributes[name] = " ".join(words)
                continue
            take("(")
            args = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    args.append(bare(token))
            take(")")
            if tokens[position] == "{":
                take("{")
                child = Group(name, args)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                if tokens[position] == ";":
                    take(";")
                group.complex.setdefault(name, []).append(args)

    top = Group("file", [])
    try:
        statements(top)
    except IndexError:
        raise Failure("the Liberty ends in the middle of a statement")
    if position != len(tokens):
        raise Failure(f"the Liberty has an unmatched '}}' at token {position}")
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Failure(f"the Liberty holds {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(args, what):
    values = []
    for arg in args:
        for field in arg.split(","):
            field = field.strip()
            if field:
                try:
                    values.append(float(field))
                except ValueError:
                    raise Failure(f"{what}: '{field}' is not a number")
    return values


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


# Linear between the two nearest index points, as the timer reads a table, and beyond the ends from the outer two
def table_value(table, templates, load, what):
    template = table.args[0] if table.args else "scalar"
    rows = [numbers([arg], what) for arg in table.complex.get("values", [[]])[0]]
    if not rows or not rows[0]:
        raise Failure(f"{what}: table without values")
    if template == "scalar":
        return rows[0][0]
    if template not in templates:
        raise Failure(f"{what}: unknown table template {template}")
    variables = []
    axes = []
    for number in (1, 2):
        variable = templates[template].attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.complex.get(f"index_{number}") or templates[template].complex.get(f"index_{number}")
        if not index:
            raise Failure(f"{what}: no index_{number}")
        variables.append(variable)
        axes.append(numbers(index[0], what))
    points = []
    for variable in variables:
        if variable == "total_output_net_capacitance":
            if load is None:
                raise Failure(f"{what}: a load axis on an arc without a load")
            points.append(load)
        elif variable in SLEW_VARIABLES:
            points.append(0.0)
        else:
            raise Failure(f"{what}: table variable {variable} is not one the views are compared on")
    if len(axes) == 1:
        if len(rows) == 1 and len(rows[0]) == len(axes[0]):
            return interpolate(axes[0], rows[0], points[0])
        if all(len(row) == 1 for row in rows) and len(rows) == len(axes[0]):
            return interpolate(axes[0], [row[0] for row in rows], points[0])
        raise Failure(f"{what}: values do not fit index_1")
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise Failure(f"{what}: values do not fit index_1 and index_2")
    column = [interpolate(axes[1], row, points[1]) for row in rows]
    return interpolate(axes[0], column, points[0])


def liberty_pins(cell):
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind in ("bus", "bundle"):
            pins.extend(child for child in group.groups if child.kind == "pin")
    return pins


# Arcs of the model: {(kind, pin, related pin, edge, data): (table, pin capacitance, every table of the timing group)}.
# Clock-to-output and combinational arcs are the latest delays in the late view and the earliest in the early one.
def liberty_arcs(library, cell_name, view="late"):
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [cell_name]]
    if len(cells) != 1:
        raise Failure(f"the Liberty holds no single cell {cell_name}")
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    arcs = {}
    without_arcs = []
    for pin in liberty_pins(cells[0]):
        name = pin.args[0]
        if not any(group.kind == "timing" for group in pin.groups):
            without_arcs.append(name)
        capacitance = float(pin.attributes.get("capacitance", "0"))
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", name)
            tables = {group.kind: group for group in timing.groups}
            if kind in CONSTRAINT_TYPES:
                check, edge = CONSTRAINT_TYPES[kind]
                entries = [((check, name, related, edge, "rise"), "rise_constraint"),
                           ((check, name, related, edge, "fall"), "fall_constraint")]
            elif kind in EDGE_TYPES:
                edge = EDGE_TYPES[kind]
                entries = [((f"clock_to_output_{view}", name, related, edge, "rise"), "cell_rise"),
                           ((f"clock_to_output_{view}", name, related, edge, "fall"), "cell_fall")]
            elif kind in CLOCK_TREE_TYPES:
                entries = [((CLOCK_TREE_TYPES[kind], name, name, "rise", "rise"), "cell_rise"),
                           ((CLOCK_TREE_TYPES[kind], name, name, "fall", "fall"), "cell_fall")]
            elif kind == "combinational":
                combinational = "combinational" if view == "late" else "combinational_early"
                entries = [((combinational, name, related, "any", "rise"), "cell_rise"),
                           ((combinational, name, related, "any", "fall"), "cell_fall")]
            else:
                raise Failure(f"pin {name}: timing type {kind} is not one that the compare knows")
            for key, table in entries:
                if table not in tables:
                    continue
                if key in arcs:
                    raise Failure(f"the Liberty has the arc {describe(key)} twice")
                arcs[key] = (tables[table], capacitance, tables)
    return arcs, templates, without_arcs


# OWN TIMING
def own_arcs(path):
    header = ["kind", "pin", "clock", "edge", "data", "value_ps", "load_ff", "through"]
    arcs = {}
    transitions = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path} has no own-timing header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or fields[0] not in OWN_KINDS:
            raise Failure(f"{path} line {number} is not an own-timing row: {line}")
        kind, pin, clock, edge, data, value, load, through = fields
        try:
            value = float(value)
            load = None if load == "-" else float(load)
        except ValueError:
            raise Failure(f"{path} line {number} has no number: {line}")
        if not math.isfinite(value):
            raise Failure(f"{path} line {number} has no finite value: {line}")
        if kind == "combinational":
            # The model keeps the worst over both input transitions, and the early view the best
            key = (kind, pin, clock, "any", data)
            if key in arcs and arcs[key][0] >= value:
                continue
        elif kind == "combinational_early":
            key = (kind, pin, clock, "any", data)
            if key in arcs and arcs[key][0] <= value:
                continue
        else:
            key = (kind, pin, clock, edge, data)
        if kind == "output_transition":
            transitions[(pin, data)] = (value, load)
            continue
        if key in arcs and kind not in ("combinational", "combinational_early"):
            raise Failure(f"{path} has the arc {describe(key)} twice")
        arcs[key] = (value, load, through)
    return arcs, transitions


def describe(key):
    kind, pin, related, edge, data = key
    if kind in ("setup", "hold"):
        return f"{kind} {pin} ({data}) to {related} {edge}"
    if kind == "combinational":
        return f"combinational {related} to {pin} ({data})"
    if kind == "combinational_early":
        return f"early combinational {related} to {pin} ({data})"
    if kind.startswith("clock_latency"):
        return f"{kind.replace('_', ' ')} {pin} ({edge})"
    return f"{kind.split('_')[-1]} clock to output {related} {edge} to {pin} ({data})"


# COMPARE
def read_liberty(path):
    with open(path) as handle:
        return parse_liberty(handle.read())


# The early view must differ from the late one only in its clock-to-output and combinational tables. A combinational
# arc that the macro's own timing gives no earliest delay (no hold path in the mode) keeps its late table.
def early_arcs(early_path, cell_name, model, own):
    library = read_liberty(early_path)
    early, early_templates, _ = liberty_arcs(library, cell_name, "early")
    problems = []
    compared = {}
    for key in sorted(set(early) | set(model)):
        kind, pin, related, edge, data = key
        if kind in ("clock_to_output_late", "combinational"):
            continue
        if kind == "clock_to_output_early" or (kind == "combinational_early" and key in own):
            compared[key] = early[key]
            continue
        late_key = ("combinational", pin, related, edge, data) if kind == "combinational_early" else key
        if key not in early or late_key not in model:
            problems.append(f"{describe(key)} is in {'the late view only' if key not in early else 'the early view only'}")
            continue
        table = early[key][0]
        late_table = model[late_key][0]
        values = [numbers(row, describe(key)) for row in table.complex.get("values", [])]
        late_values = [numbers(row, describe(key)) for row in late_table.complex.get("values", [])]
        if values != late_values or table.args != late_table.args:
            problems.append(f"{describe(key)} differs between the early and the late view")
    for key in model:
        if key[0] == "combinational" and ("combinational_early",) + key[1:] not in early:
            problems.append(f"{describe(key)} is in the late view only")
    return compared, early_templates, problems


def compare(liberty_path, own_path, cell_name, report_path, early_path):
    library = read_liberty(liberty_path)
    model, templates, without_arcs = liberty_arcs(library, cell_name)
    own, transitions = own_arcs(own_path)

    problems = []
    early_templates = {}
    if early_path:
        early, early_templates, early_problems = early_arcs(early_path, cell_name, model, own)
        problems.extend(early_problems)
        model.update(early)

    rows = []
    worst = {}
    for key in sorted(set(model) | set(own)):
        if key not in own:
            problems.append(f"{describe(key)} is in the Liberty but missing in the macro's own timing")
            continue
        if key not in model:
            view = "early view" if key[0] in EARLY_KINDS else "Liberty"
            problems.append(f"{describe(key)} is in the macro's own timing but missing in the {view}")
            continue
        table, capacitance, tables = model[key]
        value, load, through = own[key]
        point = None if load is None else capacitance + load
        lookup = early_templates if key[0] in EARLY_KINDS else templates
        liberty = table_value(table, lookup, point, describe(key))
        difference = liberty - value
        rows.append((key, liberty, value, difference, point, through))
        if key[0] not in worst or abs(difference) > abs(worst[key[0]][1]):
            worst[key[0]] = (key, difference)
        if abs(difference) > TOLERANCE_PS:
            problems.append(f"{describe(key)}: Liberty {liberty:.1f} ps, own {value:.1f} ps, "
                            f"differs by {difference:+.1f} ps (through {through})")

    transition_worst = None
    for key, (table, capacitance, tables) in model.items():
        kind, pin, related, edge, data = key
        if kind != "clock_to_output_late" or (pin, data) not in transitions or f"{data}_transition" not in tables:
            continue
        value, load = transitions[(pin, data)]
        liberty = table_value(tables[f"{data}_transition"], templates, capacitance + load, describe(key))
        if transition_worst is None or abs(liberty - value) > abs(transition_worst[1]):
            transition_worst = (pin, liberty - value)

    if report_path:
        with open(report_path, "w") as handle:
            handle.write("arc\tliberty_ps\town_ps\tdifference_ps\tload_ff\tthrough\n")
            for key, liberty, value, difference, point, through in rows:
                load = "-" if point is None else f"{point:.3f}"
                handle.write(f"{describe(key)}\t{liberty:.3f}\t{value:.3f}\t{difference:+.3f}\t{load}\t{through}\n")

    for kind in sorted(worst):
        key, difference = worst[kind]
        count = sum(1 for row in rows if row[0][0] == kind)
        print(f"compare_liberty: {count} {kind.replace('_', ' ')} arcs, worst {difference:+.1f} ps at {describe(key)}")
    if without_arcs:
        print(f"compare_liberty: {len(without_arcs)} pins without an arc in the Liberty: {' '.join(sorted(without_arcs))}")
    if transition_worst:
        pin, difference = transition_worst
        print(f"compare_liberty: not compared, output transitions differ by up to {difference:+.1f} ps (at {pin})")
    if not any(row[0][0] not in EARLY_KINDS for row in rows):
        problems.append("nothing was compared in the late view")
    if early_path and not any(row[0][0] in EARLY_KINDS for row in rows):
        problems.append("nothing was compared in the early view")
    for problem in problems:
        print(f"compare_liberty: {problem}")
    overall = max((abs(row[3]) for row in rows), default=float("nan"))
    if problems:
        raise Failure(f"{len(problems)} problems in {len(rows)} arcs compared, worst difference {overall:.1f} ps")
    print(f"compare_liberty: PASS, {len(rows)} arcs within {TOLERANCE_PS:.0f} ps, worst difference {overall:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Liberty timing model against the macro's own timing")
    parser.add_argument("liberty")
    parser.add_argument("own", help="own-timing table written by scripts/views/own_timing.tcl")
    parser.add_argument("--early", help="early view of the same corner, with the earliest clock-to-output arrivals")
    parser.add_argument("--cell", default="riverside_csi")
    parser.add_argument("--report", help="table of every arc compared")
    options = parser.parse_args()
    try:
        compare(options.liberty, options.own, options.cell, options.report, options.early)
    except (Failure, OSError) as error:
        print(f"compare_liberty: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
