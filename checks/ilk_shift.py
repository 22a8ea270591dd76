#!/usr/bin/env python3
# ============================================================================
# ilk_shift.py : shifted interlock count kept through rst_n
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CHECK = "ilk_shift"
BENCH_TOP = "ilk_shift_tb"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
TOP_CHAINS = {**{k: "clk" for k in range(64, 71)}, 71: "reg_clk"}
SCAN_WIDTH = 72
COUNT_FLOP = re.compile(r"^ilk_count_q\[(\d+)\]")
TIMEOUT_S = 1800

# Interlock flops loaded with a fixed value besides the count. The flag is
# loaded set, so the run shows that rst_n clears a shifted flag. The input
# register and the previous input are loaded low, because a 1 in the input
# register over a 0 in the previous input counts once at the first clk edge
# after the shift.
FIXED_FLOPS = {"ilk_latched_q": 1, "ilk_in_q": 0, "ilk_previous_q": 0}

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--reports", nargs="+", required=True)
parser.add_argument("--tile-reports", nargs="+", required=True)
parser.add_argument("--models", required=True)
parser.add_argument("--cell-file", required=True)
parser.add_argument("--simulate", required=True)
parser.add_argument("--simulator-options", default="")
parser.add_argument("--word", default="0xA5C3")
parser.add_argument("--expect", help="count that the read must give, the word by default")
parser.add_argument("--position-offset", type=int, default=0,
                    help="load every fixed flop as if it stood this many places further along its chain")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

word = int(arguments.word, 0)
expect = int(arguments.expect, 0) if arguments.expect else word
if not 0 < word < 0xFFFF or not 0 <= expect <= 0xFFFF:
    netlist.fail(CHECK, f"word {arguments.word} must be 16 bits, neither all zeros nor all ones")

sources = [arguments.cell_file, arguments.top_netlist, arguments.tile_netlist] + arguments.reports + arguments.tile_reports
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    netlist.fail(CHECK, f"missing {', '.join(missing)}")

# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------


def read_reports(paths):
    chains = {}
    for path in paths:
        chain = None
        with open(path) as stream:
            for line in stream:
                header = re.match(r"^chain (\d+) \S+ \S+ flops (\d+) output (\w+)", line)
                entry = re.match(r"^\s+(\d+) [01] (\S+)$", line)
                if header:
                    chain = int(header.group(1))
                    chains[chain] = {"length": int(header.group(2)), "flops": []}
                elif entry and chain is not None:
                    name = entry.group(2).replace("\\[", "[").replace("\\]", "]")
                    chains[chain]["flops"].append(name)
                elif line.strip():
                    netlist.fail(CHECK, f"{path}: line not read: {line.strip()[:60]}")
    for chain, data in chains.items():
        if len(data["flops"]) != data["length"]:
            netlist.fail(CHECK, f"report of chain {chain} lists {len(data['flops'])} of {data['length']} flops")
    return chains


reports = read_reports(arguments.reports)
tile_reports = read_reports(arguments.tile_reports)
if sorted(reports) != sorted(TOP_CHAINS):
    netlist.fail(CHECK, f"reports hold chains {sorted(reports)}, the top has {sorted(TOP_CHAINS)}")

# ----------------------------------------------------------------------------
# Netlist trace
# ----------------------------------------------------------------------------

pins = netlist.cell_pins(arguments.models)
try:
    modules = netlist.read(arguments.top_netlist)
    macros = {"trs_tile": netlist.read(arguments.tile_netlist)["trs_tile"]}
    design = modules["trs_top"]
    nets = netlist.Nets(design, pins, macros)
except (OSError, KeyError, ValueError) as error:
    netlist.fail(CHECK, f"netlist not read: {error}")
instances = design.instances


def next_links(net, out_net):
    """Scan inputs and the chain's output port behind a net, each with the
    number of inversions on the way, modulo 2."""
    links = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversion = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == out_net:
            links.append(("port", None, inversion))
        for name, pin in nets.loads.get(net, []):
            master = instances[name][0]
            cell = netlist.base_cell(master)
            if master in macros and pin.startswith("scan_in["):
                links.append((name, pin, inversion))
            elif PASS_THROUGH.match(cell):
                pending.append((nets.find(instances[name][1]["Y"]), inversion ^ bool(INVERTING.match(cell))))
            elif pin == "SI" and cell.startswith("SDF"):
                links.append((name, pin, inversion))
    return links


def trace(chain):
    """Flops from scan_in[chain] to scan_out[chain], each with the inversion
    from the port to the value that it holds."""
    out_net = nets.find(f"scan_out[{chain}]")
    net = nets.find(f"scan_in[{chain}]")
    order = []
    parity = 0
    seen = set()
    while True:
        links = next_links(net, out_net)
        if len(links) != 1:
            where = order[-1][0] if order else f"scan_in[{chain}]"
            return order, f"{len(links)} scan inputs or ports follow {where} (link {len(order)})"
        name, pin, inversion = links[0]
        if name == "port":
            return order, None
        if pin != "SI":
            return order, f"passes tile {name} at link {len(order)}"
        if name in seen:
            return order, f"loops back to {name}"
        seen.add(name)
        parity ^= inversion
        order.append((name, parity))
        connections = instances[name][1]
        if "QN" in connections:
            net = nets.find(connections["QN"])
            parity ^= 1
        else:
            net = nets.find(connections.get("Q", ""))


failures = []
chains = {}
for chain in sorted(TOP_CHAINS):
    order, error = trace(chain)
    if error:
        failures.append(f"chain {chain}: {error}")
        continue
    names = [name for name, parity in order]
    if names != reports[chain]["flops"]:
        position = next((i for i, (a, b) in enumerate(zip(names, reports[chain]["flops"])) if a != b),
                        min(len(names), len(reports[chain]["flops"])))
        failures.append(f"chain {chain}: netlist has {len(names)} flops, the report "
                        f"{reports[chain]['length']}, first difference at {position}")
        continue
    chains[chain] = order
if failures:
    for text in failures:
        print(f"  {text}")
    netlist.fail(CHECK, "the top's chains differ from the netlist")

# ----------------------------------------------------------------------------
# Flops to load
# ----------------------------------------------------------------------------

targets = {}
for chain, order in chains.items():
    for position, (name, parity) in enumerate(order):
        found = COUNT_FLOP.match(name)
        register = name.split("$")[0]
        if found:
            targets[name] = (chain, position, parity, (word >> int(found.group(1))) & 1, f"count bit {found.group(1)}")
        elif register in FIXED_FLOPS:
            targets[name] = (chain, position, parity, FIXED_FLOPS[register], register)

count_bits = sorted(int(COUNT_FLOP.match(name).group(1)) for name in targets if COUNT_FLOP.match(name))
if count_bits != list(range(16)):
    netlist.fail(CHECK, f"count flops found for bits {count_bits}, not 0 to 15")
fixed_found = sorted(target[4] for target in targets.values() if not target[4].startswith("count"))
if fixed_found != sorted(FIXED_FLOPS):
    netlist.fail(CHECK, f"interlock flops found: {fixed_found}, expected {sorted(FIXED_FLOPS)}")
for name, (chain, position, parity, value, role) in targets.items():
    if TOP_CHAINS[chain] != "clk":
        netlist.fail(CHECK, f"{name} is on chain {chain}, not on a clk chain")

longest = max([len(order) for order in chains.values()] + [data["length"] for data in tile_reports.values()])
shifts = longest + max(arguments.position_offset, 0)

print(f"{CHECK}: word 0x{word:04X}, {shifts} shifts, longest chain {longest} flops")
print(f"  {'flop':<28} {'chain':>5} {'position':>8} {'inverted':>8} {'value':>5}")
for name, (chain, position, parity, value, role) in sorted(targets.items(), key=lambda item: (item[1][0], item[1][1])):
    print(f"  {name:<28} {chain:>5} {position:>8} {parity:>8} {value:>5}")
if arguments.position_offset:
    print(f"  loaded {arguments.position_offset} position(s) off")

# ----------------------------------------------------------------------------
# Scan vector
# ----------------------------------------------------------------------------


# Fill for every other flop, fixed so that each run loads the same state
def fill_bit(chain, shift):
    x = ((chain + 1) * 0x9E3779B9 ^ shift * 0x85EBCA6B) & 0xFFFFFFFF
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & 0xFFFFFFFF
    x ^= x >> 16
    return x & 1


# The flop at position p holds the bit applied before shift edge
# shifts - p, counted from 1, with the chain's inversion to it.
vector = [[fill_bit(chain, n) for chain in range(SCAN_WIDTH)] for n in range(shifts)]
for name, (chain, position, parity, value, role) in targets.items():
    shift = shifts - 1 - (position + arguments.position_offset)
    if not 0 <= shift < shifts:
        netlist.fail(CHECK, f"{name}: position {position} with offset {arguments.position_offset} "
                            f"outside {shifts} shifts")
    vector[shift][chain] = value ^ parity

work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
package = os.path.join(work, "ilk_shift_pkg.sv")
with open(package, "w") as stream:
    lines = []
    for bits in vector:
        value = sum(bit << chain for chain, bit in enumerate(bits))
        lines.append(f"    72'h{value:018x}")
    stream.write(f"""package ilk_shift_pkg;
  localparam int          SHIFTS = {shifts};
  localparam logic [15:0] WORD   = 16'h{word:04x};
  localparam logic [15:0] EXPECT = 16'h{expect:04x};
  localparam logic [71:0] VECTOR [SHIFTS] = '{{
{("," + chr(10)).join(lines)}
  }};
endpackage
""")


# Flop outputs that the bench reads after the load, each flop holding the
# inverse of its QN
def probe(name):
    return f"~u_top.\\{name} .QN"


count_names = {int(COUNT_FLOP.match(name).group(1)): name for name in targets if COUNT_FLOP.match(name)}
latched_name = next(name for name, target in targets.items() if target[4] == "ilk_latched_q")
with open(os.path.join(work, "ilk_shift_probe.svh"), "w") as stream:
    stream.write(f"""  wire [15:0] loaded_count = {{{', '.join(probe(count_names[bit]) for bit in range(15, -1, -1))}}};
  wire        loaded_latched = {probe(latched_name)};
""")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)
files = [arguments.cell_file, arguments.top_netlist, arguments.tile_netlist,
         os.path.join(root, "sim/trs_sram_fault_pkg.sv"), os.path.join(root, "sim/fakeram_256x128.sv"),
         package, os.path.join(here, "ilk_shift_tb.sv")]
file_list = os.path.join(work, "files.f")
with open(file_list, "w") as stream:
    stream.write("\n".join([f"+incdir+{work}"] + [os.path.abspath(path) for path in files]
                           + shlex.split(arguments.simulator_options)) + "\n")

log_path = os.path.join(work, "simulation.log")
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

results = {}
done = False
with open(log_path, errors="replace") as stream:
    for line in stream:
        line = line.strip()
        found = re.match(r"^ILK_SHIFT (\w+) (ok|FAIL) (.*)$", line)
        if found:
            results[found.group(1)] = (found.group(2), found.group(3))
            print(f"  {line}")
        elif line.startswith("ILK_SHIFT"):
            print(f"  {line}")
        done |= line.startswith("ILK_SHIFT DONE")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

faults = []
for item in ("load", "count", "latched", "status"):
    results.setdefault(item, ("FAIL", "no result from the simulator"))
for item, (status, detail) in results.items():
    if status != "ok":
        faults.append(f"{item}: {detail}")
if not done or returncode != 0:
    faults.append(f"simulation did not finish (exit {returncode}), see {log_path}")
print(f"  simulation {seconds:.1f} s")
if faults:
    for text in faults:
        print(f"FAIL  {CHECK}: {text}")
    sys.exit(1)
print(f"PASS  {CHECK}: ILK_COUNT reads the shifted 0x{word:04X} after rst_n, ILK_LATCHED 0")
