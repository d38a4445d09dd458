import argparse
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

TOP = "riverside_csi"
PAIR = "riverside_csi_pair"
DECK = "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc"

# GDS layers of the kit's metal and cuts, and the datatypes of drawn shapes and pins
LAYERS = {"M1": 19, "V1": 21, "M2": 20, "Pad": 96} | {f"M{n}": 10 * n for n in range(3, 10)} | {f"V{n}": 10 * n + 5 for n in range(2, 10)}
DRAWN, PIN = 0, 251
BOUNDARY = (100, 0)

# Windows as sign-off cuts them: rows of at most 10 um, every shape within 0.6 um of a window written whole
WINDOW_UM, MARGIN_UM = 10.0, 0.6

# DEF orientations that the macros may take, as KLayout rotation and mirror codes
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}


def stop(message):
    print(f"abutment drc: cannot run: {message}")
    sys.exit(1)


# INPUTS
def read_die(text):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        stop("the DEF has no UNITS DISTANCE MICRONS")
    dbu = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not match:
        stop("the DEF has no rectangular DIEAREA")
    x1, y1, x2, y2 = (int(value) / dbu for value in match.groups())
    return dbu, db.DBox(x1, y1, x2, y2)


# Macro abstracts: size and pin rectangles by layer, from the LEF
def read_macros(paths):
    macros = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            stop(f"LEF {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                stop(f"macro {name} in {path} has no SIZE")
            pins = []
            for pin in re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s+\S+", body, re.S | re.M):
                layer = None
                for line in pin.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        if layer not in LAYERS:
                            stop(f"a pin of {name} lies on {layer}, which the kit's GDS has no layer for")
                        x1, y1, x2, y2 = (float(value) for value in words[1:5])
                        pins.append((layer, db.DBox(x1, y1, x2, y2)))
                    elif words[:1] in (["POLYGON"], ["VIA"]):
                        stop(f"a pin of {name} has a {words[0]} shape, which this check does not read")
            if not pins:
                stop(f"macro {name} in {path} has no pin shapes")
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        stop("no macro in the LEF files")
    return macros


def read_placements(text, dbu, macros):
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not match:
        stop("the DEF has no COMPONENTS section")
    placements = []
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", match.group(1), re.M):
        if master not in macros:
            continue
        where = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not where:
            stop(f"macro {name} is not placed")
        if where.group(3) not in ORIENTATIONS:
            stop(f"macro {name} has the orientation {where.group(3)}, which this check does not place")
        placements.append((name, master, int(where.group(1)) / dbu, int(where.group(2)) / dbu, where.group(3)))
    if not placements:
        stop(f"the DEF places none of the macros {' '.join(sorted(macros))}")
    return placements


# BLACK BOXES
# The macros have an abstract only, so their cells in the GDS are empty. Their pins are drawn into the top as sign-off
# draws them, and a marker of a pin's layer inside the bounding box of a macro's pins on that layer is the abstract's own.
def draw_macros(layout, top, macros, placements):
    abstracts = collections.defaultdict(db.DBox)
    for name, master, x, y, orientation in placements:
        width, height, pins = macros[master]
        turn = db.DTrans(ORIENTATIONS[orientation], db.DVector())
        corner = turn * db.DBox(0, 0, width, height)
        place = db.DTrans(db.DVector(x - corner.left, y - corner.bottom)) * turn
        for layer, box in pins:
            placed = place * box
            top.shapes(layout.layer(LAYERS[layer], PIN)).insert(placed)
            abstracts[(name, layer + ".")] += placed.enlarged(layout.dbu)
    return dict(abstracts)


# WINDOWS
def windows(left, right, die):
    rows = math.ceil(die.height() / WINDOW_UM)
    edges = [die.bottom + die.height() * row / rows for row in range(rows + 1)]
    return [db.DBox(left, bottom, right, top) for bottom, top in zip(edges, edges[1:])]


def cut(cell, window, taps, path):
    layout, part = cell.layout(), db.Layout()
    part.dbu = layout.dbu
    target = part.create_cell(cell.name)
    zone = window.enlarged(MARGIN_UM).to_itype(layout.dbu)
    nearest = sorted(taps, key=lambda tap: (tap[1].disp - zone.center().to_v()).length())[:1]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == DRAWN or (info.datatype == PIN and info.layer in LAYERS.values()):
            region = db.Region(cell.begin_shapes_rec_touching(index, zone))
            for tap, place in nearest:
                region += db.Region(tap.begin_shapes_rec(index)).transformed(place)
            target.shapes(part.layer(info.layer, DRAWN)).insert(region)
    part.write(str(path))


def rule_name(name, description):
    # The deck leaves one category name blank and runs several names into their descriptions
    name = (name.strip() or description).split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name == name[:half] * 2 else name


def run_deck(deck, gds, top, timeout):
    report, log = gds.with_suffix(".lyrdb"), gds.with_suffix(".log")
    report.unlink(missing_ok=True)
    values = {"input": gds, "report": report, "top_cell": top, "topcell": top, "thr": 1, "threads": 1,
              "in_gds": gds, "report_file": report}
    argv = ["klayout", "-b", "-r", str(deck)] + [word for key, value in values.items() for word in ("-rd", f"{key}={value}")]
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(argv, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return f"{gds.name}: the deck ran past {timeout} s"
    except OSError as error:
        return f"klayout: {error.strerror}"
    if status != 0 or "DECK FINISHED" not in log.read_text(errors="replace"):
        return f"{gds.name}: the deck stopped early (exit {status}); see {log}"
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return f"{gds.name}: no readable report {report}: {error}"
    if root.findtext("top-cell") != top or root.find("items") is None or root.find("categories") is None:
        return f"{report} is no report on {top}"
    names = {}
    for category in root.iterfind(".//categories/category"):
        names[category.findtext("name")] = rule_name(category.findtext("name") or "", category.findtext("description") or "")
    markers = []
    for item in root.iterfind("items/item"):
        category = (item.findtext("category") or "").strip("'\"")
        if category not in names:
            return f"{report}: a marker of the undeclared rule '{category}'"
        points = re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", " ".join(value.text or "" for value in item.iterfind("values/value")))
        if not points:
            return f"{report}: a marker of {names[category]} without coordinates"
        xs, ys = zip(*[(float(x), float(y)) for x, y in points])
        markers.append((names[category], db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return set(names.values()), markers, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="the kit's DRC deck on two abutted copies and on one copy")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro that the GDS holds as an empty cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one window")
    parser.add_argument("--band", type=float, default=5.0, help="um checked on each side of the seam")
    parser.add_argument("--shift", type=float, default=0.0, help="um by which the east copy is moved east of abutment")
    args = parser.parse_args()

    start = time.time()
    deck_path = Path(os.path.expandvars(DECK))
    try:
        text = ElementTree.parse(deck_path).findtext("text")
    except (OSError, ElementTree.ParseError) as error:
        stop(f"the kit's deck {deck_path}: {error}")
    if not text:
        stop(f"the kit's deck {deck_path} holds no script")
    try:
        def_text = Path(args.def_file).read_text()
    except OSError as error:
        stop(f"DEF {args.def_file}: {error.strerror}")
    dbu, die = read_die(def_text)
    macros = read_macros(args.lef)
    placements = read_placements(def_text, dbu, macros)

    layout, options = db.Layout(), db.LoadLayoutOptions()
    options.warn_level = 0
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        stop(f"GDS {args.gds}: {str(error)[:200]}")
    if not layout.has_cell(TOP) or layout.cell(TOP).bbox().empty():
        stop(f"GDS {args.gds} has no cell {TOP} with shapes")
    top = layout.cell(TOP)
    for master in macros:
        if layout.has_cell(master) and not layout.cell(master).bbox().empty():
            stop(f"GDS {args.gds} draws the macro {master}, which this check takes as an abstract")
    if not top.bbox().inside(die.to_itype(layout.dbu)):
        stop(f"the layout {top.dbbox()} reaches beyond the DEF's die {die}")

    # DECK
    # The deck as sign-off runs it: flat, on one core, without the kit's tiles, and with a line that shows it ended
    out = Path(args.out).resolve()
    (out / "windows").mkdir(parents=True, exist_ok=True)
    deck = out / "deck.drc"
    deck.write_text(re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
                    + '\nputs "DECK FINISHED"\n')

    # PAIR
    # Two copies in orientation N, the second one die width east of the first, as the integration notes place them
    abstracts = draw_macros(layout, top, macros, placements)
    step = die.width() + args.shift
    pair = layout.create_cell(PAIR)
    pair.insert(db.DCellInstArray(top.cell_index(), db.DTrans(db.DVector(0, 0))))
    pair.insert(db.DCellInstArray(top.cell_index(), db.DTrans(db.DVector(step, 0))))
    layout.write(str(out / "pair.gds"))
    pair_abstracts = {(f"{copy} {name}", layer): box.moved(db.DVector(offset, 0))
                      for copy, offset in (("west", 0), ("east", step)) for (name, layer), box in abstracts.items()}

    def taps(cell):
        search = cell.begin_instances_rec()
        search.targets = "TAPCELL*"
        return [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]

    # The single copy is checked in strips along its west and east edges, and the pair in one strip centred on the
    # seam: the same pieces of layout, once apart and once abutted.
    seam = die.right
    jobs = []
    for side, left, right in (("west", die.left, die.left + args.band), ("east", die.right - args.band, die.right)):
        for row, window in enumerate(windows(left, right, die)):
            jobs.append(("single", side, window, top, out / "windows" / f"single_{side}_{row:02d}.gds"))
    for row, window in enumerate(windows(seam - args.band, step + args.band, die)):
        jobs.append(("pair", "seam", window, pair, out / "windows" / f"pair_{row:02d}.gds"))
    # OUTLINES
    # The deck reads no cell outline, and the kit's cells repeat at the gate pitch, which is also the site width, so
    # two copies that overlap by whole sites can merge without a marker. The outlines of the cells and macros near the
    # seam must not overlap.
    if BOUNDARY not in [(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())]:
        stop(f"the layout has no cell outlines on {BOUNDARY[0]}/{BOUNDARY[1]}")
    def outlines(left, right):
        region = db.Region(top.begin_shapes_rec_touching(layout.layer(*BOUNDARY), db.DBox(left, die.bottom, right, die.top).to_itype(layout.dbu)))
        for name, master, x, y, orientation in placements:
            width, height, pins = macros[master]
            region.insert(db.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
        return region

    west_outlines = outlines(die.right - args.band, die.right)
    east_outlines = outlines(die.left, die.left + args.band).moved(db.Vector(round(step / layout.dbu), 0))
    overlap = (west_outlines & east_outlines).merged()
    overlap_text = ""
    if not overlap.is_empty():
        extent = overlap.bbox().to_dtype(layout.dbu)
        overlap_text = (f"cells of the two copies overlap in {overlap.count()} {'place' if overlap.count() == 1 else 'places'}, at x {extent.left:.3f}-{extent.right:.3f} um "
                        f"and y {extent.bottom:.3f}-{extent.top:.3f} um")

    tap_lists = {TOP: taps(top), PAIR: taps(pair)}
    if not tap_lists[TOP]:
        stop("the layout has no tap cells for the latch-up rule")
    for kind, side, window, cell, path in jobs:
        cut(cell, window, tap_lists[cell.name], path)
    cut_seconds = time.time() - start

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_deck(deck, job[4], job[3].name, args.timeout), jobs))
    problems = [result for result in results if isinstance(result, str)]
    if problems:
        for problem in problems[:10]:
            print(f"abutment drc: {problem}")
        stop(f"{len(problems)} of {len(jobs)} windows gave no report")
    rule_sets = {frozenset(rules) for rules, markers, seconds in results}
    if len(rule_sets) != 1 or not next(iter(rule_sets)):
        stop("the windows' reports declare different rules")
    rules = next(iter(rule_sets))

    # MARKERS
    def own(rule, box, boxes):
        return any(rule.startswith(layer) and box.inside(pins) for (name, layer), pins in boxes.items())

    found = {"single": [], "pair": []}
    window_seconds = {"single": 0.0, "pair": 0.0}
    for (kind, side, window, cell, path), (declared, markers, seconds) in zip(jobs, results):
        window_seconds[kind] += seconds
        boxes = abstracts if kind == "single" else pair_abstracts
        found[kind] += [(rule, box, side) for rule, box in markers if box.touches(window) and not own(rule, box, boxes)]

    # A pair marker is a copy's own when one copy has the same marker at the same place. The east strip of one copy
    # lies west of the seam, and its west strip east of it.
    tolerance = 2 * layout.dbu
    single_places = collections.defaultdict(list)
    for rule, box, side in found["single"]:
        single_places[rule].append(box.moved(db.DVector(step if side == "west" else 0, 0)))

    def matched(rule, box):
        return any(abs(box.left - other.left) <= tolerance and abs(box.right - other.right) <= tolerance
                   and abs(box.bottom - other.bottom) <= tolerance and abs(box.top - other.top) <= tolerance
                   for other in single_places[rule])

    new = [(rule, box) for rule, box, side in found["pair"] if not matched(rule, box)]
    counts = {kind: collections.Counter(rule for rule, box, side in found[kind]) for kind in found}
    new_counts = collections.Counter(rule for rule, box in new)
    beyond = sorted(set(counts["pair"]) - set(counts["single"]))

    # REPORT
    lines = [
        f"Kit deck {deck_path.name} ({len(rules)} rules), flat, one core a window, windows of at most {WINDOW_UM:g} um "
        f"with {MARGIN_UM:g} um of margin",
        f"Layout {args.gds}, die {die.width():.3f} x {die.height():.3f} um, east copy at x {step:.3f} um",
        f"One copy: {args.band:g} um strips along its west and east edges, "
        f"{sum(1 for job in jobs if job[0] == 'single')} windows, {window_seconds['single']:.0f} s of deck time",
        f"Pair: {args.band:g} um on each side of the seam, {sum(1 for job in jobs if job[0] == 'pair')} windows, "
        f"{window_seconds['pair']:.0f} s of deck time",
        f"Wall time {time.time() - start:.0f} s with {args.jobs} jobs, {cut_seconds:.0f} s of it to cut the windows",
        "",
        f"{'rule':<24} {'one copy':>9} {'pair':>9} {'new':>9}",
    ]
    for rule in sorted(set(counts["single"]) | set(counts["pair"])):
        lines.append(f"{rule:<24} {counts['single'][rule]:>9} {counts['pair'][rule]:>9} {new_counts[rule]:>9}")
    lines.append(f"{'total':<24} {sum(counts['single'].values()):>9} {sum(counts['pair'].values()):>9} {len(new):>9}")
    lines.append("")
    failures = [overlap_text] if overlap_text else []
    failures += [f"rule {rule} in the pair ({counts['pair'][rule]} markers), none in one copy" for rule in beyond]
    for rule, box in sorted(new, key=lambda item: (item[0], item[1].bottom))[:20]:
        failures.append(f"{rule} at x {box.left:.3f}-{box.right:.3f} um, y {box.bottom:.3f}-{box.top:.3f} um, "
                        f"{box.left - seam:+.3f} um from the seam, which one copy does not have")
    if len(new) > 20:
        failures.append(f"{len(new) - 20} more markers that one copy does not have")
    lines += [f"FAIL: {failure}" for failure in failures]
    if failures:
        verdict = (f"abutment drc: FAIL, {len(new)} markers within {args.band:g} um of the seam that one copy does not "
                   f"have, {len(beyond)} rules beyond one copy's{', cells overlap' if overlap_text else ''}")
    else:
        verdict = (f"abutment drc: PASS, no marker within {args.band:g} um of the seam beyond one copy's "
                   f"({sum(counts['pair'].values())} markers in {len(counts['pair'])} rules, all at one copy's places)")
    lines.append(verdict)
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("FAIL") or line == verdict:
            print(line)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
