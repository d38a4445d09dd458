import argparse
import re
import sys
from pathlib import Path

from pair import CHAIN_PAIRS

# Supply wiring at the side edges: rails follow the placement rows, straps run across the outline
SUPPLY_LAYERS = {"M1": "rail", "M2": "rail", "M6": "strap", "M8": "strap"}

# DEF orientations as maps of a shape's offset from its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def stop(message):
    print(f"abutment geometry: cannot run: {message}")
    sys.exit(1)


# DEF READING
def sections(text, name):
    found = re.findall(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if len(found) != 1:
        stop(f"the DEF has {len(found)} {name} sections, not one")
    return found[0]


def statements(section):
    tokens = section.replace("(", " ( ").replace(")", " ) ").split()
    entries = []
    current = None
    for token in tokens:
        if current is None:
            if token == "-":
                current = []
            continue
        if token == ";":
            entries.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        stop("a DEF statement is not closed by ';'")
    return entries


def point(tokens, index):
    if tokens[index] != "(" or ")" not in tokens[index:index + 5]:
        stop(f"malformed point in DEF near {' '.join(tokens[index:index + 6])}")
    close = tokens.index(")", index)
    return tokens[index + 1:close], close + 1


def read_die(text):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        stop("the DEF has no UNITS DISTANCE MICRONS")
    dbu = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not match:
        stop("the DEF has no DIEAREA")
    numbers = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
    xs, ys = numbers[0::2], numbers[1::2]
    if len(xs) not in (2, 4):
        stop("the die is not a rectangle")
    return dbu, (min(xs), min(ys), max(xs), max(ys))


# Pin shapes in die coordinates: name, direction, use and a list of (layer, rectangle)
def read_pins(text):
    pins = {}
    for tokens in statements(sections(text, "PINS")):
        name = tokens[0]
        direction = use = ""
        ports = [[]]
        placement = [None]
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "DIRECTION":
                direction = tokens[index + 1]
                index += 2
            elif token == "USE":
                use = tokens[index + 1]
                index += 2
            elif token == "PORT":
                if ports[-1] or placement[-1]:
                    ports.append([])
                    placement.append(None)
                index += 1
            elif token == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while tokens[index] != "(":
                    index += 2
                first, index = point(tokens, index)
                second, index = point(tokens, index)
                ports[-1].append((layer, [int(value) for value in first + second]))
            elif token in ("PLACED", "FIXED", "COVER"):
                where, index = point(tokens, index + 1)
                placement[-1] = (int(where[0]), int(where[1]), tokens[index])
                index += 1
            elif token in ("POLYGON", "VIA"):
                stop(f"pin {name} has a {token} shape, which this check does not read")
            else:
                index += 1
        shapes = []
        for port, place in zip(ports, placement):
            if port and place is None:
                stop(f"pin {name} has shapes but no placement")
            for layer, (x1, y1, x2, y2) in port:
                x, y, orient = place
                if orient not in ORIENTATIONS:
                    stop(f"pin {name} has the unknown orientation {orient}")
                corners = [ORIENTATIONS[orient](px, py) for px, py in ((x1, y1), (x2, y2))]
                shapes.append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                       x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
        pins[name] = (direction, use, shapes)
    return pins


# Rectangles of the special wiring by layer and net
def read_special(text):
    rectangles = {}
    for tokens in statements(sections(text, "SPECIALNETS")):
        net = tokens[0]
        index = 1
        layer = None
        width = 0
        previous = None
        after_via = False
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                offset = 2 if token == "SHIELD" else 1
                layer = tokens[index + offset]
                width = int(tokens[index + offset + 1])
                previous = None
                after_via = False
                index += offset + 2
            elif token == "POLYGON":
                stop(f"net {net} has a {tokens[index + 1]} polygon, which this check does not read")
            elif token == "RECT":
                rect_layer = tokens[index + 1]
                first, index = point(tokens, index + 2)
                second, index = point(tokens, index)
                x1, y1, x2, y2 = (int(value) for value in first + second)
                rectangles.setdefault(rect_layer, {}).setdefault(net, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif token == "(" and layer is not None:
                if after_via:
                    stop(f"a path of net {net} continues past a via, which this check does not read")
                values, index = point(tokens, index)
                x = previous[0] if previous and values[0] == "*" else int(values[0])
                y = previous[1] if previous and values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                if previous:
                    half = width // 2
                    (px, py, pe) = previous
                    shapes = rectangles.setdefault(layer, {}).setdefault(net, [])
                    if py == y:
                        shapes.append((min(px, x) - (pe if px < x else extension), y - half,
                                       max(px, x) + (extension if px < x else pe), y + half))
                    elif px == x:
                        shapes.append((x - half, min(py, y) - (pe if py < y else extension),
                                       x + half, max(py, y) + (extension if py < y else pe)))
                    else:
                        stop(f"net {net} has a diagonal {layer} segment")
                previous = (x, y, extension)
                if index < len(tokens) and re.fullmatch(r"[A-Za-z_]\S*", tokens[index]) and tokens[index] not in ("NEW", "RECT", "POLYGON"):
                    after_via = True
            else:
                index += 1
    return rectangles


# Placement rows as (x from, x to, y), and the row height
def read_rows(text):
    rows = []
    for x, y, count, step in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;", text, re.M):
        rows.append((int(x), int(x) + int(count) * int(step), int(y)))
    if len(rows) != len(re.findall(r"^\s*ROW\s", text, re.M)):
        stop("a ROW of the DEF is not one horizontal run of sites")
    heights = sorted({y for x1, x2, y in rows})
    steps = {upper - lower for lower, upper in zip(heights, heights[1:])}
    if not steps:
        stop("the DEF has fewer than two row heights")
    return rows, min(steps)


# Routing blockages by layer
def read_blockages(text):
    match = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES\b", text, re.S | re.M)
    blockages = {}
    for tokens in statements(match.group(1)) if match else []:
        if tokens[0] != "LAYER":
            continue
        index = 2
        while index < len(tokens):
            if tokens[index] == "RECT":
                first, index = point(tokens, index + 1)
                second, index = point(tokens, index)
                x1, y1, x2, y2 = (int(value) for value in first + second)
                blockages.setdefault(tokens[1], []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif tokens[index] == "POLYGON":
                stop(f"a {tokens[1]} blockage is a polygon, which this check does not read")
            else:
                index += 1
    return blockages


# EDGES
def edge_intervals(rectangles, die, side):
    x_edge = die[0] if side == "west" else die[2]
    intervals = []
    for x1, y1, x2, y2 in rectangles:
        if (side == "west" and x1 <= x_edge < x2) or (side == "east" and x1 < x_edge <= x2):
            intervals.append((y1, y2))
    merged = []
    for y1, y2 in sorted(intervals):
        if merged and y1 <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], y2))
        else:
            merged.append((y1, y2))
    return merged


def main():
    parser = argparse.ArgumentParser(description="west and east edges of the macro against each other")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text()
    except OSError as error:
        stop(f"DEF {args.def_file}: {error.strerror}")
    dbu, die = read_die(text)
    pins = read_pins(text)
    special = read_special(text)
    rows, row_height = read_rows(text)
    blockages = read_blockages(text)

    def um(value):
        return f"{value / dbu:.3f}"

    failures = []
    print(f"abutment geometry: {args.def_file}, die {um(die[2] - die[0])} x {um(die[3] - die[1])} um, {len(pins)} pins")

    # CHAIN PINS
    # A west pin meets the east pin of the western neighbour: same layer, same span along the edge, same depth
    pairs = []
    for west, east, width, direction in CHAIN_PAIRS:
        names = [(west, east)] if width == 1 else [(f"{west}[{bit}]", f"{east}[{bit}]") for bit in range(width)]
        for west_name, east_name in names:
            pairs.append((west_name, east_name, direction))
    met = 0
    for west_name, east_name, direction in pairs:
        missing = [name for name in (west_name, east_name) if name not in pins or not pins[name][2]]
        if missing:
            failures.append(f"no pin shape for {' and '.join(missing)}")
            continue
        other = "OUTPUT" if direction == "input" else "INPUT"
        problems = []
        for name, expected in ((west_name, direction.upper()), (east_name, other)):
            if pins[name][0] != expected:
                problems.append(f"{name} is {pins[name][0] or 'without direction'}, not {expected}")
            if len(pins[name][2]) != 1:
                problems.append(f"{name} has {len(pins[name][2])} shapes, not one")
        if problems:
            failures.append(f"{west_name} and {east_name}: {'; '.join(problems)}")
            continue
        west_layer, (wx1, wy1, wx2, wy2) = pins[west_name][2][0]
        east_layer, (ex1, ey1, ex2, ey2) = pins[east_name][2][0]
        if wx1 != die[0]:
            problems.append(f"{west_name} is not on the west edge (x {um(wx1)})")
        if ex2 != die[2]:
            problems.append(f"{east_name} is not on the east edge (x {um(ex2)})")
        if west_layer != east_layer:
            problems.append(f"layers {west_layer} and {east_layer}")
        if (wy1, wy2) != (ey1, ey2):
            problems.append(f"y {um(wy1)}-{um(wy2)} against {um(ey1)}-{um(ey2)} um")
        if wx2 - wx1 != ex2 - ex1:
            problems.append(f"depth {um(wx2 - wx1)} against {um(ex2 - ex1)} um")
        if problems:
            failures.append(f"{west_name} and {east_name} do not meet: {'; '.join(problems)}")
        else:
            met += 1
    print(f"chain pins: {met} of {len(pairs)} west pins meet their east partner in layer, offset, width and depth")

    # SUPPLY RAILS AND STRAPS
    # A rail or strap that reaches one side edge must meet one of the same net, offset and width at the other edge,
    # and so must a supply pin shape. Where the other edge is closed on that layer, the end faces no wiring of the
    # neighbour and may stay alone. An edge is closed to a rail where no placement row reaches it at the rail's height
    # (rows stop at the SRAM halos and under the keep-out), and to a rail or strap where a blockage of its layer
    # reaches the edge.
    edge_x = {"west": die[0], "east": die[2]}

    def closed(layer, side, y1, y2):
        for x1, by1, x2, by2 in blockages.get(layer, []):
            if x1 <= edge_x[side] <= x2 and by1 <= y1 and y2 <= by2:
                return "a blockage of the layer"
        if SUPPLY_LAYERS[layer] == "rail":
            reaching = [y for x1, x2, y in rows if x1 <= edge_x[side] <= x2]
            if not any(y <= y2 and y + row_height >= y1 for y in reaching):
                return "no placement row"
        return None

    supply_pins = {}
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            for layer, rect in shapes:
                supply_pins.setdefault(layer, {}).setdefault(name, []).append(rect)
    for kind, by_layer in (("wiring", special), ("supply pin", supply_pins)):
        for layer in sorted(set(by_layer) - set(SUPPLY_LAYERS)):
            for side in ("west", "east"):
                if any(edge_intervals(rectangles, die, side) for rectangles in by_layer[layer].values()):
                    failures.append(f"{layer} supply {kind} reaches the {side} edge, which this check does not compare")

    for layer, shape in SUPPLY_LAYERS.items():
        for kind, shapes_by_net in ((shape, special.get(layer, {})), (f"{layer} supply pin", supply_pins.get(layer, {}))):
            noun = f"{layer} {kind}" if kind == shape else kind
            edges = {side: {(net, interval) for net, rectangles in shapes_by_net.items()
                            for interval in edge_intervals(rectangles, die, side)} for side in ("west", "east")}
            for side in ("west", "east"):
                nets = {net for net, interval in edges[side]}
                if not {"VDD", "VSS"} <= nets:
                    failures.append(f"the {side} edge lacks {noun}s of {' and '.join(sorted({'VDD', 'VSS'} - nets))}")
            ends = {"west": {}, "east": {}}
            for side, other in (("west", "east"), ("east", "west")):
                for net, (y1, y2) in sorted(edges[side] - edges[other], key=lambda item: item[1]):
                    facing = sorted((other_net, span) for other_net, span in edges[other] if span[0] < y2 and span[1] > y1)
                    reason = None if facing else closed(layer, other, y1, y2)
                    if reason:
                        ends[side][reason] = ends[side].get(reason, 0) + 1
                        continue
                    message = f"{noun} of {net} at y {um(y1)}-{um(y2)} um on the {side} edge has no match on the {other} edge"
                    if facing:
                        message += f" (it meets {facing[0][0]} at y {um(facing[0][1][0])}-{um(facing[0][1][1])} um)"
                    failures.append(message)
            met = edges["west"] & edges["east"]
            counts = ", ".join(f"{sum(1 for item in met if item[0] == net)} of {net}" for net in sorted({net for net, interval in met}))
            alone = "; ".join(f"{count} end at the {side} edge where the {'east' if side == 'west' else 'west'} edge has {reason}"
                              for side in ("west", "east") for reason, count in sorted(ends[side].items()))
            print(f"{noun}s: {counts or 'none'} meet across the seam" + (f"; {alone}" if alone else ""))

    # VERDICT
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"abutment geometry: FAIL, {len(failures)} misses")
        sys.exit(1)
    print("abutment geometry: PASS, chain pins meet across the seam, and the M1 and M2 rails and M6 and M8 straps continue "
          "or end where the other edge is closed")


if __name__ == "__main__":
    main()
