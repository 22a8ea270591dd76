#!/usr/bin/env python3
# ============================================================================
# liberty_model.py : top's timing model against flat timing
# ============================================================================

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CHECK = "liberty_model"
LEVEL = "trs_top"
CORNER_VIEWS = {"SS": "slow", "TT": "typ", "FF": "fast"}
CORNER_CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBRARY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLDS = ["RVT", "LVT", "SLVT"]
UNEXPLAINED_SHOWN = 20
PORT_COMMANDS = ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_clock_uncertainty")

parser = argparse.ArgumentParser(description="Port arcs of the top's Liberty model against flat timing of the routed top.")
parser.add_argument("--run", required=True, help="command that runs a Tcl script in OpenSTA")
parser.add_argument("--script", required=True, help="checks/liberty_model.tcl")
parser.add_argument("--model", required=True, help="model file, {mode} stands for the mode, {view} for slow, typ or fast")
parser.add_argument("--top-netlist")
parser.add_argument("--tile-netlist")
parser.add_argument("--top-spef", help="top parasitics, {corner} stands for SS, TT or FF")
parser.add_argument("--tile-spef", help="tile parasitics, {corner} stands for SS, TT or FF")
parser.add_argument("--flat-spef", help="parasitics of the top with its tiles in one file, {corner} as above")
parser.add_argument("--sdc", required=True, help="the top's constraints, {mode} stands for the mode")
parser.add_argument("--tile-model", help="the tile's own Liberty views, {view} stands for slow, typ or fast")
parser.add_argument("--tile-sdc", help="the constraints that the tile's views were written from")
parser.add_argument("--reference", help="flat arcs saved before, {mode} and {corner} as above; no flat session is run")
parser.add_argument("--derived", nargs=2, action="append", default=[], metavar=("FILE", "SOURCE"),
                    help="a file and the file that it must not predate")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=list(CORNER_VIEWS))
parser.add_argument("--libraries", required=True, help="the kit's NLDM folder")
parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
parser.add_argument("--data-slew", type=float, default=20.0, help="ps at every data input")
parser.add_argument("--clock-slew", type=float, default=20.0, help="ps at the clock ports")
parser.add_argument("--load", type=float, default=4.0, help="fF at every output")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--jobs", type=int, default=1, help="flat sessions at once")
parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
arguments = parser.parse_args()


def fail_now(message):
    print(f"FAIL  {CHECK} {LEVEL}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def value(self, name):
        return self.attributes.get(name)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 30]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith(("/*", "//", "\\")):
            continue
        found.append(token)
    return found


def parse_liberty(text):
    tokens = tokens_of(text)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ValueError("file ends inside a group")
        token = tokens[index]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {index}")
        index += 1
        return token

    def group_body(group):
        while True:
            if index >= len(tokens):
                raise ValueError(f"group {group.kind} is not closed")
            if tokens[index] == "}":
                take("}")
                return
            name = take()
            if tokens[index] == ":":
                take(":")
                words = []
                while tokens[index] != ";":
                    if tokens[index] in "{}":
                        raise ValueError(f"attribute {name} is not ended")
                    words.append(take().strip('"'))
                take(";")
                group.attributes[name] = " ".join(words)
            elif tokens[index] == "(":
                take("(")
                arguments_of = []
                while tokens[index] != ")":
                    token = take()
                    if token != ",":
                        arguments_of.append(token.strip('"'))
                take(")")
                if index < len(tokens) and tokens[index] == "{":
                    take("{")
                    child = Group(name, arguments_of)
                    group.groups.append(child)
                    group_body(child)
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        take(";")
                    group.attributes.setdefault(name, arguments_of)
            else:
                raise ValueError(f"unexpected {tokens[index]!r} after {name!r}")

    name = take()
    if name != "library":
        raise ValueError("file does not start with a library group")
    take("(")
    library = Group("library", [take().strip('"')])
    take(")")
    take("{")
    group_body(library)
    return library


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def read_model(path, corner, label, level=LEVEL):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            library = parse_liberty(stream.read())
    except (OSError, ValueError, UnicodeDecodeError) as error:
        fail_now(f"{label}: model {path} not read: {error}")
    cells = [cell for cell in library.children("cell") if cell.names == [level]]
    if len(cells) != 1:
        fail_now(f"{label}: model {path} has no cell {level}")
    if library.value("time_unit") != "1ps" or library.value("capacitive_load_unit") != ["1", "fF"]:
        fail_now(f"{label}: model {path} is not in ps and fF")
    try:
        voltage, temperature = float(library.value("nom_voltage")), float(library.value("nom_temperature"))
    except (TypeError, ValueError):
        fail_now(f"{label}: model {path} gives no nominal voltage and temperature")
    if (voltage, temperature) != CORNER_CONDITIONS[corner]:
        fail_now(f"{label}: model {path} is made at {voltage} V, {temperature} C, not at the corner's "
                 f"{CORNER_CONDITIONS[corner][0]} V, {CORNER_CONDITIONS[corner][1]} C")
    ports = []
    try:
        widths = {}
        for kind in library.children("type"):
            widths[kind.names[0]] = (int(kind.value("bit_from")), int(kind.value("bit_to")))
        for pin in cells[0].children("pin"):
            ports.append((pin.names[0], pin.value("direction"), None))
        for bus in cells[0].children("bus"):
            ports.append((bus.names[0], bus.value("direction"), widths[bus.value("bus_type")]))
    except (IndexError, KeyError, TypeError, ValueError) as error:
        fail_now(f"{label}: model {path} has a pin, bus or bus type that is not understood: {error!r}")
    if not ports:
        fail_now(f"{label}: model {path} has no pins")
    for name, direction, _ in ports:
        if direction not in ("input", "output"):
            fail_now(f"{label}: model {path} port {name} has direction {direction}")
    return ports


def write_wrapper(ports, path, level=LEVEL):
    names = [name for name, _, _ in ports]
    lines = [f"// Wrapper of the {level} timing model, written by checks/liberty_model.py",
             f"module {level}_wrapper ({', '.join(names)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {level} u_model ({connections});", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

work = os.path.abspath(arguments.work)
os.makedirs(os.path.join(work, "liberty"), exist_ok=True)

models = {(mode, corner): arguments.model.format(mode=mode, view=CORNER_VIEWS[corner])
          for mode in arguments.modes for corner in arguments.corners}
inputs = [arguments.sdc.format(mode=mode) for mode in arguments.modes] + list(models.values())
tile_models = {}
if arguments.tile_model:
    if arguments.reference or not arguments.tile_sdc:
        fail_now("--tile-model needs --tile-sdc and a flat session, not --reference")
    tile_models = {corner: arguments.tile_model.format(view=CORNER_VIEWS[corner]) for corner in arguments.corners}
    inputs += list(tile_models.values()) + [arguments.tile_sdc]
if arguments.reference:
    inputs += [arguments.reference.format(mode=mode, corner=corner) for mode, corner in models]
else:
    for option in ("top_netlist", "tile_netlist", "top_spef", "tile_spef", "flat_spef"):
        if getattr(arguments, option) is None:
            fail_now(f"--{option.replace('_', '-')} is needed without --reference")
    inputs += [arguments.top_netlist, arguments.tile_netlist]
    for corner in arguments.corners:
        inputs += [arguments.top_spef.format(corner=corner), arguments.tile_spef.format(corner=corner),
                   arguments.flat_spef.format(corner=corner)]
for path in inputs + [path for pair in arguments.derived for path in pair]:
    if not os.path.isfile(path):
        fail_now(f"missing input {path}")

for path, source in arguments.derived:
    if os.path.getmtime(path) < os.path.getmtime(source):
        fail_now(f"{path} is older than {source}; build the hand-off again")


# The mode's constraints without port delays, drivers, loads and
# uncertainty, which the sessions set for themselves. A delay bound from a
# port (the asynchronous resets) is no clocked arc, and the model carries
# an ordinary recovery arc there, so the flat session goes without it too.
def reference_constraints(folder, sdc):
    path = os.path.join(work, folder, "reference.sdc")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    bounds = []
    with open(sdc) as source, open(path, "w") as target:
        continued = False
        for line in source:
            words = line.split()
            bound = words[:1] == ["set_max_delay"] and "-from [get_ports" in line
            dropped = continued or bound or (words[:1] and words[0] in PORT_COMMANDS)
            continued = bool(dropped) and line.rstrip().endswith("\\")
            if bound:
                bounds.append(line.strip())
            if not dropped:
                target.write(line)
    return path, bounds


# The kit's clock gates carry a condition on their clock arc that the timer
# reads as never true once an enable is held high. Run-time copies go
# without it, as in the hand-off's own sessions.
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

def clock_periods(path):
    periods = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", line)
            if match:
                periods += [match.group(1), match.group(2)]
    if not periods:
        fail_now(f"no create_clock with -name and -period in {path}")
    return periods


def run_session(mode, corner, design, environment):
    folder = os.path.join(work, mode, corner)
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, f"{design}.tsv")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, ARCS_THREADS=str(arguments.threads), ARCS_DESIGN=design, ARCS_LEVEL=LEVEL,
                       ARCS_RESULT=result, ARCS_DATA_SLEW=str(arguments.data_slew),
                       ARCS_CLOCK_SLEW=str(arguments.clock_slew), ARCS_LOAD=str(arguments.load)) | environment
    log = os.path.join(folder, f"{design}.log")
    command = shlex.split(arguments.run) + [os.path.abspath(arguments.script)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    cwd=folder, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail_now(f"{mode} {corner} {design}: no result within {arguments.timeout} s, see {log}")
    except OSError as error:
        fail_now(f"{mode} {corner} {design}: timer not run: {error}")
    with open(log, errors="replace") as stream:
        text = stream.read()
    if status != 0 or "LIBERTY MODEL ARCS FINISHED" not in text or not os.path.isfile(result):
        errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        fail_now(f"{mode} {corner} {design}: session failed ({'; '.join(errors[-2:]) or 'exit ' + str(status)}), "
                 f"see {log}")
    return result


def read_arcs(path, label, design):
    arcs = {}
    annotation = None
    drivers = []
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "annotation" and len(fields) == 3:
                    annotation = (int(fields[1]), int(fields[2]))
                elif fields[0] == "driver" and len(fields) == 6:
                    drivers.append(fields[1:])
                elif fields[0] == "arc" and len(fields) == 7:
                    arcs[tuple(fields[1:5])] = (float(fields[5]), fields[6])
                else:
                    raise ValueError(f"line {number} not understood: {line.strip()}")
    except (OSError, ValueError) as error:
        fail_now(f"{label} {design}: arcs not read from {path}: {error}")
    if annotation is None:
        fail_now(f"{label} {design}: {path} has no annotation line")
    if len(drivers) != sum(annotation):
        fail_now(f"{label} {design}: {len(drivers)} drivers listed of {annotation[0]} unannotated "
                 f"and {annotation[1]} partially annotated")
    if not arcs:
        fail_now(f"{label} {design}: {path} holds no arc")
    return drivers, arcs


# A driver without parasitics is explained when its net reaches no load
# and no port, as in the flat timing check. Every other one, and every
# driver with part of its parasitics, is named and fails.
def judge_annotation(label, drivers):
    unexplained = [driver for driver in drivers if (driver[0], driver[1]) != ("unannotated", "no_load")]
    verdict = "FAIL" if unexplained else "ok"
    print(f"  {verdict:<5} {label:<8}  drivers without parasitics {len(drivers)}, "
          f"{len(drivers) - len(unexplained)} of them without load")
    for section, group, level, pin, load in unexplained[:UNEXPLAINED_SHOWN]:
        if section == "partial":
            print(f"        partly annotated: {pin}, no parasitics to {load}")
        else:
            print(f"        unannotated, {'no load' if group == 'no_load' else 'loaded'}: {pin}")
    if len(unexplained) > UNEXPLAINED_SHOWN:
        print(f"        {len(unexplained) - UNEXPLAINED_SHOWN} more")
    return unexplained


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The wire of each top net that reaches a tile pin, in fF, by instance and
# pin. Names of the name map are escaped.
def tile_pin_wires(path):
    names, wires = {}, {}
    scale = None
    total = None
    mapping = False
    with open(path) as stream:
        for line in stream:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                mapping = line.startswith("*NAME_MAP")
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                total = float(line.split()[2])
            elif line.startswith("*I ") and total is not None:
                node = line.split()[1]
                instance, _, pin = node.rpartition(":")
                instance = names.get(instance, instance).replace("\\", "")
                wires[(instance, pin.replace("\\", ""))] = total * scale
            elif mapping and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if scale is None or not wires:
        fail_now(f"no capacitance unit or no instance pin in {path}")
    return wires


# The slew and load that the flat top gives each tile port, the worst of
# the eight instances.
def tile_conditions(boundary, spef, path):
    wires = tile_pin_wires(spef)
    worst = {}
    with open(boundary) as stream:
        for line in stream:
            kind, instance, port, value = line.rstrip("\n").split("\t")
            value = float(value)
            if kind == "load":
                if (instance, port) not in wires:
                    fail_now(f"no wire of the top reaches {instance}/{port} in {spef}")
                value += wires[(instance, port)]
            worst[(kind, port)] = max(worst.get((kind, port), value), value)
    if not worst:
        fail_now(f"no tile pin found in {boundary}")
    with open(path, "w") as stream:
        for (kind, port), value in sorted(worst.items()):
            stream.write(f"{kind}\t{port}\t{value:.4f}\n")
    return worst


def compare(label, model_arcs, flat_arcs):
    only_flat = sorted(set(flat_arcs) - set(model_arcs))
    only_model = sorted(set(model_arcs) - set(flat_arcs))
    differences = []
    for key in sorted(set(flat_arcs) & set(model_arcs)):
        differences.append((model_arcs[key][0] - flat_arcs[key][0], key))
    beyond = [(difference, key) for difference, key in differences if abs(difference) > arguments.tolerance]
    worst = max(differences, key=lambda item: abs(item[0]), default=None)

    verdict = "ok" if not (only_flat or only_model or beyond) else "FAIL"
    counts = {}
    for key in flat_arcs:
        counts[key[2]] = counts.get(key[2], 0) + 1
    summary = ", ".join(f"{counts[check]} {check}" for check in ("setup", "hold", "output_max", "output_min")
                        if check in counts)
    print(f"  {verdict:<5} {label:<8}  {len(differences)} arcs compared ({summary})")
    if worst:
        difference, key = worst
        through = "" if flat_arcs[key][1] == "-" else f" through {flat_arcs[key][1]}"
        print(f"        worst {difference:+.2f} ps  {' '.join(key)}  model {model_arcs[key][0]:.2f}, "
              f"flat {flat_arcs[key][0]:.2f}{through}")
    for difference, key in sorted(beyond, key=lambda item: -abs(item[0]))[:10]:
        print(f"        beyond {difference:+.2f} ps  {' '.join(key)}  model {model_arcs[key][0]:.2f}, "
              f"flat {flat_arcs[key][0]:.2f}")
    for key in only_flat[:10]:
        print(f"        missing in the model  {' '.join(key)}  flat {flat_arcs[key][0]:.2f}")
    for key in only_model[:10]:
        print(f"        not in flat timing    {' '.join(key)}  model {model_arcs[key][0]:.2f}")
    if len(beyond) > 10 or len(only_flat) > 10 or len(only_model) > 10:
        print(f"        ({len(beyond)} beyond, {len(only_flat)} missing, {len(only_model)} extra in all)")
    return verdict == "ok"


# The flat sessions take minutes each and run first, some at once. The
# run-time library copies are written before any of them starts.
boundaries = {}
flat_results = {}
if not arguments.reference:
    libraries = {corner: " ".join(liberty_files(corner)) for corner in arguments.corners}
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {}
        for mode in arguments.modes:
            reference_sdc, _ = reference_constraints(mode, arguments.sdc.format(mode=mode))
            for corner in arguments.corners:
                flat_environment = {
                    "ARCS_LIBERTY": libraries[corner],
                    "ARCS_TOP_NETLIST": os.path.abspath(arguments.top_netlist),
                    "ARCS_TILE_NETLIST": os.path.abspath(arguments.tile_netlist),
                    "ARCS_FLAT_SPEF": os.path.abspath(arguments.flat_spef.format(corner=corner)),
                    "ARCS_SDC": reference_sdc}
                # The tiles' pins are read in the first mode only.
                if tile_models and mode == arguments.modes[0]:
                    boundaries[corner] = os.path.join(work, mode, corner, "tile_pins.tsv")
                    flat_environment["ARCS_BOUNDARY"] = boundaries[corner]
                futures[(mode, corner)] = pool.submit(run_session, mode, corner, "flat", flat_environment)
        for key, future in futures.items():
            flat_results[key] = future.result()

failed = []
print(f"{CHECK} {LEVEL}: model arcs against flat timing, tolerance {arguments.tolerance:.1f} ps, "
      f"slew {arguments.data_slew:g} ps (clocks {arguments.clock_slew:g} ps), load {arguments.load:g} fF")
for mode in arguments.modes:
    clocks = clock_periods(arguments.sdc.format(mode=mode))
    reference_sdc, port_bounds = reference_constraints(mode, arguments.sdc.format(mode=mode))
    for line in port_bounds:
        print(f"  note  {mode}: compared as a recovery arc, the bound stays with the SDC: {line}")
    for corner in arguments.corners:
        label = f"{mode} {corner}"
        model = models[(mode, corner)]
        ports = read_model(model, corner, label)
        wrapper = os.path.join(work, mode, corner, f"{LEVEL}_wrapper.v")
        os.makedirs(os.path.dirname(wrapper), exist_ok=True)
        write_wrapper(ports, wrapper)
        model_result = run_session(mode, corner, "model", {
            "ARCS_LIBERTY": os.path.abspath(model),
            "ARCS_WRAPPER": wrapper,
            "ARCS_CLOCKS": " ".join(clocks)})
        if arguments.reference:
            flat_result = arguments.reference.format(mode=mode, corner=corner)
        else:
            flat_result = flat_results[(mode, corner)]
        _, model_arcs = read_arcs(model_result, label, "model")
        drivers, flat_arcs = read_arcs(flat_result, label, "flat")
        if judge_annotation(label, drivers):
            failed.append(f"{label} parasitics")
        if not compare(label, model_arcs, flat_arcs):
            failed.append(label)

# ----------------------------------------------------------------------------
# Tile views in the top's context
# ----------------------------------------------------------------------------

# The tile alone, from its own netlist and parasitics, against its view,
# both with the slew and load that the flat top gives each port.
if tile_models:
    print(f"{CHECK} trs_tile: views against the tile alone, tolerance {arguments.tolerance:.1f} ps, "
          f"slews and loads of the flat top in {arguments.modes[0]}, the worst of eight instances")
    tile_clocks = clock_periods(arguments.tile_sdc)
    tile_sdc, _ = reference_constraints("trs_tile", arguments.tile_sdc)
    for corner in arguments.corners:
        label = f"tile {corner}"
        conditions = os.path.join(work, "trs_tile", corner, "ports.tsv")
        os.makedirs(os.path.dirname(conditions), exist_ok=True)
        worst = tile_conditions(boundaries[corner], arguments.top_spef.format(corner=corner), conditions)
        slews = [value for (kind, _), value in worst.items() if kind == "slew"]
        loads = [value for (kind, _), value in worst.items() if kind == "load"]
        print(f"  note  {label}: port slews {min(slews):.1f} to {max(slews):.1f} ps (clk {worst[('slew', 'clk')]:.1f}), "
              f"loads {min(loads):.2f} to {max(loads):.2f} fF")
        ports = read_model(tile_models[corner], corner, label, "trs_tile")
        wrapper = os.path.join(work, "trs_tile", corner, "trs_tile_wrapper.v")
        write_wrapper(ports, wrapper, "trs_tile")
        common = {"ARCS_LEVEL": "trs_tile", "ARCS_PORTS": conditions}
        model_result = run_session("trs_tile", corner, "model", dict(common, **{
            "ARCS_LIBERTY": os.path.abspath(tile_models[corner]),
            "ARCS_WRAPPER": wrapper,
            "ARCS_CLOCKS": " ".join(tile_clocks)}))
        flat_result = run_session("trs_tile", corner, "flat", dict(common, **{
            "ARCS_DESIGN": "tile",
            "ARCS_LIBERTY": " ".join(liberty_files(corner)),
            "ARCS_TILE_NETLIST": os.path.abspath(arguments.tile_netlist),
            "ARCS_TILE_SPEF": os.path.abspath(arguments.tile_spef.format(corner=corner)),
            "ARCS_SDC": tile_sdc}))
        _, model_arcs = read_arcs(model_result, label, "model")
        drivers, flat_arcs = read_arcs(flat_result, label, "flat")
        if judge_annotation(label, drivers):
            failed.append(f"{label} parasitics")
        if not compare(label, model_arcs, flat_arcs):
            failed.append(label)

if failed:
    print(f"FAIL  {CHECK} {LEVEL}: {', '.join(failed)}")
    sys.exit(1)
print(f"PASS  {CHECK} {LEVEL}: {', '.join(arguments.modes)} at {', '.join(arguments.corners)} "
      f"within {arguments.tolerance:.1f} ps" + (", with the tile's views" if tile_models else ""))
