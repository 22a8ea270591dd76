#!/usr/bin/env python3
# ============================================================================
# ir_maps.py : IR drop maps at each tile position
# ============================================================================

import argparse
import csv
import fnmatch
import os
import re
import struct
import sys
import zlib

CHECK = "ir_maps"
LEVEL = "trs_top"
RAILS = ["VDD", "VSS"]
TILE_COUNT = 8

# Budgets in percent of the supply at peak power. Static drop scales with
# the load, so 3% at 1.25 times peak is 2.4% at peak, shared as 1.95% for
# the top and 0.45% inside a tile. The design keeps a tenth of each share
# in hand.
PEAK_SCALE = 1.25
TOTAL_LIMIT = 3.0
TOP_LIMIT = 1.95
TILE_LIMIT = 0.45
MARGIN = 0.10

BIN_UM = 1.0
PIXELS_PER_BIN = 2

parser = argparse.ArgumentParser(description="Top and tile IR drop added at each tile position, with a map per rail.")
parser.add_argument("--top-ir", required=True, help="sign-off's ir/ folder of the top")
parser.add_argument("--tile-ir", required=True, help="sign-off's ir/ folder of the tile")
parser.add_argument("--top-def", required=True, help="the top's layout that the IR run read")
parser.add_argument("--tile-def", required=True, help="the tile's layout that the IR run read")
parser.add_argument("--derived", nargs=2, action="append", default=[], metavar=("FILE", "LAYOUT"),
                    help="an IR result and the layout that it must not predate")
parser.add_argument("--pending", required=True, help="signoff/pending")
parser.add_argument("--figures", required=True, help="folder for the PNG maps")
arguments = parser.parse_args()


def fail_now(message):
    print(f"FAIL  {CHECK} {LEVEL}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

# A row "ir_maps LEVEL RAIL ITEM reason" excuses one item (top, tile or
# total) of a rail; its fields may hold "*".
def read_pending(path):
    rows = []
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        fail_now(f"pending list not read: {error}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != CHECK:
            continue
        if len(fields) < 5:
            fail_now(f"pending row without level, rail, item and reason: {line.strip()}")
        rows.append((fields[1:4], line.strip()))
    return rows


def pending_row(key):
    for pattern, line in pending:
        if all(fnmatch.fnmatchcase(field, glob) for field, glob in zip(key, pattern)):
            return line
    return None


pending = read_pending(arguments.pending)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for level, folder in (("top", arguments.top_ir), ("tile", arguments.tile_ir)):
    missing = [rail for rail in RAILS if not os.path.isfile(os.path.join(folder, f"{rail}.voltage.csv"))]
    if missing or not os.path.isfile(os.path.join(folder, "VDD.log")):
        fail_now(f"no {level} IR results in {folder}")
for path in [arguments.top_def, arguments.tile_def] + [path for pair in arguments.derived for path in pair]:
    if not os.path.isfile(path):
        fail_now(f"missing input {path}")

# Results of a layout that the flow has since replaced are no results.
for path, layout in arguments.derived:
    if os.path.getmtime(path) < os.path.getmtime(layout):
        fail_now(f"{path} is older than {layout}; run sign-off on that layout first")


def read_supply(folder):
    path = os.path.join(folder, "VDD.log")
    with open(path, errors="replace") as stream:
        found = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", stream.read())
    if not found or float(found.group(1)) <= 0:
        fail_now(f"no supply voltage in {path}")
    return float(found.group(1))


# {name: [(x, y, drop in V)]}, names without escapes
def read_drops(folder, rail, supply):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    drops = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or [field.strip() for field in header[:6]] != \
                    ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail_now(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                try:
                    volts = float(row[5])
                    drop = supply - volts if rail == "VDD" else volts
                    drops.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), drop))
                except (IndexError, ValueError):
                    fail_now(f"{path}:{number}: line not read")
    except OSError as error:
        fail_now(f"{path} not read: {error}")
    if not drops:
        fail_now(f"{path}: no voltages")
    return drops


def def_units(line, path):
    found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
    return float(found.group(1)) if found else None


def read_tile_die(path):
    units = None
    with open(path, errors="replace") as stream:
        for line in stream:
            units = def_units(line, path) or units
            found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                return x1 - x0, y1 - y0
            if line.startswith("COMPONENTS"):
                break
    fail_now(f"{path}: no units or die area")


# {instance: (x, y, orientation)} of every trs_tile, in um
def read_placements(path):
    units = None
    placements = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+trs_tile\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path, errors="replace") as stream:
        for line in stream:
            units = def_units(line, path) or units
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = pattern.match(line)
                if found:
                    if not units:
                        fail_now(f"{path}: components before units")
                    name = found.group(1).replace("\\", "")
                    placements[name] = (int(found.group(2)) / units, int(found.group(3)) / units, found.group(4))
    if len(placements) != TILE_COUNT:
        fail_now(f"{path}: {len(placements)} placed tile instances, expected {TILE_COUNT}")
    return placements


supply = read_supply(arguments.top_ir)
tile_supply = read_supply(arguments.tile_ir)
if abs(tile_supply - supply) > 1e-6:
    fail_now(f"the levels were analysed at different supplies ({supply} and {tile_supply} V)")
tile_width, tile_height = read_tile_die(arguments.tile_def)
placements = read_placements(arguments.top_def)

# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

# Colour ramp from no drop (blue) to the total limit at 1.25 times peak
# (red). Magenta marks a bin over the limit.
RAMP = [(0.0, (40, 60, 200)), (0.35, (40, 190, 220)), (0.6, (70, 200, 70)), (0.8, (240, 220, 40)),
        (1.0, (220, 40, 30))]
OVER = (230, 0, 230)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(fraction, 0.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# Worst drop of each bin, in the tile's own frame, with empty bins taken
# from their nearest filled neighbour.
def tile_bins(drops):
    columns = max(1, round(tile_width / BIN_UM))
    rows = max(1, round(tile_height / BIN_UM))
    bins = [[None] * columns for _ in range(rows)]
    for name, x, y, drop in drops:
        column = min(columns - 1, max(0, int(x / BIN_UM)))
        row = min(rows - 1, max(0, int(y / BIN_UM)))
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop
    while any(value is None for line in bins for value in line):
        filled = [line[:] for line in bins]
        for row in range(rows):
            for column in range(columns):
                if bins[row][column] is not None:
                    continue
                near = [bins[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1),
                                                (row, column + 1))
                        if 0 <= r < rows and 0 <= c < columns and bins[r][c] is not None]
                if near:
                    filled[row][column] = max(near)
        bins = filled
    return bins


# The picture shows the tile as placed, north up, with a colour bar at its side.
def draw(path, bins, offset, orientation):
    limit = TOTAL_LIMIT / 100 * supply / PEAK_SCALE
    rows, columns = len(bins), len(bins[0])
    if orientation not in ("N", "FN", "S", "FS"):
        fail_now(f"tile orientation {orientation} not drawn")
    flip_x = orientation in ("FN", "S")
    flip_y = orientation in ("S", "FS")
    bar_gap, bar_width = 4, 8
    width = columns * PIXELS_PER_BIN + bar_gap + bar_width
    height = rows * PIXELS_PER_BIN
    pixels = []
    for line in range(height):
        row = line // PIXELS_PER_BIN
        row = row if flip_y else rows - 1 - row
        pixel_row = []
        for column in range(columns):
            source = columns - 1 - column if flip_x else column
            pixel_row += [colour((offset + bins[row][source]) / limit)] * PIXELS_PER_BIN
        pixel_row += [(255, 255, 255)] * bar_gap
        pixel_row += [colour(1.0 - line / (height - 1))] * bar_width
        pixels.append(pixel_row)
    write_png(path, pixels)


def percent(volts):
    return 100.0 * volts / supply


os.makedirs(arguments.figures, exist_ok=True)
results = {}
for rail in RAILS:
    top = read_drops(arguments.top_ir, rail, supply)
    tile = read_drops(arguments.tile_ir, rail, supply)
    bins = tile_bins(tile)
    tile_worst = max(drop for name, x, y, drop in tile)
    top_worst = max(top, key=lambda entry: entry[3])
    positions = {}
    for index, name in enumerate(sorted(placements, key=lambda name: placements[name][0])):
        x0, y0, orientation = placements[name]
        inside = [drop for other, x, y, drop in top
                  if other == name or (x0 <= x <= x0 + tile_width and y0 <= y <= y0 + tile_height)]
        if not inside:
            fail_now(f"{rail}: no top voltage at {name}")
        share = max(inside)
        positions[name] = (index, share)
        draw(os.path.join(arguments.figures, f"tile{index}_{rail}.png"), bins, share, orientation)
    results[rail] = (top_worst, tile_worst, positions)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed = []
open_rows = set()


def judge(rail, item, figure, limit, text):
    verdict = "ok"
    if figure > limit:
        row = pending_row([LEVEL, rail, item])
        if row:
            verdict = "open"
            open_rows.add(row)
        else:
            verdict = "FAIL"
            failed.append(f"{rail} {item}")
    print(f"  {verdict:<5} {rail:<4} {item:<6} {text}")


print(f"{CHECK} {LEVEL}: static drop at peak power, supply {supply:.3f} V as in the IR runs")
for rail in RAILS:
    top_worst, tile_worst, positions = results[rail]
    judge(rail, "top", percent(top_worst[3]), TOP_LIMIT * (1 - MARGIN),
          f"{1000 * top_worst[3]:6.2f} mV  {percent(top_worst[3]):5.2f} % at peak, limit {TOP_LIMIT} % held to"
          f" {TOP_LIMIT * (1 - MARGIN):.2f} %, {100 * percent(top_worst[3]) / TOP_LIMIT:.0f} % of it used"
          f" (worst at {top_worst[0]}, {top_worst[1]:.1f} {top_worst[2]:.1f} um)")
    judge(rail, "tile", percent(tile_worst), TILE_LIMIT * (1 - MARGIN),
          f"{1000 * tile_worst:6.2f} mV  {percent(tile_worst):5.2f} % at peak, limit {TILE_LIMIT} % held to"
          f" {TILE_LIMIT * (1 - MARGIN):.2f} %, {100 * percent(tile_worst) / TILE_LIMIT:.0f} % of it used")
    print(f"        {'position':<17} {'top mV':>7} {'tile mV':>7} {'total mV':>8} {'% peak':>7} {'% x1.25':>7}")
    worst_total = 0.0
    for name, (index, share) in sorted(positions.items(), key=lambda item: item[1][0]):
        total = share + tile_worst
        worst_total = max(worst_total, total)
        print(f"        {name:<17} {1000 * share:7.2f} {1000 * tile_worst:7.2f} {1000 * total:8.2f}"
              f" {percent(total):7.2f} {PEAK_SCALE * percent(total):7.2f}   tile{index}_{rail}.png")
    judge(rail, "total", PEAK_SCALE * percent(worst_total), TOTAL_LIMIT,
          f"{1000 * PEAK_SCALE * worst_total:6.2f} mV  {PEAK_SCALE * percent(worst_total):5.2f} % at 1.25 x peak,"
          f" limit {TOTAL_LIMIT} %")

for pattern, line in pending:
    if line not in open_rows and fnmatch.fnmatchcase(LEVEL, pattern[0]):
        print(f"  note  pending row excuses nothing: {line}")

print(f"        maps in {arguments.figures}, colour from 0 to {TOTAL_LIMIT} % of the supply at 1.25 x peak")
if failed:
    print(f"FAIL  {CHECK} {LEVEL}: over budget in {', '.join(failed)}")
    sys.exit(1)
print(f"PASS  {CHECK} {LEVEL}" + (f", open as pending: {len(open_rows)} rows" if open_rows else ""))
