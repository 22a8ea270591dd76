#!/usr/bin/env python3
# ============================================================================
# bist_netlist.py : memory BIST fault location on gate netlists
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHECK = "bist_netlist"
BENCH_TOP = "trs_bist_netlist_tb"
RUNS = ["fault_free", "stuck_at_0", "stuck_at_1", "data_bit_0", "data_bit_127", "middle_bit", "two_macros", "two_bits"]
TIMEOUT_S = 1800

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--cell-file", required=True)
parser.add_argument("--simulate", required=True)
parser.add_argument("--simulator-options", default="")
parser.add_argument("--runs", nargs="+", default=RUNS)
parser.add_argument("--plusargs-file")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)
sources = [arguments.cell_file, arguments.top_netlist, arguments.tile_netlist,
           os.path.join(root, "sim/trs_sram_fault_pkg.sv"),
           os.path.join(root, "sim/fakeram_256x128.sv"),
           os.path.join(root, "tb/trs_bist_netlist_tb.sv")]
sources = [os.path.abspath(path) for path in sources]

missing = [path for path in sources if not os.path.isfile(path)]
if arguments.plusargs_file and not os.path.isfile(arguments.plusargs_file):
    missing.append(arguments.plusargs_file)
if missing:
    print(f"FAIL  {CHECK}: missing {', '.join(missing)}")
    sys.exit(1)

extra = []
if arguments.plusargs_file:
    with open(arguments.plusargs_file) as stream:
        extra = [word for line in stream if not line.startswith("#") for word in line.split()]

work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
print(f"  top netlist  {arguments.top_netlist}")
print(f"  tile netlist {arguments.tile_netlist}")

# ----------------------------------------------------------------------------
# One simulation for each run
# ----------------------------------------------------------------------------

results = []
for name in arguments.runs:
    file_list = os.path.join(work, f"{name}.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(sources + shlex.split(arguments.simulator_options) + [f"+run={name}"] + extra) + "\n")
    log_path = os.path.join(work, f"{name}.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(shlex.split(arguments.simulate) + [BENCH_TOP, file_list, "gates"],
                                 stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S, cwd=work)
            returncode = run.returncode
        except subprocess.TimeoutExpired:
            returncode = f"time-out after {TIMEOUT_S} s"
        except OSError as error:
            returncode = str(error)
    seconds = time.time() - start

    verdict = None
    details = []
    with open(log_path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip()
            found = re.match(rf"^BIST RUN {re.escape(name)} (PASS|FAIL)\b", line)
            if found:
                verdict = found.group(1)
            elif line.startswith(("BIST injected:", "BIST reported:", "ERROR")):
                details.append(line)

    if verdict is None:
        verdict = "FAIL"
        details.append(f"no verdict, simulation exit {returncode}, see {log_path}")
    elif verdict == "PASS" and returncode != 0:
        verdict = "FAIL"
        details.append(f"simulation exit {returncode}, see {log_path}")
    results.append(verdict)
    print(f"{verdict:<5} {CHECK} {name:<13} {seconds:6.1f} s")
    for line in details[:12]:
        print(f"        {line}")

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed = results.count("PASS")
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
if failed:
    print(f"FAIL  {CHECK}: {failed} of {len(results)} runs")
    sys.exit(1)
print(f"PASS  {CHECK}: every injected fault located, {len(results)} runs")
