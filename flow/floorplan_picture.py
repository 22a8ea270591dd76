#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py : labelled floorplan of the top from its DEF
# ============================================================================

import argparse
import os
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser(description="Draw the top's floorplan from its DEF and the block LEFs.")
parser.add_argument("--def", dest="def_path", required=True, help="the top's layout")
parser.add_argument("--lef", action="append", required=True, help="LEF of a hard block, given once each")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
arguments = parser.parse_args()


def fail_now(message):
    print(f"FAIL  floorplan_picture: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Block abstracts
# ----------------------------------------------------------------------------

# {master: (width, height, pin edge)}, with a pin edge only for a master
# whose signal pins all lie along one side
def read_blocks(paths):
    blocks = {}
    for path in paths:
        try:
            with open(path, errors="replace") as stream:
                text = stream.read()
        except OSError as error:
            fail_now(f"{path} not read: {error}")
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = found.group(2)
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if not size or not re.search(r"CLASS\s+BLOCK", body):
                continue
            width, height = float(size.group(1)), float(size.group(2))
            xs, ys = [], []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^[ \t]*END[ \t]+\1\s", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)) or pin.group(1) in ("VDD", "VSS"):
                    continue
                for rect in re.finditer(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", pin.group(2)):
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    xs.append((x0 + x1) / 2)
                    ys.append((y0 + y1) / 2)
            sides = set()
            for x, y in zip(xs, ys):
                distances = {"W": x, "E": width - x, "S": y, "N": height - y}
                sides.add(min(distances, key=distances.get))
            edge = sides.pop() if len(sides) == 1 else None
            blocks[found.group(1)] = (width, height, edge)
    if not blocks:
        fail_now("no block macro in " + " ".join(paths))
    return blocks


# Pin edge of a master after its placement orientation
def placed_edge(edge, orientation):
    if edge is None:
        return None
    if orientation in ("FN", "S") and edge in "WE":
        edge = "E" if edge == "W" else "W"
    if orientation in ("FS", "S") and edge in "NS":
        edge = "N" if edge == "S" else "S"
    if orientation not in ("N", "FN", "S", "FS"):
        fail_now(f"orientation {orientation} not drawn")
    return edge


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_layout(path, blocks):
    units = None
    design = None
    die = None
    rows = []
    regions = {}
    macros = []
    pins = []
    blockages = []
    section = None
    pin_name = None
    number = r"(-?\d+)"
    point = rf"\(\s*{number}\s+{number}\s*\)"
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        fail_now(f"{path} not read: {error}")
    with stream:
        for line in stream:
            head = line.split(None, 1)[0] if line.strip() else ""
            if head in ("SPECIALNETS", "NETS"):
                break
            if head in ("COMPONENTS", "PINS", "REGIONS", "BLOCKAGES"):
                section = head
                continue
            if head == "END":
                section = None
                continue
            if head == "DESIGN":
                design = line.split()[1]
            elif head == "UNITS":
                units = float(line.split()[3])
            elif head == "DIEAREA":
                corners = re.findall(point, line)
                die = [int(value) / units for value in corners[0] + corners[1]]
            elif head == "ROW":
                fields = line.split()
                x, y = int(fields[3]) / units, int(fields[4]) / units
                count, step = int(fields[7]), int(fields[11]) / units
                rows.append((x, y, x + count * step))
            elif section == "REGIONS":
                found = re.match(rf"\s*-\s+(\S+)\s+{point}\s+{point}", line)
                if found:
                    regions[found.group(1)] = [int(value) / units for value in found.groups()[1:]]
            elif section == "BLOCKAGES":
                found = re.match(rf"\s*-\s+PLACEMENT\s+RECT\s+{point}\s+{point}", line)
                if found:
                    blockages.append([int(value) / units for value in found.groups()])
            elif section == "COMPONENTS":
                found = re.match(rf"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+{point}\s+(\S+)", line)
                if found and found.group(2) in blocks:
                    name = found.group(1).replace("\\", "")
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    macros.append((name, found.group(2), x, y, found.group(5)))
            elif section == "PINS":
                found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if found:
                    pin_name = found.group(1)
                found = re.search(rf"\+\s+(?:FIXED|PLACED)\s+{point}", line)
                if found and pin_name:
                    pins.append((pin_name, int(found.group(1)) / units, int(found.group(2)) / units))
    if not design or not units or not die:
        fail_now(f"{path}: no design name, units or die area")
    if not macros:
        fail_now(f"{path}: no placed block of " + ", ".join(sorted(blocks)))
    return design, die, rows, regions, macros, pins, blockages


blocks = read_blocks(arguments.lef)
design, die, rows, regions, macros, pins, blockages = read_layout(arguments.def_path, blocks)
die_x0, die_y0, die_x1, die_y1 = die
row_levels = sorted({y for _, y, _ in rows})
row_height = min((upper - lower for lower, upper in zip(row_levels, row_levels[1:])), default=0.27)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

BLACK = (0, 0, 0)
DIE_FILL = (244, 244, 244)
CELL_FILL = (250, 236, 180)
TILE_FILL, TILE_LINE = (200, 218, 244), (40, 80, 150)
SRAM_FILL, SRAM_LINE = (246, 210, 160), (160, 85, 20)
PIN_EDGE = (200, 20, 20)
CHANNEL_FILL, CHANNEL_HATCH = (232, 214, 246), (120, 50, 180)
BLOCKED_FILL, BLOCKED_HATCH = (215, 215, 215), (120, 120, 120)
REGION_FILL, REGION_LINE = (190, 228, 190), (40, 130, 40)
PIN_TICK = (70, 70, 70)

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
TEXT_SCALE = 2
SIDE_PX = 40
TOP_PX = 70
BOTTOM_PX = 140

scale = (arguments.width - 2 * SIDE_PX) / (die_x1 - die_x0)
height = TOP_PX + round((die_y1 - die_y0) * scale) + BOTTOM_PX
canvas = numpy.full((height, arguments.width, 3), 255, numpy.uint8)


def to_pixels(x, y):
    return SIDE_PX + round((x - die_x0) * scale), TOP_PX + round((die_y1 - y) * scale)


def pixel_box(box):
    left, bottom = to_pixels(box[0], box[1])
    right, top = to_pixels(box[2], box[3])
    return left, top, right, bottom


def glyph(character):
    rows = GLYPHS.get(character, GLYPHS["?"])
    return numpy.array([[(int(row, 16) >> (4 - bit)) & 1 for bit in range(5)] for row in rows.split()], bool)


def text_mask(text, size=TEXT_SCALE, upright=True):
    mask = numpy.zeros((9 * size, max(1, (6 * len(text) - 1) * size)), bool)
    for index, character in enumerate(text):
        mask[:, 6 * size * index:6 * size * index + 5 * size] = numpy.kron(glyph(character),
                                                                         numpy.ones((size, size), bool))
    return mask if upright else numpy.rot90(mask)


def paint_mask(mask, x, y, ink=BLACK):
    area = canvas[max(y, 0):y + mask.shape[0], max(x, 0):x + mask.shape[1]]
    area[mask[max(-y, 0):, max(-x, 0):][:area.shape[0], :area.shape[1]]] = ink


# Text centred on a point, turned to read upwards when not upright
def paint_label(text, x, y, size=TEXT_SCALE, upright=True, ink=BLACK):
    mask = text_mask(text, size, upright)
    paint_mask(mask, x - mask.shape[1] // 2, y - mask.shape[0] // 2, ink)


def fits(text, box, size=TEXT_SCALE, upright=True):
    mask = text_mask(text, size, upright)
    return mask.shape[1] + 4 <= box[2] - box[0] and mask.shape[0] + 4 <= box[3] - box[1]


def paint_box(box, fill=None, outline=None, line=1, hatch=None):
    left, top, right, bottom = box
    if fill is not None:
        canvas[top:bottom, left:right] = fill
    if hatch is not None:
        rows, columns = numpy.ogrid[top:bottom, left:right]
        canvas[top:bottom, left:right][(rows + columns) % 6 == 0] = hatch
    if outline is not None:
        canvas[top:top + line, left:right] = outline
        canvas[bottom - line:bottom, left:right] = outline
        canvas[top:bottom, left:left + line] = outline
        canvas[top:bottom, right - line:right] = outline


def write_png(path):
    raw = b"".join(b"\x00" + canvas[row].tobytes() for row in range(canvas.shape[0]))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    try:
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", canvas.shape[1], canvas.shape[0], 8, 2, 0, 0, 0)))
            stream.write(chunk(b"tEXt", b"Software\x00flow/floorplan_picture.py"))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            stream.write(chunk(b"IEND", b""))
    except OSError as error:
        fail_now(f"{path} not written: {error}")


# ----------------------------------------------------------------------------
# Floorplan objects
# ----------------------------------------------------------------------------

# (name, master, box in um, pin edge)
placed = []
for name, master, x, y, orientation in macros:
    block_width, block_height, edge = blocks[master]
    placed.append((name, master, (x, y, x + block_width, y + block_height), placed_edge(edge, orientation)))

# Pin channels lie between two macros whose pin edges face each other
# across a gap with no other macro in it.
pin_channels = []
for name, master, box, edge in placed:
    if edge != "E":
        continue
    facing = [other for _, _, other, other_edge in placed
              if other_edge == "W" and other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]]
    if facing:
        other = min(facing, key=lambda other: other[0])
        pin_channels.append((box[2], max(box[1], other[1]), other[0], min(box[3], other[3])))

# The standard-cell band runs between the row of macros along the south
# and the row along the north.
middle = (die_y0 + die_y1) / 2
south_tops = [box[3] for _, _, box, _ in placed if (box[1] + box[3]) / 2 < middle]
north_bottoms = [box[1] for _, _, box, _ in placed if (box[1] + box[3]) / 2 >= middle]
band = (die_x0, max(south_tops), die_x1, min(north_bottoms)) if south_tops and north_bottoms else None

# ----------------------------------------------------------------------------
# Die, rows and keep-outs
# ----------------------------------------------------------------------------

die_box = pixel_box(die)
paint_box(die_box, fill=DIE_FILL)
for x0, y0, x1 in rows:
    paint_box(pixel_box((x0, y0, x1, y0 + row_height)), fill=CELL_FILL)
for blockage in blockages:
    box = pixel_box(blockage)
    paint_box(box, fill=BLOCKED_FILL, hatch=BLOCKED_HATCH)
for channel in pin_channels:
    paint_box(pixel_box(channel), fill=CHANNEL_FILL, hatch=CHANNEL_HATCH)
for name, region in sorted(regions.items()):
    box = pixel_box(region)
    paint_box(box, fill=REGION_FILL, outline=REGION_LINE)
    if fits(name, box, 1):
        paint_label(name, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2, 1)
paint_box(die_box, outline=BLACK, line=2)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

line_px = max(2, round(0.8 * scale))
for name, master, box_um, edge in placed:
    box = pixel_box(box_um)
    fill, outline = (SRAM_FILL, SRAM_LINE) if edge else (TILE_FILL, TILE_LINE)
    paint_box(box, fill=fill, outline=outline, line=2)
    left, top, right, bottom = box
    if edge == "E":
        canvas[top:bottom, right - 2 - line_px:right - 2] = PIN_EDGE
    elif edge == "W":
        canvas[top:bottom, left + 2:left + 2 + line_px] = PIN_EDGE
    elif edge == "N":
        canvas[top + 2:top + 2 + line_px, left:right] = PIN_EDGE
    elif edge == "S":
        canvas[bottom - 2 - line_px:bottom - 2, left:right] = PIN_EDGE

    # Long names are cut to their first level when they do not fit
    upright = right - left >= bottom - top
    for label in (name, name.split(".")[0]):
        if fits(label, box, TEXT_SCALE, upright):
            paint_label(label, (left + right) // 2, (top + bottom) // 2, TEXT_SCALE, upright, outline)
            break

# ----------------------------------------------------------------------------
# Widths of the channels
# ----------------------------------------------------------------------------

for channel in pin_channels + blockages:
    box = pixel_box(channel)
    label = f"{round(channel[2] - channel[0], 2):g} um"
    for size in (TEXT_SCALE, 1):
        if fits(label, box, size, upright=False):
            paint_label(label, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2, size, upright=False)
            break

if band:
    box = pixel_box(band)
    label = f"standard-cell band, {round(band[3] - band[1], 2):g} um"
    paint_label(label, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Each port is a tick outside its edge, and each edge lists the names of
# its ports, with buses and families of names shortened to a stem.
tick = 6
sides = {"W": [], "E": [], "S": [], "N": []}
for name, x, y in pins:
    distances = {"W": x - die_x0, "E": die_x1 - x, "S": y - die_y0, "N": die_y1 - y}
    side = min(distances, key=distances.get)
    sides[side].append(re.sub(r"\[\d+\]$", "", name))
    px, py = to_pixels(x, y)
    if side == "W":
        canvas[py, die_box[0] - tick:die_box[0]] = PIN_TICK
    elif side == "E":
        canvas[py, die_box[2]:die_box[2] + tick] = PIN_TICK
    elif side == "S":
        canvas[die_box[3]:die_box[3] + tick, px] = PIN_TICK
    else:
        canvas[die_box[1] - tick:die_box[1], px] = PIN_TICK


def port_names(names):
    stems = {}
    for name in sorted(set(names)):
        stems.setdefault(name.split("_")[0], []).append(name)
    shown = [group[0] if len(group) == 1 else os.path.commonprefix(group) + "*" for group in stems.values()]
    return f"{', '.join(shown)} ({len(names)} ports)"


gap = tick + 4
if sides["N"]:
    paint_label(port_names(sides["N"]), (die_box[0] + die_box[2]) // 2, die_box[1] - gap - 9)
if sides["S"]:
    paint_label(port_names(sides["S"]), (die_box[0] + die_box[2]) // 2, die_box[3] + gap + 9)
if sides["W"]:
    paint_label(port_names(sides["W"]), die_box[0] - gap - 9, (die_box[1] + die_box[3]) // 2, upright=False)
if sides["E"]:
    paint_label(port_names(sides["E"]), die_box[2] + gap + 9, (die_box[1] + die_box[3]) // 2, upright=False)

# ----------------------------------------------------------------------------
# Title and legend
# ----------------------------------------------------------------------------

title = f"{design} floorplan, {die_x1 - die_x0:g} x {die_y1 - die_y0:g} um, north up"
paint_mask(text_mask(title), SIDE_PX, 10)

masters = sorted({(master, bool(edge)) for _, master, _, edge in placed}, key=lambda item: item[1])
legend = [(f"{master}, red: pins" if edge else f"{master}", "sram" if edge else "tile")
          for master, edge in masters]
legend += [("SRAM pin channel, logic", "channel"), ("standard-cell rows", "rows"),
           ("tile channel, no cells", "blocked"), ("placement region", "region")]
entry_width = (arguments.width - 2 * SIDE_PX) // 2
legend_top = die_box[3] + gap + 30
for index, (label, kind) in enumerate(legend):
    x = SIDE_PX + entry_width * (index % 2)
    y = legend_top + 28 * (index // 2)
    swatch = (x, y, x + 28, y + 18)
    if kind == "tile":
        paint_box(swatch, fill=TILE_FILL, outline=TILE_LINE, line=2)
    elif kind == "sram":
        paint_box(swatch, fill=SRAM_FILL, outline=SRAM_LINE, line=2)
        canvas[y:y + 18, x + 22:x + 26] = PIN_EDGE
    elif kind == "channel":
        paint_box(swatch, fill=CHANNEL_FILL, hatch=CHANNEL_HATCH)
    elif kind == "rows":
        paint_box(swatch, fill=CELL_FILL)
    elif kind == "blocked":
        paint_box(swatch, fill=BLOCKED_FILL, hatch=BLOCKED_HATCH)
    else:
        paint_box(swatch, fill=REGION_FILL, outline=REGION_LINE)
    paint_mask(text_mask(label), x + 36, y + 2)

write_png(arguments.out)
print(f"floorplan_picture: {len(placed)} blocks, {len(pin_channels)} pin channels, {len(blockages)} keep-outs,"
      f" {len(pins)} ports in {arguments.out}")
