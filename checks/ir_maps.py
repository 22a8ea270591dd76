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
import time
import zlib

import numpy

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
PIXELS_PER_BIN = 3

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
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (110, 110, 110)

# Glyphs of 5 x 9 pixels, a byte for each row from the top, with the
# baseline under the seventh row
GLYPHS = {
    ' ': "00 00 00 00 00 00 00 00 00", '0': "0e 11 13 15 19 11 0e 00 00", '1': "04 0c 04 04 04 04 0e 00 00",
    '2': "0e 11 01 02 04 08 1f 00 00", '3': "0e 11 01 06 01 11 0e 00 00", '4': "02 06 0a 12 1f 02 02 00 00",
    '5': "1f 10 1e 01 01 11 0e 00 00", '6': "06 08 10 1e 11 11 0e 00 00", '7': "1f 01 02 04 08 08 08 00 00",
    '8': "0e 11 11 0e 11 11 0e 00 00", '9': "0e 11 11 0f 01 02 0c 00 00", 'A': "0e 11 11 1f 11 11 11 00 00",
    'B': "1e 11 11 1e 11 11 1e 00 00", 'C': "0e 11 10 10 10 11 0e 00 00", 'D': "1c 12 11 11 11 12 1c 00 00",
    'E': "1f 10 10 1e 10 10 1f 00 00", 'F': "1f 10 10 1e 10 10 10 00 00", 'G': "0e 11 10 17 11 11 0f 00 00",
    'H': "11 11 11 1f 11 11 11 00 00", 'I': "0e 04 04 04 04 04 0e 00 00", 'J': "07 02 02 02 02 12 0c 00 00",
    'K': "11 12 14 18 14 12 11 00 00", 'L': "10 10 10 10 10 10 1f 00 00", 'M': "11 1b 15 15 11 11 11 00 00",
    'N': "11 11 19 15 13 11 11 00 00", 'O': "0e 11 11 11 11 11 0e 00 00", 'P': "1e 11 11 1e 10 10 10 00 00",
    'Q': "0e 11 11 11 15 12 0d 00 00", 'R': "1e 11 11 1e 14 12 11 00 00", 'S': "0f 10 10 0e 01 01 1e 00 00",
    'T': "1f 04 04 04 04 04 04 00 00", 'U': "11 11 11 11 11 11 0e 00 00", 'V': "11 11 11 11 0a 0a 04 00 00",
    'W': "11 11 11 15 15 15 0a 00 00", 'X': "11 11 0a 04 0a 11 11 00 00", 'Y': "11 11 0a 04 04 04 04 00 00",
    'Z': "1f 01 02 04 08 10 1f 00 00", 'a': "00 00 0e 01 0f 11 0f 00 00", 'b': "10 10 16 19 11 11 1e 00 00",
    'c': "00 00 0e 10 10 11 0e 00 00", 'd': "01 01 0d 13 11 11 0f 00 00", 'e': "00 00 0e 11 1f 10 0e 00 00",
    'f': "06 09 08 1c 08 08 08 00 00", 'g': "00 00 0f 11 11 0f 01 11 0e", 'h': "10 10 16 19 11 11 11 00 00",
    'i': "04 00 0c 04 04 04 0e 00 00", 'j': "02 00 06 02 02 02 02 12 0c", 'k': "10 10 12 14 18 14 12 00 00",
    'l': "0c 04 04 04 04 04 0e 00 00", 'm': "00 00 1a 15 15 15 15 00 00", 'n': "00 00 16 19 11 11 11 00 00",
    'o': "00 00 0e 11 11 11 0e 00 00", 'p': "00 00 1e 11 11 19 16 10 10", 'q': "00 00 0f 11 11 13 0d 01 01",
    'r': "00 00 16 19 10 10 10 00 00", 's': "00 00 0f 10 0e 01 1e 00 00", 't': "08 08 1c 08 08 09 06 00 00",
    'u': "00 00 11 11 11 13 0d 00 00", 'v': "00 00 11 11 11 0a 04 00 00", 'w': "00 00 11 11 15 15 0a 00 00",
    'x': "00 00 11 0a 04 0a 11 00 00", 'y': "00 00 11 11 11 0f 01 11 0e", 'z': "00 00 1f 02 04 08 1f 00 00",
    '.': "00 00 00 00 00 0c 0c 00 00", ',': "00 00 00 00 00 0c 0c 04 08", ':': "00 0c 0c 00 0c 0c 00 00 00",
    '%': "19 19 02 04 08 13 13 00 00", '(': "02 04 08 08 08 04 02 00 00", ')': "08 04 02 02 02 04 08 00 00",
    '[': "0e 08 08 08 08 08 0e 00 00", ']': "0e 02 02 02 02 02 0e 00 00", '_': "00 00 00 00 00 00 00 00 1f",
    '-': "00 00 00 0e 00 00 00 00 00", '+': "00 04 04 1f 04 04 00 00 00", '=': "00 00 1f 00 1f 00 00 00 00",
    '/': "00 01 02 04 08 10 00 00 00", '<': "02 04 08 10 08 04 02 00 00", '>': "08 04 02 01 02 04 08 00 00",
    '?': "0e 11 01 02 04 00 04 00 00", '*': "00 04 15 0e 15 04 00 00 00",
}

MARGIN_PX = 12
TEXT_SCALE = 2
TITLE_SCALE = 3
BAR_WIDTH = 18
TICKS = 4


def glyph(character):
    rows = GLYPHS.get(character, GLYPHS["?"])
    return numpy.array([[(int(row, 16) >> (4 - bit)) & 1 for bit in range(5)] for row in rows.split()], bool)


def text_width(text, scale=TEXT_SCALE):
    return (6 * len(text) - 1) * scale


def line_height(scale=TEXT_SCALE):
    return 12 * scale


def paint_text(canvas, x, y, text, scale=TEXT_SCALE, ink=BLACK):
    for index, character in enumerate(text):
        mask = numpy.kron(glyph(character), numpy.ones((scale, scale), bool))
        left = x + 6 * scale * index
        area = canvas[y:y + mask.shape[0], left:left + mask.shape[1]]
        area[mask[:area.shape[0], :area.shape[1]]] = ink


def paint_box(canvas, x0, y0, x1, y1, fill=None, outline=None):
    if fill is not None:
        canvas[y0:y1, x0:x1] = fill
    if outline is not None:
        canvas[y0, x0:x1] = outline
        canvas[y1 - 1, x0:x1] = outline
        canvas[y0:y1, x0] = outline
        canvas[y0:y1, x1 - 1] = outline


# A black ring inside a white one, so that the mark shows on every colour
def paint_mark(canvas, x, y):
    rows, columns = numpy.ogrid[:canvas.shape[0], :canvas.shape[1]]
    distance = numpy.hypot(columns - x, rows - y)
    canvas[(distance >= 6.0) & (distance < 10.0)] = WHITE
    canvas[(distance >= 7.0) & (distance < 9.0)] = BLACK
    canvas[distance < 1.6] = BLACK


def colours(fractions):
    stops = [stop for stop, _ in RAMP]
    clipped = numpy.clip(fractions, 0.0, 1.0)
    field = numpy.empty(fractions.shape + (3,), numpy.uint8)
    for channel in range(3):
        field[..., channel] = numpy.round(numpy.interp(clipped, stops, [ink[channel] for _, ink in RAMP]))
    field[fractions > 1.0] = OVER
    return field


def write_png(path, canvas):
    height, width = canvas.shape[:2]
    raw = b"".join(b"\x00" + canvas[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Software\x00checks/ir_maps.py"))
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
    return numpy.array(bins)


# A point of the tile's frame on the top's die, for a tile placed at x0 y0
def on_die(x, y, x0, y0, orientation):
    if orientation in ("FN", "S"):
        x = tile_width - x
    if orientation in ("S", "FS"):
        y = tile_height - y
    return x0 + x, y0 + y


def run_time(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


# The map shows the tile as placed, north up, with the colour bar to its
# right, the worst point marked, and the figures under it.
def draw(path, bins, share, placement, worst, title):
    x0, y0, orientation = placement
    if orientation not in ("N", "FN", "S", "FS"):
        fail_now(f"tile orientation {orientation} not drawn")
    limit = TOTAL_LIMIT / 100 * supply / PEAK_SCALE

    # Field in picture order, north up
    field = bins
    if orientation in ("FN", "S"):
        field = field[:, ::-1]
    if orientation not in ("S", "FS"):
        field = field[::-1, :]
    field = numpy.kron(colours((share + field) / limit), numpy.ones((PIXELS_PER_BIN, PIXELS_PER_BIN, 1),
                                                                      numpy.uint8))
    map_height, map_width = field.shape[:2]

    # Sizes
    tick_labels = [f"{1000 * limit * step / TICKS:4.1f} mV {percent(limit * step / TICKS):4.2f} %"
                   for step in range(TICKS + 1)]
    x_low, y_low = x0, y0
    x_high, y_high = x0 + tile_width, y0 + tile_height
    axis_width = text_width(f"{max(y_high, x_high):.1f}") + 8
    map_left = MARGIN_PX + axis_width
    bar_left = map_left + map_width + 14
    labels_left = bar_left + BAR_WIDTH + 8
    worst_x, worst_y, tile_drop = worst
    die_x, die_y = on_die(worst_x, worst_y, x0, y0, orientation)
    total = share + tile_drop
    footer = ["static drop at peak power",
              f"worst {1000 * total:.2f} mV, {percent(total):.2f} % of {supply:.2f} V",
              f"top {1000 * share:.2f} + tile {1000 * tile_drop:.2f} mV",
              f"at x {die_x:.1f} y {die_y:.1f} um on the die",
              f"{PEAK_SCALE * percent(total):.2f} % at {PEAK_SCALE} x peak, limit {TOTAL_LIMIT:g} %",
              f"red is {TOTAL_LIMIT:g} % at {PEAK_SCALE} x peak"]
    width = max([labels_left + max(text_width(label) for label in tick_labels),
                 MARGIN_PX + text_width(title[0], TITLE_SCALE)] +
                [MARGIN_PX + text_width(line) for line in title[1:] + footer]) + MARGIN_PX
    title_height = line_height(TITLE_SCALE) + line_height() * (len(title) - 1)
    map_top = MARGIN_PX + title_height + line_height() + 30
    footer_top = map_top + map_height + line_height() + 8
    height = footer_top + line_height() * len(footer) + MARGIN_PX
    canvas = numpy.full((height, width, 3), 255, numpy.uint8)

    # Title
    paint_text(canvas, MARGIN_PX, MARGIN_PX, title[0], TITLE_SCALE)
    line_y = MARGIN_PX + line_height(TITLE_SCALE)
    for line in title[1:]:
        paint_text(canvas, MARGIN_PX, line_y, line)
        line_y += line_height()

    # Map with its coordinates in um
    canvas[map_top:map_top + map_height, map_left:map_left + map_width] = field
    paint_box(canvas, map_left - 1, map_top - 1, map_left + map_width + 1, map_top + map_height + 1, outline=GREY)
    for label, y in ((f"{y_high:.1f}", map_top), (f"{y_low:.1f}", map_top + map_height - 18)):
        paint_text(canvas, map_left - 6 - text_width(label), y, label)
    axis_y = map_top + map_height + 6
    paint_text(canvas, map_left, axis_y, f"{x_low:.1f}")
    paint_text(canvas, map_left + map_width - text_width(f"{x_high:.1f}"), axis_y, f"{x_high:.1f}")
    paint_text(canvas, map_left + (map_width - text_width("um")) // 2, axis_y, "um", ink=GREY)

    # Colour bar, over-limit swatch and tick labels
    ramp = colours(numpy.linspace(1.0, 0.0, map_height))
    canvas[map_top:map_top + map_height, bar_left:bar_left + BAR_WIDTH] = ramp[:, None, :]
    paint_box(canvas, bar_left, map_top - 34, bar_left + BAR_WIDTH, map_top - 18, fill=OVER)
    paint_text(canvas, labels_left, map_top - 35, "over")
    for step, label in enumerate(tick_labels):
        y = map_top + round((map_height - 1) * (1 - step / TICKS))
        canvas[y, bar_left - 4:bar_left + BAR_WIDTH + 4] = BLACK
        paint_text(canvas, labels_left, min(max(y - 7, map_top - 4), map_top + map_height - 16), label)

    # Worst point on the map and on the bar
    column = int(min(max(worst_x / BIN_UM, 0), bins.shape[1] - 1))
    row = int(min(max(worst_y / BIN_UM, 0), bins.shape[0] - 1))
    if orientation in ("FN", "S"):
        column = bins.shape[1] - 1 - column
    if orientation not in ("S", "FS"):
        row = bins.shape[0] - 1 - row
    mark_x = map_left + round((column + 0.5) * PIXELS_PER_BIN)
    mark_y = map_top + round((row + 0.5) * PIXELS_PER_BIN)
    paint_mark(canvas, mark_x, mark_y)
    fraction = total / limit
    arrow_y = map_top - 26 if fraction > 1.0 else map_top + round((map_height - 1) * (1 - fraction))
    for offset in range(7):
        canvas[arrow_y - 6 + offset:arrow_y + 7 - offset, bar_left - 12 + offset] = BLACK

    # Label beside the mark
    label = [f"{1000 * total:.2f} mV {percent(total):.2f} %", f"x {die_x:.1f} y {die_y:.1f} um"]
    box_width = max(text_width(line) for line in label) + 10
    box_height = line_height() * len(label) + 6
    box_x = mark_x + 14 if mark_x + 14 + box_width <= bar_left - 16 else mark_x - 14 - box_width
    box_y = mark_y - 14 - box_height if mark_y - 14 - box_height >= map_top else mark_y + 14
    box_x = min(max(box_x, MARGIN_PX), bar_left - 16 - box_width)
    box_y = min(max(box_y, map_top), map_top + map_height - box_height)
    paint_box(canvas, box_x, box_y, box_x + box_width, box_y + box_height, fill=WHITE, outline=BLACK)
    for index, line in enumerate(label):
        paint_text(canvas, box_x + 5, box_y + 5 + line_height() * index, line)

    # Figures
    for index, line in enumerate(footer):
        paint_text(canvas, MARGIN_PX, footer_top + line_height() * index, line)
    write_png(path, canvas)


def percent(volts):
    return 100.0 * volts / supply


os.makedirs(arguments.figures, exist_ok=True)
results = {}
for rail in RAILS:
    top = read_drops(arguments.top_ir, rail, supply)
    tile = read_drops(arguments.tile_ir, rail, supply)
    bins = tile_bins(tile)
    _, tile_x, tile_y, tile_worst = max(tile, key=lambda entry: entry[3])
    top_worst = max(top, key=lambda entry: entry[3])
    runs = [f"top IR run  {run_time(os.path.join(arguments.top_ir, f'{rail}.voltage.csv'))}",
            f"tile IR run {run_time(os.path.join(arguments.tile_ir, f'{rail}.voltage.csv'))}"]
    positions = {}
    for index, name in enumerate(sorted(placements, key=lambda name: placements[name][0])):
        x0, y0, orientation = placements[name]
        inside = [drop for other, x, y, drop in top
                  if other == name or (x0 <= x <= x0 + tile_width and y0 <= y <= y0 + tile_height)]
        if not inside:
            fail_now(f"{rail}: no top voltage at {name}")
        share = max(inside)
        positions[name] = (index, share)
        title = [f"{LEVEL} tile {index} {rail}", f"{name} placed {orientation}"] + runs
        draw(os.path.join(arguments.figures, f"tile{index}_{rail}.png"), bins, share, placements[name],
             (tile_x, tile_y, tile_worst), title)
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
