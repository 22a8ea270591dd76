#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of cells at each level
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CHECK = "slvt_share"
LIMIT_PCT = 25.0

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+", help="LEVEL=FILE, a Verilog netlist or a DEF, the top last")
arguments = parser.parse_args()


def masters_of(path):
    """Master of every instance, from a DEF's components or a netlist."""
    if not os.path.isfile(path):
        netlist.fail(CHECK, f"no file {path}")
    if path.endswith(".def"):
        masters = []
        inside = False
        with open(path) as stream:
            for line in stream:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return masters
                elif inside:
                    found = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                    if found:
                        masters.append(found.group(1))
        netlist.fail(CHECK, f"{path} has no complete COMPONENTS section")
    try:
        modules = netlist.read(path)
    except (OSError, ValueError) as error:
        netlist.fail(CHECK, f"netlist not read: {error}")
    top = list(modules.values())[0]
    return [master for master, pins in top.instances.values()]


# Taps, fill and decap have a threshold flavour in their names but carry no
# logic, so only the other kit cells are counted.
counts = {}
blocks = {}
for item in arguments.levels:
    if "=" not in item:
        netlist.fail(CHECK, f"argument {item} is not LEVEL=FILE")
    level, path = item.split("=", 1)
    flavours = {"R": 0, "L": 0, "SL": 0}
    others = {}
    for master in masters_of(path):
        vt = netlist.vt_of(master)
        if vt is None:
            others[master] = others.get(master, 0) + 1
        elif not netlist.PHYSICAL_ONLY.match(master):
            flavours[vt] += 1
    counts[level] = flavours
    blocks[level] = others

failed = False
for level, flavours in counts.items():
    cells = sum(flavours.values())
    if cells == 0:
        print(f"  {level}: no kit cells")
        failed = True
        continue
    share = 100.0 * flavours["SL"] / cells
    verdict = "ok" if share <= LIMIT_PCT else "over"
    failed |= share > LIMIT_PCT
    print(f"  {level:<10} {cells:>8} cells  RVT {flavours['R']:>7}  LVT {flavours['L']:>7}  "
          f"SLVT {flavours['SL']:>6}  {share:5.1f} %  {verdict}")

# The whole design counts each hardened block once for every instance of it
# in the last level given.
if len(counts) > 1:
    top = list(counts)[-1]
    total = dict(counts[top])
    for level in list(counts)[:-1]:
        copies = blocks[top].get(level, 0)
        if copies == 0:
            print(f"  {top} holds no instance of {level}")
            failed = True
        for vt in total:
            total[vt] += copies * counts[level][vt]
        print(f"  {level} placed {copies} times in {top}")
    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells
    failed |= share > LIMIT_PCT
    print(f"  {'overall':<10} {cells:>8} cells  SLVT {total['SL']:>6}  {share:5.1f} %  "
          f"{'ok' if share <= LIMIT_PCT else 'over'}")

if failed:
    print(f"FAIL  {CHECK}: SLVT above {LIMIT_PCT:.0f} % of cells, or a level not counted")
    sys.exit(1)
print(f"PASS  {CHECK}: SLVT at most {LIMIT_PCT:.0f} % of cells at {', '.join(counts)}"
      f"{' and overall' if len(counts) > 1 else ''}")
