import sys


def words(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        print(f"REPORTS DIFFER: cannot read {path}: {error}")
        sys.exit(1)
    return [line for line in lines if line and not line.startswith("//")]


def main():
    if len(sys.argv) < 4:
        print("usage: reports_equal.py RELEASE_FOLDER PATCHED_FOLDER RUN...")
        sys.exit(2)
    release, patched, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
    failed = False
    for run in runs:
        old = words(f"{release}/{run}_expect.hex")
        new = words(f"{patched}/{run}_expect.hex")
        if not old:
            print(f"REPORTS DIFFER: {run} has no expected words")
            failed = True
        elif old != new:
            first = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]), min(len(old), len(new)))
            print(f"REPORTS DIFFER: {run} at word {first + 1} ({len(old)} words against {len(new)})")
            failed = True
        else:
            print(f"reports-equal: {run} {len(old)} words equal")
    sys.exit(1 if failed else 0)


main()
