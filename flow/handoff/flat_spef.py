#!/usr/bin/env python3
# ============================================================================
# flat_spef.py : one flat SPEF of the top with its tiles
# ============================================================================
#
# Writes the parasitics of the whole top, as laid out, into one file whose
# names are those of the flat netlist: every net of each tile instance
# under the instance's path, and every net that crosses a tile boundary as
# one net, the top's wire and the tile's wire joined at the tile pin. The
# file is read once, without a hierarchy path.
#
# Read with a path for each tile instance, a timer has to join the two
# halves of a boundary net itself. Two timers did so differently on the
# routed top: one kept the coupling capacitance at the tile's port node and
# the other lost it (3.9 of 7.9 fF on a receive-bus output).
#
# The names of both files are kept through a combined name map: the top's
# indices stay, and tile instance k takes the tile's indices shifted by a
# base of its own. Node numbers of a joined net are shifted by a step for
# each half, and each tile pin becomes an internal node of the joined net.

import argparse
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

NODE_STEP = 100000          # node numbers of each half of a joined net
JUNCTION_BASE = 90000000    # internal node of a tile pin in a joined net

parser = argparse.ArgumentParser(description="Join the top's SPEF and its tile's SPEF into one flat SPEF.")
parser.add_argument("--top", required=True, help="SPEF of the top's own nets")
parser.add_argument("--tile", required=True, help="SPEF of the tile alone")
parser.add_argument("--cell", default="trs_tile", help="cell name of the tile instances")
parser.add_argument("--output", required=True)
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  flat_spef: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

class Spef:
    """Header, name map, ports and nets of one SPEF, each net as its lines."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []          # [index, total, conn lines, cap lines, res lines]
        section = "header"
        net = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    if len(words) != 3 or not words[1].startswith("*"):
                        fail(f"{path} line {number}: net header not understood")
                    net = [int(words[1][1:]), float(words[2]), [], [], []]
                    section = "conn"
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    if net is None:
                        fail(f"{path} line {number}: *END outside a net")
                    self.nets.append(net)
                    net = None
                    section = "between"
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                elif section == "names":
                    if len(words) != 2 or not key[1:].isdigit():
                        fail(f"{path} line {number}: name map entry not understood")
                    self.names[int(key[1:])] = words[1]
                elif section == "ports":
                    self.ports.append(line.rstrip("\n"))
                elif section == "conn":
                    if key not in ("*P", "*I"):
                        fail(f"{path} line {number}: connection not understood: {line.strip()}")
                    net[2].append(words)
                elif section == "cap":
                    if len(words) not in (3, 4):
                        fail(f"{path} line {number}: capacitance not understood")
                    net[3].append(words)
                elif section == "res":
                    if len(words) != 4:
                        fail(f"{path} line {number}: resistance not understood")
                    net[4].append(words)
                else:
                    fail(f"{path} line {number}: line outside any section: {line.strip()}")
        if net is not None:
            fail(f"{path}: last net has no *END")
        for line in self.header:
            if line.startswith("*DIVIDER") and line.split()[1] != "/":
                fail(f"{path}: divider {line.split()[1]} is not /")
            if line.startswith("*DELIMITER") and line.split()[1] != ":":
                fail(f"{path}: delimiter {line.split()[1]} is not :")
            if line.startswith("*C_UNIT"):
                self.c_unit = line.split()[1:]
            if line.startswith("*R_UNIT"):
                self.r_unit = line.split()[1:]
        if not self.nets:
            fail(f"{path}: no net")


top = Spef(arguments.top)
tile = Spef(arguments.tile)
for unit in ("c_unit", "r_unit"):
    if getattr(top, unit) != getattr(tile, unit):
        fail(f"{unit.upper()} differs: {getattr(top, unit)} and {getattr(tile, unit)}")

# ----------------------------------------------------------------------------
# Tile instances and boundary nets
# ----------------------------------------------------------------------------

# The tile instances are the instances whose pins the top lists with the
# tile's cell name, in the order of their names.
instances = set()
for net in top.nets:
    for words in net[2]:
        if words[0] == "*I" and words[-1] == arguments.cell:
            instances.add(int(words[1][1:].split(":")[0]))
if not instances:
    fail(f"no pin of a {arguments.cell} instance in {arguments.top}")
instances = sorted(instances, key=lambda index: top.names[index])
slot_of_instance = {index: slot for slot, index in enumerate(instances)}

top_size = max(top.names) + 1
tile_size = max(tile.names) + 1
base = [top_size + slot * tile_size for slot in range(len(instances))]

# The tile's port nets, by port name.
tile_ports = set(line.split()[0] for line in tile.ports)
port_net = {}
for net in tile.nets:
    for words in net[2]:
        if words[0] == "*P":
            if words[1] in port_net:
                fail(f"port {words[1]} on two nets of {arguments.tile}")
            port_net[words[1]] = net[0]
tile_net_of = {net[0]: net for net in tile.nets}
port_nets = set(port_net.values())

# Each top net that reaches a tile pin is joined with the tile's net of
# that port in that instance. A tile net has one port, so a joined net has
# one top net and one tile net for each tile pin that it reaches.
joined = {}             # top net index -> [(slot, port, tile net index)]
joined_half = {}        # (slot, tile net index) -> (top net index, node offset)
junction = {}           # (slot, port) -> (top net index, junction node)
counter = 0
for net in top.nets:
    halves = []
    for words in net[2]:
        if words[0] != "*I" or words[-1] != arguments.cell:
            continue
        instance, _, port = words[1][1:].partition(":")
        slot = slot_of_instance[int(instance)]
        counter += 1
        junction[(slot, port)] = (net[0], JUNCTION_BASE + counter)
        if port not in port_net:
            continue            # a tile pin whose net the tile's SPEF does not hold
        halves.append((slot, port, port_net[port]))
        joined_half[(slot, port_net[port])] = (net[0], NODE_STEP * len(halves))
    if halves:
        joined[net[0]] = halves
unjoined_ports = sorted(set(port_net) - {port for slot, port, _ in
                                         (half for halves in joined.values() for half in halves)})

# ----------------------------------------------------------------------------
# Names of nodes
# ----------------------------------------------------------------------------

def top_node(token):
    """A node of a top net in the flat file."""
    if not token.startswith("*"):
        return token                            # a port of the top
    index, colon, rest = token[1:].partition(":")
    index = int(index)
    if index in slot_of_instance:
        slot = slot_of_instance[index]
        place = junction.get((slot, rest))
        if place is not None:
            return f"*{place[0]}:{place[1]}"
        # A tile pin whose top net the file does not hold, named by a
        # coupling capacitor of another net, is the port node of the tile's
        # own half.
        if rest in port_net:
            return f"*{base[slot] + port_net[rest]}:{JUNCTION_BASE}"
        fail(f"tile pin {token} of {arguments.top} on no net of either file")
    return token


def tile_node(token, slot):
    """A node of a tile net of instance slot in the flat file."""
    if not token.startswith("*"):
        place = junction.get((slot, token))
        if place is None:
            if token not in tile_ports:
                fail(f"node {token} of {arguments.tile} is no port")
            # A port that reaches nothing of the top stays a node of its own net.
            return f"*{base[slot] + port_net[token]}:{JUNCTION_BASE}"
        return f"*{place[0]}:{place[1]}"
    index, colon, rest = token[1:].partition(":")
    index = int(index)
    half = joined_half.get((slot, index))
    if half is not None and colon:
        return f"*{half[0]}:{half[1] + int(rest)}"
    return f"*{base[slot] + index}{colon}{rest}"


def write_net(stream, name, total, conns, caps, res):
    stream.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    stream.writelines(" ".join(words) + "\n" for words in conns)
    stream.write("*CAP\n")
    stream.writelines(f"{number} {' '.join(words)}\n" for number, words in enumerate(caps, 1))
    stream.write("*RES\n")
    stream.writelines(f"{number} {' '.join(words)}\n" for number, words in enumerate(res, 1))
    stream.write("*END\n")


def tile_parts(net, slot):
    """Connections, capacitors and resistors of a tile net in instance slot."""
    conns = []
    for words in net[2]:
        if words[0] == "*P":
            continue
        conns.append([words[0], tile_node(words[1], slot)] + words[2:])
    caps = [[tile_node(node, slot) for node in words[1:-1]] + [words[-1]] for words in net[3]]
    res = [[tile_node(words[1], slot), tile_node(words[2], slot), words[3]] for words in net[4]]
    return conns, caps, res


def write_tile(slot):
    """The tile's nets of one instance that join no top net, to a part file."""
    part = f"{arguments.output}.part{slot}"
    with open(part, "w") as stream:
        for net in tile.nets:
            if (slot, net[0]) in joined_half:
                continue
            conns, caps, res = tile_parts(net, slot)
            write_net(stream, f"*{base[slot] + net[0]}", net[1], conns, caps, res)
    return part


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

with ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    parts = list(pool.map(write_tile, range(len(instances))))

with open(arguments.output, "w") as stream:
    for line in top.header:
        stream.write(line + "\n")
    stream.write("\n*NAME_MAP\n")
    for index in sorted(top.names):
        stream.write(f"*{index} {top.names[index]}\n")
    for slot, instance in enumerate(instances):
        prefix = top.names[instance] + "/"
        for index in sorted(tile.names):
            stream.write(f"*{base[slot] + index} {prefix}{tile.names[index]}\n")
    stream.write("\n*PORTS\n")
    for line in top.ports:
        stream.write(line + "\n")

    for net in top.nets:
        conns = [[words[0], top_node(words[1])] + words[2:] for words in net[2]
                 if not (words[0] == "*I" and words[-1] == arguments.cell)]
        caps = [[top_node(node) for node in words[1:-1]] + [words[-1]] for words in net[3]]
        res = [[top_node(words[1]), top_node(words[2]), words[3]] for words in net[4]]
        total = net[1]
        for slot, port, index in joined.get(net[0], []):
            tile_conns, tile_caps, tile_res = tile_parts(tile_net_of[index], slot)
            conns += tile_conns
            caps += tile_caps
            res += tile_res
            total += tile_net_of[index][1]
        write_net(stream, f"*{net[0]}", total, conns, caps, res)

    for part in parts:
        with open(part) as source:
            while True:
                block = source.read(1 << 24)
                if not block:
                    break
                stream.write(block)

import os
for part in parts:
    os.remove(part)

halves = sum(len(value) for value in joined.values())
print(f"flat_spef: {len(instances)} tile instances, {len(top.nets)} top nets, {len(tile.nets)} tile nets each, "
      f"{halves} tile pins joined into {len(joined)} top nets"
      + (f", tile ports on no top net: {' '.join(unjoined_ports[:5])}" if unjoined_ports else ""))
print(f"flat_spef: wrote {arguments.output}")
