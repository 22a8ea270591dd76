#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CHECK = "scan_shift"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_THROUGH = {"ICG": "CLK"}
SYNC_FIRST_STAGE = re.compile(r"(?i)sync.*\.(meta_q|stage_q\[0\])")

# Chains of each level and the clock that each must keep to
LEVELS = {
    "trs_tile": {"chains": {k: "clk" for k in range(8)}, "max_flops": 2100},
    "trs_top": {"chains": {**{k: "tile" for k in range(64)},
                           **{k: "clk" for k in range(64, 71)}, 71: "reg_clk"},
                "max_flops": 2100},
}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(LEVELS))
parser.add_argument("--netlist", required=True)
parser.add_argument("--reports", nargs="+", required=True)
parser.add_argument("--tile-netlist")
parser.add_argument("--tile-reports", nargs="*", default=[])
parser.add_argument("--models", required=True)
parser.add_argument("--cell-file", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True)
arguments = parser.parse_args()

failures = []


def problem(text):
    failures.append(text)
    print(f"  {text}")


# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------

def read_reports(paths):
    chains = {}
    for path in paths:
        if not os.path.isfile(path):
            netlist.fail(CHECK, f"no chain report {path}")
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


level = LEVELS[arguments.level]
chains = read_reports(arguments.reports)
tile_chains = read_reports(arguments.tile_reports) if arguments.tile_reports else {}

print(f"{CHECK}: {arguments.level}, {len(chains)} chains in the reports")

expected = sorted(chain for chain, clock in level["chains"].items() if clock != "tile")
if sorted(chains) != expected:
    problem(f"reports hold chains {sorted(chains)}, the level has {expected}")
for chain in sorted(chains):
    if chains[chain]["length"] > level["max_flops"]:
        problem(f"chain {chain} has {chains[chain]['length']} flops, at most {level['max_flops']}")

# ----------------------------------------------------------------------------
# Netlist trace
# ----------------------------------------------------------------------------

pins = netlist.cell_pins(arguments.models)
try:
    modules = netlist.read(arguments.netlist)
    macros = {}
    if arguments.tile_netlist:
        macros["trs_tile"] = netlist.read(arguments.tile_netlist)["trs_tile"]
    elif "trs_tile" in modules and arguments.level != "trs_tile":
        macros["trs_tile"] = modules.pop("trs_tile")
    design = modules[arguments.level]
    nets = netlist.Nets(design, pins, macros)
except (OSError, KeyError, ValueError) as error:
    netlist.fail(CHECK, f"netlist not read: {error}")

instances = design.instances
if nets.skipped:
    print(f"  not traced through {', '.join(sorted(nets.skipped))}")


def master_of(name):
    return netlist.base_cell(instances[name][0])


def clock_root(net):
    for depth in range(64):
        if net in design.ports:
            return net
        driver = nets.drivers.get(net)
        if driver is None:
            return f"undriven net {net}"
        cell = master_of(driver[0])
        if PASS_THROUGH.match(cell):
            net = nets.find(instances[driver[0]][1]["A"])
        elif cell[:3] in CLOCK_THROUGH:
            net = nets.find(instances[driver[0]][1][CLOCK_THROUGH[cell[:3]]])
        else:
            return f"{cell} {driver[0]}"
    return "no root within 64 cells"


def data_source(net):
    for depth in range(64):
        driver = nets.drivers.get(net)
        if driver is None or not PASS_THROUGH.match(master_of(driver[0])):
            return driver
        net = nets.find(instances[driver[0]][1]["A"])
    return None


def next_links(net, out_net):
    """Scan inputs and the chain's output port behind a net's buffers."""
    links = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == out_net:
            links.append(("port", None))
        for name, pin in nets.loads.get(net, []):
            master = instances[name][0]
            if master in macros and pin.startswith("scan_in["):
                links.append((name, pin))
            elif PASS_THROUGH.match(netlist.base_cell(master)):
                pending.append(nets.find(instances[name][1]["Y"]))
            elif pin == "SI" and netlist.base_cell(master).startswith("SDF"):
                links.append((name, pin))
    return links


def trace(chain):
    """Scan flops (or tile chains) from scan_in[chain] to scan_out[chain]."""
    out_net = nets.find(f"scan_out[{chain}]")
    net = nets.find(f"scan_in[{chain}]")
    order = []
    seen = set()
    while True:
        links = next_links(net, out_net)
        if len(links) != 1:
            where = order[-1][0] if order else f"scan_in[{chain}]"
            return order, f"{len(links)} scan inputs or ports follow {where} (link {len(order)})"
        name, pin = links[0]
        if name == "port":
            return order, None
        if name in seen:
            return order, f"loops back to {name}"
        seen.add(name)
        order.append((name, pin))
        if pin == "SI":
            net = nets.find(instances[name][1]["QN"])
        else:
            net = nets.find(macro_output(name, pin.replace("scan_in", "scan_out")))


def macro_output(instance, pin):
    for bit_pin, net, direction in netlist.macro_bits(macros[instances[instance][0]], instances[instance][1]):
        if bit_pin == pin:
            return net
    return ""


lengths = {}
for chain, clock in sorted(level["chains"].items()):
    order, error = trace(chain)
    if error:
        problem(f"chain {chain}: {error}")
        continue
    if clock == "tile":
        tile_links = [(name, pin) for name, pin in order]
        if len(tile_links) != 1:
            problem(f"chain {chain}: passes {len(tile_links)} tile chains, not one")
            continue
        tile_chain = int(re.search(r"\[(\d+)\]", tile_links[0][1]).group(1))
        if tile_chain not in tile_chains:
            problem(f"chain {chain}: no report of tile chain {tile_chain}")
            continue
        lengths[chain] = tile_chains[tile_chain]["length"]
        continue
    flops = [name for name, pin in order]
    report = chains.get(chain, {"flops": []})["flops"]
    lengths[chain] = len(report)
    if flops != report:
        position = next((i for i, (a, b) in enumerate(zip(flops, report)) if a != b), min(len(flops), len(report)))
        problem(f"chain {chain}: netlist has {len(flops)} flops, the report {len(report)}, first difference at {position}")
    roots = sorted({clock_root(nets.find(instances[name][1].get("CLK", ""))) for name in flops})
    if roots != [clock]:
        problem(f"chain {chain}: clocked by {roots}, must keep to {clock}")
    if flops:
        last = flops[-1]
        source = data_source(nets.find(instances[last][1].get("D", "")))
        other_clock = False
        if source and source[0] in instances and re.match(r"^(DFF|SDF|DHL|DLL)", master_of(source[0])):
            other_clock = clock_root(nets.find(instances[source[0]][1].get("CLK", ""))) != clock
        if SYNC_FIRST_STAGE.search(last) or other_clock:
            problem(f"chain {chain}: ends on a synchronizer's first stage {last}")
    print(f"  chain {chain}: {len(flops)} flops on {', '.join(roots)}")

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

os.makedirs(arguments.work, exist_ok=True)
ports = design.ports
width = ports["scan_in"][1][0] + 1
for chain in range(width):
    lengths.setdefault(chain, chains.get(chain, {"length": 0})["length"])

connections = []
for port, (kind, port_width) in ports.items():
    if port in ("clk", "reg_clk", "scan_in", "scan_out"):
        connections.append(f".{port}({port})")
    elif kind == "input":
        value = "'1" if port in ("rst_n", "reg_rst_n", "scan_en", "test_mode") else "'0"
        connections.append(f".{port}({value})")
    else:
        connections.append(f".{port}()")
with open(os.path.join(arguments.work, "scan_shift_dut.sv"), "w") as stream:
    stream.write(f"""module scan_shift_dut (
  input  logic clk,
  input  logic reg_clk,
  input  logic [{width - 1}:0] scan_in,
  output logic [{width - 1}:0] scan_out
);
  {arguments.level} u_level (
    {(',' + chr(10) + '    ').join(connections)}
  );
endmodule
""")
with open(os.path.join(arguments.work, "scan_shift_pkg.sv"), "w") as stream:
    values = ", ".join(str(lengths[chain]) for chain in range(width))
    stream.write(f"""package scan_shift_pkg;
  localparam int CHAINS = {width};
  localparam int LONGEST = {max(lengths.values())};
  localparam int LENGTHS [CHAINS] = '{{{values}}};
endpackage
""")
file_list = os.path.join(arguments.work, "files.f")
with open(file_list, "w") as stream:
    files = [arguments.cell_file, arguments.netlist]
    if arguments.tile_netlist:
        files.append(arguments.tile_netlist)
    if arguments.level == "trs_top":
        files += ["sim/trs_sram_fault_pkg.sv", "sim/fakeram_256x128.sv"]
    files += [os.path.join(arguments.work, "scan_shift_pkg.sv"),
              os.path.join(arguments.work, "scan_shift_dut.sv"),
              os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")]
    stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")

log_path = os.path.join(arguments.work, "simulation.log")
with open(log_path, "w") as log:
    try:
        run = subprocess.run(arguments.simulate.split() + ["scan_shift_tb", file_list, "gates"],
                             stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        returncode = run.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        returncode = f"not run: {error}"

results = {}
summary = None
with open(log_path) as stream:
    for line in stream:
        found = re.match(r"^SHIFT chain (\d+) (ok|FAIL)(.*)$", line.strip())
        if found:
            results[int(found.group(1))] = (found.group(2), found.group(3).strip())
        if line.startswith("SHIFT DONE"):
            summary = line.strip()
for chain in range(width):
    status, detail = results.get(chain, ("FAIL", "no result from the simulator"))
    if status != "ok":
        problem(f"chain {chain}: shift {detail}")
if summary is None or returncode != 0:
    problem(f"simulation did not finish (exit {returncode}), see {log_path}")
else:
    print(f"  {summary}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    print(f"FAIL  {CHECK} {arguments.level}: {len(failures)} faults")
    sys.exit(1)
print(f"PASS  {CHECK} {arguments.level}: {width} chains, longest {max(lengths.values())} flops, "
      f"each shows its pattern after exactly its length")
