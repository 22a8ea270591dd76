#!/usr/bin/env python3
# ============================================================================
# reset_x.py : control outputs known after both resets
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

CHECK = "reset_x"
OUTPUTS = ["drv_out", "rx_out_valid", "trig_out", "ilk_out", "csr_ack"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--rtl-root", default=".")
parser.add_argument("--top-netlist")
parser.add_argument("--tile-netlist")
parser.add_argument("--cell-file", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True)
parser.add_argument("--seed", default="1")
arguments = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
with open(arguments.design) as stream:
    design = json.load(stream)

# The SRAM model is the project's own, as in every other simulation.
models = [os.path.abspath(path) for path in ("sim/trs_sram_fault_pkg.sv", "sim/fakeram_256x128.sv")]
bench = os.path.join(here, "reset_x_tb.sv")
cells = os.path.abspath(arguments.cell_file)
rtl = [os.path.abspath(os.path.join(arguments.rtl_root, path)) for path in design["files"]]

runs = [("rtl, unknown start", [cells] + rtl + models + [bench], ["rtl"]),
        ("rtl, random start", [cells] + rtl + models + [bench], ["random", arguments.seed, design["top"]])]
if arguments.top_netlist or arguments.tile_netlist:
    netlists = [os.path.abspath(path) for path in (arguments.top_netlist, arguments.tile_netlist) if path]
    runs.append(("netlist, unknown start", [cells] + netlists + models + [bench], ["gates"]))

os.makedirs(arguments.work, exist_ok=True)
failed = False
for index, (name, files, mode) in enumerate(runs):
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"  {name}: missing {missing[0]}")
        failed = True
        continue
    file_list = os.path.join(arguments.work, f"run{index}.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")
    log_path = os.path.join(arguments.work, f"run{index}.log")
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(arguments.simulate.split() + ["reset_x_tb", file_list] + mode,
                                 stdout=log, stderr=subprocess.STDOUT, timeout=1800)
            returncode = run.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            returncode = str(error)
    results = {}
    done = False
    with open(log_path) as stream:
        for line in stream:
            found = re.match(r"^RESET (\w+) (ok|FAIL) (.*)$", line.strip())
            if found:
                results[found.group(1)] = (found.group(2), found.group(3))
            done |= line.startswith("RESET DONE")
    if not done or returncode != 0:
        print(f"  {name}: simulation did not finish (exit {returncode}), see {log_path}")
        failed = True
        continue
    for output in OUTPUTS:
        status, detail = results.get(output, ("FAIL", "no result"))
        print(f"  {name:<24} {output:<13} {status:<4} {detail}")
        failed |= status != "ok"

if failed:
    print(f"FAIL  {CHECK}: a control output is unknown or not idle after reset, or a run failed")
    sys.exit(1)
print(f"PASS  {CHECK}: {', '.join(OUTPUTS)} known and 0 from their reset edges in {len(runs)} runs")
