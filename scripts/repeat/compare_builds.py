#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# STAGE OUTPUTS
# Compared byte for byte, apart from the time stamps that SPEF and GDS carry
STAGE_FILES = [
    "1_synth.v",
    "2_floorplan.odb",
    "3_pdn.odb",
    "4_1_global.odb",
    "4_place.odb",
    "5_1_cts.odb",
    "5_cts.odb",
    "6_1_global_route.odb",
    "6_2_route.odb",
    "6_3_route_repair.odb",
    "7_filled.odb",
    "7_filled.spef",
    "final.odb",
    "final.def",
    "final.v",
    "final.spef",
    "final.gds",
]

# GDS records whose contents are modification and access times
GDS_TIMED = {0x0102, 0x0502}


def digest_plain(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def digest_spef(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE"):
                continue
            digest.update(line)
    return digest.hexdigest()


def digest_gds(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        digest.update(data[position:position + 4])
        if kind not in GDS_TIMED:
            digest.update(data[position + 4:position + length])
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no end of library record")
    return digest.hexdigest()


def digest(path):
    if path.endswith(".spef"):
        return digest_spef(path)
    if path.endswith(".gds"):
        return digest_gds(path)
    return digest_plain(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--files", nargs="+", default=STAGE_FILES)
    args = parser.parse_args()

    failed = 0
    first_difference = None
    for name in args.files:
        paths = [f"{folder}/{name}" for folder in (args.first, args.second)]
        try:
            digests = [digest(path) for path in paths]
        except (OSError, ValueError) as error:
            print(f"compare_builds: {name}: cannot read: {error}")
            failed += 1
            continue
        if digests[0] == digests[1]:
            print(f"compare_builds: {name} equal")
        else:
            print(f"compare_builds: {name} DIFFERS")
            failed += 1
            first_difference = first_difference or name
    if failed:
        where = f", first difference in {first_difference}" if first_difference else ""
        print(f"compare_builds: FAIL, {failed} of {len(args.files)} files differ or cannot be read{where}")
        return 1
    print(f"compare_builds: PASS, {len(args.files)} files equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
