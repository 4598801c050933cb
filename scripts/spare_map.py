#!/usr/bin/env python3
"""Maps a logic change onto the spare cells of a routed level.

Reads the change (eco/*.logic), the level's final DEF and its LEFs, picks
for each gate a spare of a kind that can take its function in the cluster
nearest the logic that it joins, hangs the flip-flop on the nearest leaf of
the register tree and into a scan chain beside a neighbour on that leaf,
and writes the edits as a table (instance, pin, old net, new net) and as
commands for the layout tool.
"""

import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402

SPARE = re.compile(r"^spare_(?P<cluster>c\d+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)$")
NET_PREFIX = "eco15_"

# Kinds that can take each function: pin map and a penalty in microns, so
# that a spare of the function's own kind wins unless another is far nearer.
# Inputs left out of a pin map stay on their tie net.
CAPABLE = {
    "nand2": [("nand2", ("A", "B"), 0.0), ("aoi21", ("A1", "A2"), 6.0), ("oai21", ("A1", "B"), 6.0)],
    "nor2": [("nor2", ("A", "B"), 0.0), ("aoi21", (("A1", "A2"), "B"), 6.0)],
    "inv": [("inv", ("A",), 0.0), ("nor2", (("A", "B"),), 10.0), ("nand2", (("A", "B"),), 10.0)],
    "buf": [("buf", ("A",), 0.0)],
    "oai21": [("oai21", ("A1", "A2", "B"), 0.0)],
    "aoi21": [("aoi21", ("A1", "A2", "B"), 0.0)],
    "ao22": [("mux", ("A1", "A2", "B1", "B2"), 0.0)],
    "flop": [("flop", ("D",), 0.0)],
}
OUTPUT_PIN = {"flop": "QN"}
ARITY = {"nand2": 2, "nor2": 2, "inv": 1, "buf": 1, "oai21": 3, "aoi21": 3, "ao22": 4, "flop": 1}
SCAN_SIGNALS = ("scan_enable", "scan_previous")
# an input that stays on its tie net
TIED = "tied"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


class Gate:
    def __init__(self, kind, name, inputs, line):
        self.kind = kind
        self.name = name
        self.inputs = inputs
        self.line = line
        self.near = None
        self.spare = None
        self.pins = {}
        self.target = None


def read_logic(path):
    signals, gates, drives, first = {}, {}, [], []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            where = f"{path}:{number}"
            if words[0] == "signal" and len(words) >= 4 and words[2] == "=":
                if any("/" not in word for word in words[3:]):
                    fail(f"{where}: a signal names driving pins, INSTANCE/PIN")
                signals[words[1]] = words[3:]
            elif words[0] == "first" and len(words) > 1:
                first += words[1:]
            elif words[0] == "drive" and len(words) == 4 and words[2] == "=":
                drives.append((words[1], words[3], where))
            elif words[0] in ARITY and len(words) >= 4 and words[2] == "=":
                inputs = words[3:]
                gate = Gate(words[0], words[1], inputs, where)
                if len(inputs) > 2 and inputs[-2] == "near":
                    gate.inputs, gate.near = inputs[:-2], inputs[-1]
                if words[0] == "flop" and gate.near is None:
                    fail(f"{where}: flop NAME = D near INSTANCE")
                if len(gate.inputs) != ARITY[words[0]]:
                    fail(f"{where}: {words[0]} takes {ARITY[words[0]]} inputs")
                if gate.name in gates or gate.name in signals:
                    fail(f"{where}: {gate.name} is defined twice")
                gates[gate.name] = gate
            else:
                fail(f"{where}: unread line: {line}")
    flops = [gate for gate in gates.values() if gate.kind == "flop"]
    if len(flops) != 1:
        fail(f"{path}: exactly one flop expected, found {len(flops)}")
    for gate in gates.values():
        for name in gate.inputs:
            if name not in gates and name not in signals and name not in SCAN_SIGNALS and name != TIED:
                fail(f"{gate.line}: {name} is neither a signal nor a gate")
    for pin, name, where in drives:
        if name not in gates:
            fail(f"{where}: {name} is not a gate")
    for name in first:
        if name not in gates:
            fail(f"{path}: first names {name}, which is not a gate")
    return signals, gates, drives, first


def read_wire_layers(path):
    """Routing layers and vias of every regular net, from the NETS section."""
    layers = {}
    current = None
    inside = False
    with def_reader.open_text(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("- "):
                current = line.split()[1]
                layers[current] = set()
            if current is None:
                continue
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)", line):
                layers[current].add(match.group(1))
            for match in re.finditer(r"\)\s+(\w*VIA\w*|\w*via\w*)", line):
                layers[current].add(match.group(1))
    return layers


class Level:
    def __init__(self, def_path, lefs):
        self.layout = def_reader.read_def(def_path)
        self.masters, _ = def_reader.read_lefs(lefs)
        self.net_of = {}
        for net, connections in self.layout.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def centre(self, instance):
        if instance not in self.layout.components:
            fail(f"no instance {instance} in the layout")
        cell, location, orient = self.layout.components[instance]
        if location is None:
            fail(f"{instance} is not placed")
        master = self.masters[cell]
        width, height = master.width, master.height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return location[0] + width / 2.0, location[1] + height / 2.0

    def pin_net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            fail(f"{instance}/{pin} is on no net")
        return net


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def spares_of(level):
    spares = {}
    for name in level.layout.components:
        match = SPARE.match(name)
        if match and match.group("kind") != "tie":
            spares[name] = (match.group("kind"), match.group("cluster"), level.centre(name))
    if not spares:
        fail("the layout has no spare cells")
    return spares


def place_targets(level, signals, gates, drives, placed):
    """Each unplaced gate at the mean of what it joins, by relaxation."""
    fixed = {name: level.centre(pins[0].split("/")[0]) for name, pins in signals.items()}
    fixed.update({name: gate.target for name, gate in gates.items() if name in placed})
    links = {name: [] for name in gates}
    for gate in gates.values():
        for name in gate.inputs:
            if name == TIED:
                continue
            links[gate.name].append(name)
            if name in gates:
                links[name].append(gate.name)
        if gate.near:
            links[gate.name] += [("near", gate.near)] * 3
    for pin, name, _ in drives:
        links[name].append(("pin", pin.split("/")[0]))
    estimate = {name: mean(list(fixed.values())) for name in gates if name not in placed}
    for _ in range(60):
        for name in estimate:
            points = []
            for link in links[name]:
                if isinstance(link, tuple):
                    points.append(level.centre(link[1]))
                elif link in fixed:
                    points.append(fixed[link])
                elif link in estimate:
                    points.append(estimate[link])
            if points:
                estimate[name] = mean(points)
    for name, point in estimate.items():
        gates[name].target = point


def choose_spares(level, signals, gates, drives, first, spares):
    """The flop, then the gates named first in their order, then the rest by
    least distance, each round after the targets move to what is placed."""
    free = dict(spares)
    placed = set()
    order = sorted(gates.values(), key=lambda gate: gate.line)
    while len(placed) < len(gates):
        place_targets(level, signals, gates, drives, placed)
        pending = [gate for gate in order if gate.name not in placed]
        flops = [gate for gate in pending if gate.kind == "flop"]
        waiting = [gates[name] for name in first if name not in placed]
        best = None
        for gate in flops[:1] or waiting[:1] or pending:
            for kind, pins, penalty in CAPABLE[gate.kind]:
                for name, (spare_kind, cluster, centre) in free.items():
                    if spare_kind != kind:
                        continue
                    cost = distance(gate.target, centre) + penalty
                    if best is None or cost < best[0]:
                        best = (cost, gate, name, pins)
        if best is None:
            fail("no spare left for " + ", ".join(gate.name for gate in pending))
        _, gate, name, pins = best
        gate.spare = name
        gate.target = free[name][2]
        for pin, signal in zip(pins, gate.inputs):
            if signal == TIED:
                continue
            for each in (pin if isinstance(pin, tuple) else (pin,)):
                gate.pins[each] = signal
        del free[name]
        placed.add(gate.name)
    return free


def scan_neighbour(level, flop, allowed):
    """Leaf net, neighbour on it and the chain link that the flop cuts into."""
    here = flop.target
    leaves = {}
    for (instance, pin), net in level.net_of.items():
        if pin == "CLK" and net.startswith("clknet_leaf") and level.layout.components[instance][0].startswith("SDFH"):
            leaves.setdefault(net, []).append(instance)
    candidates = []
    for net, sinks in leaves.items():
        for instance in sinks:
            link = level.net_of.get((instance, "QN"))
            if link is None:
                continue
            following = [(i, p) for i, p in level.layout.nets[link] if p == "SI"]
            if len(following) != 1:
                continue
            if not allowed(link):
                continue
            candidates.append((distance(here, level.centre(instance)), net, instance, link, following[0][0]))
    if not candidates:
        fail("no scan neighbour on a leaf of the register tree")
    candidates.sort()
    _, leaf, neighbour, link, following = candidates[0]
    return leaf, neighbour, link, following


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers and vias the change may use")
    parser.add_argument("--long", type=float, default=60.0, help="new net length that takes a spare buffer, um")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    signals, gates, drives, first = read_logic(args.logic)
    level = Level(args.def_path, args.lefs)
    wire_layers = read_wire_layers(args.def_path)
    allowed_layers = set(args.layers)

    def allowed(net):
        return wire_layers.get(net, set()) <= allowed_layers

    # Of the pins that drive one signal, the first whose net has no wire
    # outside the change's layers: a branch to a net on higher layers lands
    # on them.
    nets = {}
    for name, pins in signals.items():
        choices = [level.pin_net(*pin.rsplit("/", 1)) for pin in pins]
        nets[name] = next((net for net in choices if allowed(net)), choices[0])
    spares = spares_of(level)
    free = choose_spares(level, signals, gates, drives, first, spares)

    flop = next(gate for gate in gates.values() if gate.kind == "flop")
    leaf, neighbour, link, following = scan_neighbour(level, flop, allowed)
    # any scan enable net serves; the nearest with wires in the change's layers
    enables = sorted((distance(flop.target, level.centre(instance)), net)
                     for (instance, pin), net in level.net_of.items()
                     if pin == "SE" and level.layout.components[instance][0].startswith("SDFH"))
    nets["scan_enable"] = next((net for _, net in enables if allowed(net)), level.pin_net(neighbour, "SE"))
    nets["scan_previous"] = link
    for name in gates:
        nets[name] = NET_PREFIX + name

    # long new nets take a spare buffer near the far end
    buffers = []
    for gate in list(gates.values()):
        loads = [g for g in gates.values() if gate.name in g.inputs]
        if not loads:
            continue
        far = max(loads, key=lambda g: distance(gate.target, g.target))
        length = distance(gate.target, far.target)
        if length <= args.long:
            continue
        point = ((gate.target[0] + 2 * far.target[0]) / 3, (gate.target[1] + 2 * far.target[1]) / 3)
        choice = min((n for n, s in free.items() if s[0] == "buf"), key=lambda n: distance(point, free[n][2]), default=None)
        if choice is None:
            fail(f"no spare buffer left for {gate.name} ({length:.1f} um)")
        name = gate.name + "_far"
        repeater = Gate("buf", name, [gate.name], gate.line)
        repeater.spare, repeater.target, repeater.pins = choice, free[choice][2], {"A": gate.name}
        del free[choice]
        for pin, signal in far.pins.items():
            if signal == gate.name:
                far.pins[pin] = name
        far.inputs = [name if s == gate.name else s for s in far.inputs]
        gates[name] = repeater
        nets[name] = NET_PREFIX + name
        buffers.append((gate.name, far.name, length, choice))

    # edits: spare inputs and outputs, base pins moved, the flop's clock and chain
    edits = []
    for gate in gates.values():
        for pin, signal in sorted(gate.pins.items()):
            edits.append((gate.spare, pin, level.pin_net(gate.spare, pin), nets[signal], "spare input"))
        output = OUTPUT_PIN.get(gate.kind, "Y")
        old = level.net_of.get((gate.spare, output), "-")
        edits.append((gate.spare, output, old, nets[gate.name], "spare output"))
    edits.append((flop.spare, "CLK", level.pin_net(flop.spare, "CLK"), leaf, "clock from the nearest register leaf"))
    edits.append((following, "SI", link, nets[flop.name], f"scan chain: after {neighbour}"))
    for pin, name, _ in drives:
        instance, pin_name = pin.rsplit("/", 1)
        edits.append((instance, pin_name, level.pin_net(instance, pin_name), nets[name], "base pin to new logic"))

    # a net that loses a pin is routed again whole, so its wires must lie in
    # the layers that the change may use
    losing = sorted({old for _, _, old, _, _ in edits if old != "-"})
    for net in losing:
        if not allowed(net):
            fail(f"net {net} loses a pin but has wires on {sorted(wire_layers[net] - allowed_layers)}")

    with open(args.edits, "w") as handle:
        handle.write(f"# Edits of the metal-only change, written by scripts/spare_map.py from {args.logic}\n")
        handle.write("# instance pin old_net new_net reason\n")
        for instance, pin, old, new, reason in edits:
            handle.write(f"{instance} {pin} {old} {new} {reason}\n")

    with open(args.tcl, "w") as handle:
        handle.write(f"# written by scripts/spare_map.py from {args.logic}\n")
        for instance, pin, old, new, reason in edits:
            handle.write(f"eco_connect {{{instance}}} {pin} {{{old}}} {{{new}}}\n")

    with open(args.report, "w") as handle:
        handle.write(f"# Spares used by {args.logic}, written by scripts/spare_map.py\n")
        handle.write("# gate function spare cluster x_um y_um\n")
        for gate in gates.values():
            kind, cluster, centre = spares[gate.spare]
            handle.write(f"{gate.name} {gate.kind} {gate.spare} {cluster} {centre[0]:.2f} {centre[1]:.2f}\n")
        handle.write(f"# flop clock {leaf}, scan after {neighbour} (link {link}, next {following}), enable {nets['scan_enable']}\n")
        for source, load, length, spare in buffers:
            handle.write(f"# buffer {spare} on {source} to {load}, {length:.1f} um\n")
        handle.write(f"# nets losing a pin, routed again whole: {' '.join(losing)}\n")
    print(f"{len(gates)} spares, {len(edits)} edits, {len(losing)} nets losing a pin")


if __name__ == "__main__":
    main()
