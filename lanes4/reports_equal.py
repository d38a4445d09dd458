import sys

OP_READ = 0x03
OP_WAITS = 0x0D
ADDRESS_ID = 0x000
LANE_CODE = 0xF0


def lines(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    except OSError as error:
        print(f"REPORTS DIFFER: cannot read {path}: {error}")
        sys.exit(1)


def step(line):
    return int(line[0:2], 16), int(line[2:4], 16), int(line[4:8], 16), int(line[8:24], 16)


# Scripts must be equal step by step, but for the ID value that test=registers expects, whose lane code
# follows the lane count, and the spacing of report waits, which follows the report time
def script_problems(run, two_lanes, four_lanes):
    if len(two_lanes) != len(four_lanes):
        return [f"INPUTS DIFFER: {run} has {len(two_lanes)} steps against {len(four_lanes)}"], 0, 0
    problems = []
    id_reads = 0
    waits = 0
    for number, (old, new) in enumerate(zip(two_lanes, four_lanes), 1):
        if old == new:
            continue
        code, flags, argument, data = step(old)
        new_code, new_flags, new_argument, new_data = step(new)
        same_step = (code, flags, argument) == (new_code, new_flags, new_argument)
        if same_step and code == OP_READ and argument & 0xFFC == ADDRESS_ID and (data ^ new_data) & ~LANE_CODE == 0:
            id_reads += 1
        elif same_step and code == OP_WAITS:
            waits += 1
        else:
            problems.append(f"INPUTS DIFFER: {run} step {number}: {old} against {new}")
    return problems, id_reads, waits


def main():
    if len(sys.argv) < 4:
        print("usage: reports_equal.py TWO_LANE_FOLDER FOUR_LANE_FOLDER RUN...")
        sys.exit(2)
    two_lanes, four_lanes, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
    failed = False
    if lines(f"{two_lanes}/channels.hex") != lines(f"{four_lanes}/channels.hex"):
        print("INPUTS DIFFER: channels.hex")
        failed = True
    for run in runs:
        old = lines(f"{two_lanes}/{run}_expect.hex")
        new = lines(f"{four_lanes}/{run}_expect.hex")
        problems, id_reads, waits = script_problems(run, lines(f"{two_lanes}/{run}_script.hex"),
                                                    lines(f"{four_lanes}/{run}_script.hex"))
        if not old:
            problems.append(f"REPORTS DIFFER: {run} has no expected reports")
        elif old != new:
            first = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]),
                         min(len(old), len(new)))
            problems.append(f"REPORTS DIFFER: {run} at report {first + 1} ({len(old)} reports against {len(new)})")
        for problem in problems[:10]:
            print(problem)
        if problems:
            failed = True
        else:
            print(f"lanes4-reports-equal: {run} {len(old)} reports equal, inputs equal but for {id_reads} ID reads "
                  f"and {waits} wait checks")
    sys.exit(1 if failed else 0)


main()
