import math
import struct
import sys
import zlib

unit_file, png_file = sys.argv[1:3]

# REGISTERS BY UNIT
points = {}
macros = []
with open(unit_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            width, height = int(fields[1]), int(fields[2])
        elif fields[0] == "macro":
            macros.append([int(value) for value in fields[1:5]])
        else:
            points.setdefault(fields[0], []).append((int(fields[1]), int(fields[2])))
if not points:
    sys.exit(f"unit picture: no registers in {unit_file}")

# SPREAD
# The radius that holds 80% of a unit's registers around their centroid, against the die's short side
print(f"{'unit':10s} {'registers':>9s} {'centre x':>9s} {'centre y':>9s} {'radius 80%':>10s}")
for unit in sorted(points):
    cells = points[unit]
    x = sum(p[0] for p in cells) / len(cells)
    y = sum(p[1] for p in cells) / len(cells)
    distances = sorted(math.hypot(p[0] - x, p[1] - y) for p in cells)
    radius = distances[int(0.8 * (len(distances) - 1))]
    print(f"{unit:10s} {len(cells):9d} {x / 1000:9.1f} {y / 1000:9.1f} {radius / 1000:10.1f}")

# PICTURE
# One pixel per 0.25 um; each register a 2 x 2 dot in its unit's colour, macros dark grey
colours = {"lane0": (220, 40, 40), "lane1": (40, 160, 40), "lane2": (40, 80, 220), "lane3": (230, 150, 0),
           "qr": (150, 60, 180), "r_bcast": (0, 170, 170), "wideband": (120, 80, 30), "ingress": (240, 90, 200),
           "other": (170, 170, 170)}
pixel = 250
columns = width // pixel + 1
rows = height // pixel + 1
grid = [bytearray(b"\xff" * (3 * columns)) for _ in range(rows)]

def paint(column, row, colour):
    if 0 <= column < columns and 0 <= row < rows:
        grid[rows - 1 - row][3 * column:3 * column + 3] = bytes(colour)

for x0, y0, x1, y1 in macros:
    for row in range(y0 // pixel, y1 // pixel):
        for column in range(x0 // pixel, x1 // pixel):
            paint(column, row, (80, 80, 80))
for unit, cells in points.items():
    for x, y in cells:
        for step_x in (0, 1):
            for step_y in (0, 1):
                paint(x // pixel + step_x, y // pixel + step_y, colours.get(unit, colours["other"]))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(line) for line in grid)
header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"unit picture: {png_file}")
