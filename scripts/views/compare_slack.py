#!/usr/bin/env python3
import argparse
import math
import sys

HEADER = ["port", "direction", "setup_ps", "hold_ps"]

# The two files differ only in the register that each port budget counts from. Its arrival and the clock path that it
# shares with the port's register (the pessimism credit) moved port slack by up to 0.85 ps on the release flow's
# build, while a budget, an exception or a mode setting lost in the rewrite moves it by 10 ps or more.
LIMIT_PS = 2.0


class Failure(Exception):
    pass


def read_slack(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path} has no port slack header")
    ports = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path} line {number} is not a port slack row: {line}")
        port, direction, setup, hold = fields
        values = []
        for field in (setup, hold):
            if field == "-":
                values.append(None)
                continue
            try:
                value = float(field)
            except ValueError:
                raise Failure(f"{path} line {number} has no number: {line}")
            if not math.isfinite(value):
                raise Failure(f"{path} line {number} has no finite slack: {line}")
            values.append(value)
        if port in ports:
            raise Failure(f"{path} has port {port} twice")
        ports[port] = (direction, values)
    if not ports:
        raise Failure(f"{path} has no port")
    return ports


def compare(project_path, standalone_path, limit, report_path):
    project = read_slack(project_path)
    standalone = read_slack(standalone_path)
    problems = []
    for port in sorted(set(project) ^ set(standalone)):
        problems.append(f"{port} is in {'the project' if port in project else 'the standalone'} table only")

    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    counts = {"setup": 0, "hold": 0}
    rows = []
    for port in sorted(set(project) & set(standalone)):
        for index, side in enumerate(("setup", "hold")):
            own = project[port][1][index]
            other = standalone[port][1][index]
            if own is None and other is None:
                continue
            if own is None or other is None:
                timed = "the project's constraints" if own is not None else "the standalone constraints"
                problems.append(f"{side} of {port} is timed by {timed} only")
                continue
            difference = other - own
            counts[side] += 1
            rows.append((port, side, own, other, difference))
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, port)
            if abs(difference) > limit:
                problems.append(f"{side} of {port}: standalone {other:.1f} ps, project {own:.1f} ps, "
                                f"differs by {difference:+.1f} ps")

    if report_path:
        with open(report_path, "w") as handle:
            handle.write("port\tcheck\tproject_ps\tstandalone_ps\tdifference_ps\n")
            for port, side, own, other, difference in rows:
                handle.write(f"{port}\t{side}\t{own:.3f}\t{other:.3f}\t{difference:+.3f}\n")

    for side in ("setup", "hold"):
        difference, port = worst[side]
        print(f"compare_slack: {counts[side]} ports timed for {side}, worst difference {difference:+.2f} ps at {port}")
    if counts["setup"] + counts["hold"] == 0:
        problems.append("no port is timed in both tables")
    for problem in problems:
        print(f"compare_slack: {problem}")
    if problems:
        raise Failure(f"{len(problems)} problems")
    overall = max(abs(worst["setup"][0]), abs(worst["hold"][0]))
    print(f"compare_slack: PASS, port slack of the standalone constraints within {limit:.1f} ps of the project's, "
          f"worst {overall:.2f} ps")


def main():
    parser = argparse.ArgumentParser(description="Port slack of the standalone constraints against the project's")
    parser.add_argument("project", help="port slack table of the project's constraints, from scripts/views/port_slack.tcl")
    parser.add_argument("standalone", help="port slack table of the standalone constraints")
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest difference in ps")
    parser.add_argument("--report", help="table of every port slack compared")
    options = parser.parse_args()
    try:
        compare(options.project, options.standalone, options.limit, options.report)
    except (Failure, OSError) as error:
        print(f"compare_slack: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
