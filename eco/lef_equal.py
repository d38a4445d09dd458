import sys

SKIP = ("#", "DATE")


def lines(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"LEF DIFFERS: cannot read {path}: {error}")
        sys.exit(1)
    kept = [line.rstrip() for line in text.splitlines() if not line.strip().startswith(SKIP)]
    if not any(line.strip().startswith("MACRO") for line in kept):
        print(f"LEF DIFFERS: {path} holds no MACRO")
        sys.exit(1)
    return kept


def main():
    if len(sys.argv) != 3:
        print("usage: lef_equal.py BASE ECO")
        sys.exit(2)
    base = lines(sys.argv[1])
    eco = lines(sys.argv[2])
    for number, (old, new) in enumerate(zip(base, eco), start=1):
        if old != new:
            print(f"LEF DIFFERS at line {number}: {old.strip()} / {new.strip()}")
            sys.exit(1)
    if len(base) != len(eco):
        print(f"LEF DIFFERS in length: {len(base)} lines against {len(eco)}")
        sys.exit(1)
    print(f"lef-equal: {len(base)} lines equal")


main()
