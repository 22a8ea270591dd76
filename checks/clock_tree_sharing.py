#!/usr/bin/env python3
# ============================================================================
# clock_tree_sharing.py : SRAM and tile clocks on the top's tree
# ============================================================================

import argparse
import fnmatch
import os
import shlex
import statistics
import subprocess
import sys

CHECK = "clock_tree_sharing"
LEVEL = "trs_top"
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBRARY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLDS = ["RVT", "LVT", "SLVT"]
ITEMS = ["structure", "tile_alignment", "sram_offset"]

# Windows of the specification, in ps, at every corner
TILE_WINDOW = 10.0           # largest |tile register mean - top register mean|
# SRAM clock pin arrival - top register mean, early on purpose for the
# SRAMs' hold; the advance scales with the corner like the tree
SRAM_WINDOW = {"SS": (-150.0, -50.0), "FF": (-90.0, -25.0)}

parser = argparse.ArgumentParser(description="SRAM and tile clock pins on the top's clock tree, and their arrivals.")
parser.add_argument("--run", required=True, help="command that runs a Tcl script in the router")
parser.add_argument("--script", required=True, help="checks/clock_tree_sharing.tcl")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--flat-spef", required=True,
                    help="parasitics of the top with its tiles in one file, {corner} stands for SS or FF")
parser.add_argument("--derived", nargs=2, action="append", default=[], metavar=("FILE", "LAYOUT"),
                    help="a netlist or parasitics file ({corner} allowed) and the layout that it must not predate")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
parser.add_argument("--libraries", required=True, help="the kit's NLDM folder")
parser.add_argument("--pending", required=True, help="signoff/pending")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
parser.add_argument("--tile-window", type=float, default=TILE_WINDOW, metavar="PS")
parser.add_argument("--sram-window", type=float, nargs=2, default=None, metavar=("LOW", "HIGH"),
                    help="one window for every corner in place of the specification's")
arguments = parser.parse_args()


def fail_now(message):
    print(f"FAIL  {CHECK} {LEVEL}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

# Rows "clock_tree_sharing LEVEL CORNER ITEM reason", with "*" allowed in
# the level, corner and item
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
            fail_now(f"pending row without level, corner, item and reason: {line.strip()}")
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

inputs = [arguments.top_netlist, arguments.tile_netlist]
for corner in arguments.corners:
    inputs.append(arguments.flat_spef.format(corner=corner))
derived = []
for path, layout in arguments.derived:
    derived += sorted({(path.format(corner=corner), layout) for corner in arguments.corners})
for path in inputs + [path for pair in derived for path in pair]:
    if not os.path.isfile(path):
        fail_now(f"missing input {path}")

# Inputs older than the flow's layout of their level
for path, layout in derived:
    if os.path.getmtime(path) < os.path.getmtime(layout):
        fail_now(f"{path} is older than {layout}; run sign-off on that layout first")

sram_windows = {corner: tuple(arguments.sram_window) if arguments.sram_window else SRAM_WINDOW[corner]
                for corner in arguments.corners}
for low, high in sram_windows.values():
    if arguments.tile_window < 0 or low > high:
        fail_now(f"empty window: tile {arguments.tile_window}, SRAM {low} to {high}")


def liberty_files(corner):
    files = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            name = f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{LIBRARY_DATES[group]}.lib"
            path = os.path.join(arguments.libraries, name)
            if not os.path.isfile(path):
                path += ".gz"
            if not os.path.isfile(path):
                fail_now(f"missing library {name} in {arguments.libraries}")
            files.append(path)
    sram = os.path.join(arguments.libraries, "fakeram_256x128.lib")
    if not os.path.isfile(sram):
        fail_now(f"missing library {sram}")
    return files + [sram]


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

work = os.path.abspath(arguments.work)


# One session per corner, each with its own libraries
def run_session(corner):
    folder = os.path.join(work, corner)
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.tsv")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ,
                       TREE_THREADS=str(arguments.threads),
                       TREE_LIBERTY=" ".join(liberty_files(corner)),
                       TREE_TOP_NETLIST=os.path.abspath(arguments.top_netlist),
                       TREE_TILE_NETLIST=os.path.abspath(arguments.tile_netlist),
                       TREE_FLAT_SPEF=os.path.abspath(arguments.flat_spef.format(corner=corner)),
                       TREE_RESULT=result)
    log = os.path.join(folder, "session.log")
    command = shlex.split(arguments.run) + [os.path.abspath(arguments.script)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail_now(f"{corner}: no result within {arguments.timeout} s, see {log}")
    except OSError as error:
        fail_now(f"{corner}: router not run: {error}")
    with open(log, errors="replace") as stream:
        text = stream.read()
    if status != 0 or "CLOCK TREE SHARING FINISHED" not in text or not os.path.isfile(result):
        errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        fail_now(f"{corner}: session failed ({'; '.join(errors[-2:]) or 'exit ' + str(status)}), see {log}")
    return read_result(corner, result)


# ----------------------------------------------------------------------------
# Result file
# ----------------------------------------------------------------------------

class Session:
    def __init__(self):
        self.cells = None
        self.unannotated = None
        self.sinks = {"sram": {}, "tile": {}, "register": {}}
        self.arrivals = {}


def read_result(corner, path):
    session = Session()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{corner}: {path} line {number}"
            try:
                if fields[0] == "annotation" and len(fields) == 3:
                    session.cells, session.unannotated = int(fields[1]), int(fields[2])
                elif fields[0] == "sink" and len(fields) == 8 and fields[1] in session.sinks:
                    root, buffers, inverters, gates, fault = fields[3], *map(int, fields[4:7]), fields[7]
                    session.sinks[fields[1]][fields[2]] = (root, buffers, inverters, gates, fault)
                elif fields[0] == "arrival" and len(fields) == 5:
                    if fields[3] == "none" or fields[4] == "none":
                        mean = None
                    else:
                        mean = (float(fields[3]) + float(fields[4])) / 2
                    session.arrivals.setdefault(fields[1], {})[fields[2]] = mean
                else:
                    fail_now(f"unparsed line in {where}: {line.strip()[:80]}")
            except ValueError:
                fail_now(f"unparsed number in {where}: {line.strip()[:80]}")
    if session.cells is None:
        fail_now(f"{corner}: result file incomplete, no annotation line")
    return session


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

failed = []
open_rows = set()


def judge(corner, item, faults, figure):
    key = [LEVEL, corner, item]
    verdict = "PASS"
    if faults:
        excuse = pending_row(key)
        if excuse:
            verdict = "open"
            open_rows.add(excuse)
        else:
            verdict = "FAIL"
            failed.append(f"{corner} {item}")
    print(f"  {verdict:<5} {corner}  {item:<15} {figure}")
    for fault in faults[:5]:
        print(f"        {fault}")
    if len(faults) > 5:
        print(f"        and {len(faults) - 5} more")


def depth_of(sink):
    root, buffers, inverters, gates, fault = sink
    return str(buffers + inverters) + (f"+{gates}g" if gates else "")


def span(values):
    return f"{min(values):+.1f} to {max(values):+.1f}" if values else "none"


def row(label, count, depth, mean, least="", most="", offset=""):
    figures = [f"{value:8.1f}" if isinstance(value, float) else f"{value:>8}" for value in (mean, least, most)]
    offset = f"{offset:+8.1f}" if isinstance(offset, float) else f"{offset:>8}"
    print(f"      {label:<38} {count:>6} {depth:>6} {' '.join(figures)} {offset}")


# Sinks that must hang on the clk tree through buffers and inverters alone
def pin_faults(pins):
    faults = []
    for pin, (root, buffers, inverters, gates, fault) in sorted(pins.items()):
        if fault != "-":
            faults.append(f"{pin}: {fault}")
        elif root != "clk":
            faults.append(f"{pin}: clocked from port {root}")
        elif gates:
            faults.append(f"{pin}: behind {gates} clock gate(s)")
        elif inverters % 2:
            faults.append(f"{pin}: inverted clock, {inverters} inverters")
    return faults


# Top registers may also sit behind the design's own clock gates, and those
# of the register port hang on reg_clk.
def register_faults(registers, timed):
    faults = []
    for pin, (root, buffers, inverters, gates, fault) in sorted(registers.items()):
        if fault != "-":
            faults.append(f"{pin}: {fault}")
        elif root not in ("clk", "reg_clk"):
            faults.append(f"{pin}: clocked from port {root}")
        elif root == "clk" and inverters % 2:
            faults.append(f"{pin}: inverted clock, {inverters} inverters")
        elif root == "clk" and timed.get(pin) is None:
            faults.append(f"{pin}: no rising clk arrival")
    traced = {pin for pin, sink in registers.items() if sink[0] == "clk"}
    faults += [f"{pin}: timed on clk but not traced to it" for pin in sorted(set(timed) - traced)]
    return faults


def check_corner(corner, session):
    if session.unannotated > 0.02 * session.cells:
        fail_now(f"{corner}: {session.unannotated} of {session.cells} drivers without parasitics")
    srams, tiles, registers = (session.sinks[kind] for kind in ("sram", "tile", "register"))
    if len(srams) != 8 or len(tiles) != 8:
        fail_now(f"{corner}: {len(srams)} SRAM and {len(tiles)} tile clock pins reported, 8 of each expected")

    # Structure
    top_arrivals = session.arrivals.get("top", {})
    structure_faults = pin_faults(srams) + pin_faults(tiles) + register_faults(registers, top_arrivals)
    on_clk = [sink for sink in registers.values() if sink[0] == "clk" and sink[4] == "-"]
    if not on_clk:
        structure_faults.append("no top register on clk")
    depths = [buffers + inverters for root, buffers, inverters, gates, fault in on_clk]
    gated = sum(1 for sink in on_clk if sink[3])
    on_register_clock = sum(1 for sink in registers.values() if sink[0] == "reg_clk" and sink[4] == "-")
    structure_figure = (f"8 SRAM and 8 tile clock pins, {len(on_clk)} registers on clk at depth "
                        f"{min(depths, default=0)} to {max(depths, default=0)} ({gated} behind clock gates), "
                        f"{on_register_clock} on reg_clk")

    # Top registers
    top_times = [time for time in top_arrivals.values() if time is not None]
    if not top_times:
        fail_now(f"{corner}: no arrival at any top register")
    top_mean = statistics.fmean(top_times)
    untimed = len(top_arrivals) - len(top_times)
    inexact = [f"top mean taken without {untimed} registers that have no arrival"] if untimed else []
    print(f"  {corner}  {'clock sinks':<38} {'count':>6} {'depth':>6} {'mean':>8} {'min':>8} {'max':>8} {'offset':>8}")
    row("top registers on clk", len(top_times), "", top_mean, min(top_times), max(top_times))

    # Tiles
    tile_faults = list(inexact)
    tile_offsets = []
    tile_pins = session.arrivals.get("tile_pin", {})
    for pin in sorted(tiles):
        tile = pin.rsplit("/", 1)[0]
        arrivals = session.arrivals.get(tile, {})
        times = [time for time in arrivals.values() if time is not None]
        if len(times) < len(arrivals):
            tile_faults.append(f"{tile}: {len(arrivals) - len(times)} registers without an arrival")
        if times:
            mean = statistics.fmean(times)
            offset = mean - top_mean
            tile_offsets.append(offset)
            row(f"{tile} registers", len(times), "", mean, min(times), max(times), offset)
            if abs(offset) > arguments.tile_window:
                tile_faults.append(f"{tile}: {offset:+.1f} ps")
        else:
            tile_faults.append(f"{tile}: no register on clk")
            row(f"{tile} registers", 0, "", "-")
        pin_time = tile_pins.get(pin)
        if pin_time is None:
            row(pin, 1, depth_of(tiles[pin]), "-")
        elif times:
            row(f"{pin}, insertion {mean - pin_time:.1f}", 1, depth_of(tiles[pin]), pin_time,
                offset=pin_time - top_mean)
        else:
            row(pin, 1, depth_of(tiles[pin]), pin_time, offset=pin_time - top_mean)

    # SRAMs
    sram_faults = list(inexact)
    sram_offsets = []
    sram_times = session.arrivals.get("sram", {})
    for pin in sorted(srams):
        time = sram_times.get(pin)
        if time is None:
            sram_faults.append(f"{pin}: no rising clk arrival")
            row(pin, 1, depth_of(srams[pin]), "-")
            continue
        offset = time - top_mean
        sram_offsets.append(offset)
        row(pin, 1, depth_of(srams[pin]), time, offset=offset)
        low, high = sram_windows[corner]
        if not low <= offset <= high:
            sram_faults.append(f"{pin}: {offset:+.1f} ps")
    print(f"      {session.unannotated} of {session.cells} drivers without parasitics")

    # Items
    judge(corner, "structure", structure_faults, structure_figure)
    judge(corner, "tile_alignment", tile_faults,
          f"offsets {span(tile_offsets)} ps, window +-{arguments.tile_window:g} ps")
    low, high = sram_windows[corner]
    judge(corner, "sram_offset", sram_faults,
          f"offsets {span(sram_offsets)} ps, window {low:+g} to {high:+g} ps")


print(f"{CHECK} {LEVEL}: clock arrival in ps, mean of early and late; depth in buffers and inverters")
for corner in arguments.corners:
    check_corner(corner, run_session(corner))

# A row that names no known corner or item is reported whatever was run.
for (level, corner, item), line in pending:
    if line in open_rows or not fnmatch.fnmatchcase(LEVEL, level):
        continue
    known = (any(fnmatch.fnmatchcase(name, corner) for name in ("SS", "FF"))
             and any(fnmatch.fnmatchcase(name, item) for name in ITEMS))
    if not known or any(fnmatch.fnmatchcase(name, corner) for name in arguments.corners):
        print(f"  note  pending row excuses nothing: {line}")

if failed:
    print(f"FAIL  {CHECK} {LEVEL}: {', '.join(failed)}")
    sys.exit(1)
print(f"PASS  {CHECK} {LEVEL}" + (f", open as pending: {len(open_rows)} rows" if open_rows else ""))
