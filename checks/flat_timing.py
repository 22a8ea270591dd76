#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the top with its tiles
# ============================================================================

import argparse
import fnmatch
import gzip
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CHECK = "flat_timing"
LEVEL = "trs_top"
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBRARY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLDS = ["RVT", "LVT", "SLVT"]
UNEXPLAINED_SHOWN = 50

parser = argparse.ArgumentParser(description="Flat setup and hold of the top, linked with the tile's netlist.")
parser.add_argument("--run", required=True, help="command that runs a Tcl script in the router")
parser.add_argument("--script", required=True, help="checks/flat_timing.tcl")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--flat-spef", required=True,
                    help="parasitics of the top with its tiles in one file, {corner} stands for SS or FF")
parser.add_argument("--sdc", required=True, help="top constraints, {mode} stands for the mode")
parser.add_argument("--derived", nargs=2, action="append", default=[], metavar=("FILE", "LAYOUT"),
                    help="a netlist or parasitics file and the layout that it must not predate")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
parser.add_argument("--libraries", required=True, help="the kit's NLDM folder")
parser.add_argument("--pending", required=True, help="signoff/pending")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
arguments = parser.parse_args()


def fail_now(message):
    print(f"FAIL  {CHECK} {LEVEL}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

# A row "flat_timing LEVEL MODE CORNER CHECK reason" excuses negative slack;
# its fields may hold "*".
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
        if len(fields) < 6:
            fail_now(f"pending row without level, mode, corner, check and reason: {line.strip()}")
        rows.append((fields[1:5], " ".join(fields[5:]), line.strip()))
    return rows


def pending_row(key):
    for pattern, reason, line in pending:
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
for mode in arguments.modes:
    inputs.append(arguments.sdc.format(mode=mode))
for path in inputs + [path for pair in arguments.derived for path in pair]:
    if not os.path.isfile(path):
        fail_now(f"missing input {path}")

# Results of a layout that the flow has since replaced are no results.
for path, layout in arguments.derived:
    if os.path.getmtime(path) < os.path.getmtime(layout):
        fail_now(f"{path} is older than {layout}; run sign-off on that layout first")

# The kit's clock gates carry a condition on their clock arc that OpenSTA
# reads as never true once an enable is held high, which leaves the gated
# registers untimed in shift. Run-time copies go without it.
work = os.path.abspath(arguments.work)
os.makedirs(os.path.join(work, "liberty"), exist_ok=True)


def liberty_files(corner):
    files = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            name = f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{LIBRARY_DATES[group]}.lib"
            kit = os.path.join(arguments.libraries, name)
            if not os.path.isfile(kit):
                kit += ".gz"
            if not os.path.isfile(kit):
                fail_now(f"missing library {name} in {arguments.libraries}")
            if group != "SEQ":
                files.append(kit)
                continue
            copy = os.path.join(work, "liberty", name)
            opener = gzip.open if kit.endswith(".gz") else open
            with opener(kit, "rt") as source, open(copy, "w") as target:
                for line in source:
                    if line.strip() != 'when : "(ENA) + (!ENA * SE)";':
                        target.write(line)
            files.append(copy)
    sram = os.path.join(arguments.libraries, "fakeram_256x128.lib")
    if not os.path.isfile(sram):
        fail_now(f"missing library {sram}")
    return files + [sram]


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

class SessionFailure(Exception):
    pass


# One corner per session, because with several loaded the views mix.
def run_session(mode, corner, libraries):
    folder = os.path.join(work, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.tsv")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ,
                       FLAT_THREADS=str(arguments.threads),
                       FLAT_LIBERTY=" ".join(libraries),
                       FLAT_TOP_NETLIST=os.path.abspath(arguments.top_netlist),
                       FLAT_TILE_NETLIST=os.path.abspath(arguments.tile_netlist),
                       FLAT_SPEF=os.path.abspath(arguments.flat_spef.format(corner=corner)),
                       FLAT_SDC=os.path.abspath(arguments.sdc.format(mode=mode)),
                       FLAT_RESULT=result,
                       FLAT_REPORTS=folder)
    log = os.path.join(folder, "session.log")
    command = shlex.split(arguments.run) + [os.path.abspath(arguments.script)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        raise SessionFailure(f"{mode} {corner}: no result within {arguments.timeout} s, see {log}")
    except OSError as error:
        raise SessionFailure(f"{mode} {corner}: timer not run: {error}")
    with open(log, errors="replace") as stream:
        text = stream.read()
    if status != 0 or "FLAT TIMING FINISHED" not in text or not os.path.isfile(result):
        errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        raise SessionFailure(f"{mode} {corner}: session failed ({'; '.join(errors[-2:]) or 'exit ' + str(status)}), see {log}")
    rows = []
    with open(result) as stream:
        for line in stream:
            rows.append(line.rstrip("\n").split("\t"))
    return rows


# A driver without parasitics is explained when its net reaches no load
# and no port: it has no wire, and no path ends there. Every other one,
# and every driver with only part of its parasitics, is named and fails.
def judge_annotation(mode, corner, drivers):
    listing = os.path.join(work, f"{mode}_{corner}", "unannotated.tsv")
    with open(listing, "w") as stream:
        for driver in drivers:
            stream.write("\t".join(driver) + "\n")
    explained, unexplained = [], []
    for driver in drivers:
        (explained if driver[0] == "unannotated" and driver[1] == "no_load" else unexplained).append(driver)
    tiles = {}
    for driver in explained:
        tiles[driver[2]] = tiles.get(driver[2], 0) + 1
    top = tiles.pop(LEVEL, 0)
    if len(set(tiles.values())) == 1:
        shares = f"{next(iter(tiles.values()))} in each of {len(tiles)} tiles"
    else:
        shares = ", ".join(f"{count} in {tile}" for tile, count in sorted(tiles.items())) or "none in a tile"
    verdict = "FAIL" if unexplained else "ok"
    print(f"  {verdict:<5} {mode:<6} {corner}  drivers without parasitics {len(drivers)}, "
          f"{len(explained)} of them without load ({shares}, {top} at the top)")
    for section, group, level, pin, load in unexplained[:UNEXPLAINED_SHOWN]:
        if section == "partial":
            print(f"        partly annotated: {pin}, no parasitics to {load}")
        else:
            print(f"        unannotated, {'no load' if group == 'no_load' else 'loaded'}: {pin}")
    if len(unexplained) > UNEXPLAINED_SHOWN:
        print(f"        {len(unexplained) - UNEXPLAINED_SHOWN} more, all in {listing}")
    return unexplained


def slack_of(field):
    return None if field == "none" else float(field)


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The run-time library copies are written once, before any session starts.
libraries = {corner: liberty_files(corner) for corner in arguments.corners}
sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    futures = {session: pool.submit(run_session, *session, libraries[session[1]]) for session in sessions}
results = {}
for session, future in futures.items():
    try:
        results[session] = future.result()
    except SessionFailure as failure:
        fail_now(str(failure))

failed = []
open_rows = set()
print(f"{CHECK} {LEVEL}: slack in ps, failing endpoints and their total negative slack")
for mode in arguments.modes:
    for corner in arguments.corners:
        rows = results[(mode, corner)]
        annotation = [row for row in rows if row[0] == "annotation"]
        summary = {row[3]: row for row in rows if row[0] == "summary"}
        failing = {row[3]: row for row in rows if row[0] == "failing"}
        drivers = [row[1:] for row in rows if row[0] == "driver"]
        if len(annotation) != 1 or set(summary) != {"setup", "hold"} or set(failing) != {"setup", "hold"}:
            fail_now(f"{mode} {corner}: result file incomplete")
        unannotated, partial = int(annotation[0][1]), int(annotation[0][2])
        if len(drivers) != unannotated + partial or any(len(driver) != 5 for driver in drivers):
            fail_now(f"{mode} {corner}: {len(drivers)} drivers listed of {unannotated} unannotated "
                     f"and {partial} partially annotated")
        if judge_annotation(mode, corner, drivers):
            failed.append(f"{mode} {corner} parasitics")
        for check in ("setup", "hold"):
            slack = slack_of(summary[check][4])
            count, total = int(failing[check][4]), float(failing[check][5])
            key = [LEVEL, mode, corner, check]
            if slack is None:
                verdict = "FAIL"
                figure = "no constrained path"
                failed.append(" ".join(key[1:]))
            else:
                figure = f"{slack:8.1f}  {count:6d} failing  {total:9.1f}"
                verdict = "ok"
                if slack < 0:
                    row = pending_row(key)
                    if row:
                        verdict = "open"
                        open_rows.add(row)
                    else:
                        verdict = "FAIL"
                        failed.append(" ".join(key[1:]))
            print(f"  {verdict:<5} {mode:<6} {corner}  {check:<5} {figure}")
            if slack is not None and slack < 0:
                print(f"        worst {summary[check][5]} -> {summary[check][6]}")
        boundary = {(row[1], row[2], row[3]): row for row in rows if row[0] == "boundary"}
        print(f"        {'tile boundary':<17} {'into setup':>10} {'into hold':>10} {'out setup':>10} {'out hold':>10}")
        for tile in sorted({key[0] for key in boundary}):
            figures = []
            for side, check in (("into", "setup"), ("into", "hold"), ("out_of", "setup"), ("out_of", "hold")):
                row = boundary.get((tile, side, check))
                figures.append("-" if row is None or row[4] == "none" else f"{float(row[4]):.1f}")
            print(f"        {tile:<17} {figures[0]:>10} {figures[1]:>10} {figures[2]:>10} {figures[3]:>10}")
        for side, check in (("into", "setup"), ("into", "hold"), ("out_of", "setup"), ("out_of", "hold")):
            rows_of = [row for key, row in boundary.items() if key[1:] == (side, check) and row[4] != "none"]
            if rows_of:
                worst = min(rows_of, key=lambda row: float(row[4]))
                print(f"        worst {side.replace('_', ' ')} {check}: {worst[5]} -> {worst[6]}")

for pattern, reason, line in pending:
    if line not in open_rows and fnmatch.fnmatchcase(LEVEL, pattern[0]):
        print(f"  note  pending row excuses nothing: {line}")

if failed:
    print(f"FAIL  {CHECK} {LEVEL}: negative or missing slack, or unexplained drivers without parasitics, "
          f"in {', '.join(failed)}")
    sys.exit(1)
print(f"PASS  {CHECK} {LEVEL}" + (f", open as pending: {len(open_rows)} rows" if open_rows else ""))
