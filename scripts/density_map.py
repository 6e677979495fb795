# ============================================================================
# density_map.py   placement density picture of a placed DEF
# ============================================================================

import argparse
import math
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--tile", type=float, default=20.0)
parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    print(f"density_map: FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Cell sizes and classes
# ============================================================================

sizes = {}
classes = {}
for lef in args.lef:
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

# ============================================================================
# Placed components
# ============================================================================

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units = None
cells = []
macros = []
in_components = False
with open(args.def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = component.match(line)
            if not match:
                continue
            name, master, _, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
            kind = classes.get(master, "")
            if kind == "BLOCK":
                macros.append(box)
            elif kind == "CORE" and not master.startswith("sg13g2_fill"):
                cells.append(box)
if units is None:
    fail("no UNITS line in the DEF")
if not cells:
    fail("the DEF holds no placed standard cell")

# ============================================================================
# Tiles
# ============================================================================

x0, y0, x1, y1 = args.core
tile = args.tile
columns = int(math.ceil((x1 - x0) / tile))
rows = int(math.ceil((y1 - y0) / tile))
area = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]


def spread(box, grid):
    bx0, by0, bx1, by1 = box
    for row in range(max(0, int((by0 - y0) // tile)), min(rows, int((by1 - y0) // tile) + 1)):
        for column in range(max(0, int((bx0 - x0) // tile)), min(columns, int((bx1 - x0) // tile) + 1)):
            tx0 = x0 + column * tile
            ty0 = y0 + row * tile
            overlap_x = min(bx1, tx0 + tile) - max(bx0, tx0)
            overlap_y = min(by1, ty0 + tile) - max(by0, ty0)
            if overlap_x > 0 and overlap_y > 0:
                grid[row][column] += overlap_x * overlap_y


for box in cells:
    spread(box, area)
for box in macros:
    spread(box, blocked)

# ============================================================================
# Picture
# ============================================================================

# Density over the tile's area less its macro area, from dark blue (empty)
# through green to red (full); macros are grey
ramp = [(0.0, (20, 20, 60)), (0.35, (30, 90, 200)), (0.6, (40, 180, 80)),
        (0.8, (230, 210, 40)), (1.0, (220, 40, 30))]


def colour(value):
    value = max(0.0, min(1.0, value))
    for (low, low_rgb), (high, high_rgb) in zip(ramp, ramp[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return ramp[-1][1]


scale = args.scale
pixels = bytearray()
peak = 0.0
for row in reversed(range(rows)):
    line = bytearray()
    for column in range(columns):
        free = tile * tile - blocked[row][column]
        if free < 0.25 * tile * tile:
            rgb = (110, 110, 110)
        else:
            density = area[row][column] / free
            peak = max(peak, density)
            rgb = colour(density)
        line.extend(bytes(rgb) * scale)
    for _ in range(scale):
        pixels.append(0)
        pixels.extend(line)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.output, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
    stream.write(chunk(b"IEND", b""))

total = sum(map(sum, area))
print(f"density_map: {len(cells)} cells, {total:.0f} um2, peak tile density {peak:.2f}, "
      f"{columns} x {rows} tiles of {tile:g} um, written to {args.output}")
