#!/usr/bin/env python3
# ============================================================================
# manifest.py : manifest of the hand-off views
# ============================================================================

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="List the hand-off views with the run that made each.")
parser.add_argument("--root", required=True, help="hand-off folder, one subfolder a level")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DATABASE", "ORIGIN"),
                    help="a level, the copy of the layout database that its views come from, and the original")
parser.add_argument("--views", nargs="+", required=True, help="every file that the hand-off builds")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF", "SS": "SS", "TT": "TT", "FF": "FF"}
MODES = ["func", "shift"]
VIEWS = {".gds": "layout", ".odb": "database", ".def": "layout", ".lef": "abstract", ".lib": "liberty",
         ".v": "netlist", ".spef": "parasitics", ".sdc": "constraints"}


def fail(message):
    print(f"FAIL  manifest: {message}")
    sys.exit(1)


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def date_of(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


# ----------------------------------------------------------------------------
# Checkout
# ----------------------------------------------------------------------------

try:
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
except (OSError, subprocess.CalledProcessError) as error:
    fail(f"commit of the checkout not read: {error}")
if changed:
    commit += "+modified"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

expected = {os.path.abspath(path) for path in arguments.views}
for path in sorted(expected):
    if not os.path.isfile(path):
        fail(f"missing view {path}")

rows = []
for level, database, origin in arguments.level:
    if not os.path.isfile(database):
        fail(f"missing database {database}")
    database_sha = sha256_of(database)
    # The flow may have written a newer layout since the copy was taken.
    if not os.path.isfile(origin) or sha256_of(origin) != database_sha:
        print(f"note  manifest: {origin} is no longer the layout that the {level} views come from")
    folder = os.path.join(arguments.root, level)
    names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
    if not names:
        fail(f"no views of {level} in {folder}")
    for name in names:
        path = os.path.join(folder, name)
        stem, extension = os.path.splitext(name)
        if extension not in VIEWS or os.path.abspath(path) not in expected:
            fail(f"{path} is no view that the hand-off builds; remove it")
        # A view older than its database was made from an earlier layout.
        if os.path.getmtime(path) < os.path.getmtime(database):
            fail(f"{path} is older than {database}")
        # Names end in the corner or the mode, or in the mode and the
        # corner, as trs_top_shift_slow.lib.
        words = stem[len(level):].split("_")[1:]
        condition = " ".join([CORNERS[word] for word in words if word in CORNERS] +
                             [word for word in words if word in MODES])
        # The joined parasitics of the top and its tiles are named _flat_.
        view = VIEWS[extension] + (" flat" if "flat" in words else "")
        rows.append([os.path.relpath(path, arguments.root), level, view, condition or "-",
                     sha256_of(path), os.path.relpath(origin), database_sha, commit, date_of(path)])

header = ["file", "level", "view", "corner/mode", "sha256", "database", "database_sha256", "commit", "date"]
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
with open(arguments.output, "w") as stream:
    stream.write("# Hand-off views, written by flow/handoff/manifest.py\n")
    stream.write("# " + "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip() + "\n")
    for row in rows:
        stream.write("  " + "  ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip() + "\n")

print(f"PASS  manifest: {len(rows)} views of {len(arguments.level)} levels at {commit}")
