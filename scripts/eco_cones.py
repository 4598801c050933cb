#!/usr/bin/env python3
"""Changed logic cones between the frozen and the patched synthesized top, as a patch for the layout."""

import argparse
import gzip
import json
import random
import re
import sys

RANDOM_VECTORS = 4096
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[\d+:\d+\]\s+)?(.+);\s*$")


def read_directions(libraries, functions=None):
    outputs = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                if "cell" not in line and "pin" not in line and "bus" not in line and "direction" not in line and "function" not in line:
                    continue
                found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(re.sub(r"\[\d+\]$", "", pin))
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and functions is not None and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return outputs


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def expand_bus(declaration, names):
    ports = []
    for name in [clean(part) for part in names.split(",") if part.strip()]:
        if declaration:
            high, low = [int(value) for value in re.findall(r"\d+", declaration)]
            step = 1 if high >= low else -1
            ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
        else:
            ports.append(name)
    return ports


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        self.output_table = outputs
        statement = ""
        current = None
        with open(path) as text:
            for line in text:
                line = re.sub(r"/\*.*?\*/", "", line)
                found = DECLARATION.match(line)
                if found and current is None:
                    kind, bus, names = found.groups()
                    if kind == "input":
                        self.inputs.update(expand_bus(bus, names))
                    elif kind == "output":
                        self.outputs.update(expand_bus(bus, names))
                    continue
                found = INSTANCE.match(line)
                if found and current is None:
                    master, name = found.groups()
                    current = (master, clean(name), {})
                    continue
                if current is not None:
                    connection = CONNECTION.match(line)
                    if connection:
                        pin, value = connection.groups()
                        value = value.strip()
                        if value.startswith("{"):
                            bits = [clean(bit) for bit in value.strip("{} ").split(",")]
                            for index, bit in enumerate(bits):
                                current[2][f"{pin}[{len(bits) - 1 - index}]"] = bit
                        else:
                            current[2][pin] = clean(value)
                    if line.strip().startswith(");"):
                        master, name, pins = current
                        self.cells[name] = (master, pins)
                        current = None
        for name, (master, pins) in self.cells.items():
            cell_outputs = outputs.get(master)
            if cell_outputs is None:
                sys.exit(f"eco_cones.py: no Liberty view of {master}")
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in cell_outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def output_pins(self, name):
        return self.output_table[self.cells[name][0]]

    def is_output(self, name, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.output_pins(name)

    def is_logic(self, name):
        master = self.cells[name][0]
        return master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) \
            and not SEQUENTIAL.match(master) and not TIE.match(master)


def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def signatures(netlist):
    """A structural signature of every net: its driver and, through logic, its whole cone."""
    memo = {}

    def boundary(net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net[-1])
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        master = netlist.cells[name][0]
        if TIE.match(master):
            return ("constant", "1" if master.startswith("TIEHI") else "0")
        if not netlist.is_logic(name):
            return ("cell", base_name(name), pin)
        return None

    def inputs_of(net):
        name, out_pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        return master, out_pin, [(pin, source) for pin, source in sorted(pins.items())
                                 if not netlist.is_output(name, pin)]

    def signature(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            fixed = boundary(current)
            if fixed is not None:
                memo[current] = fixed
                stack.pop()
                continue
            master, out_pin, inputs = inputs_of(current)
            pending = [source for _, source in inputs if source not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = ("logic", master.split("_ASAP7")[0], out_pin,
                             hash(tuple((pin, memo[source]) for pin, source in inputs)))
            stack.pop()
        return memo[net]

    return signature


def simulate(netlist, functions, leaf_value, width):
    """Values of every net over width vectors, as integers, from the cells' Liberty functions."""
    mask = (1 << width) - 1
    values = {}
    compiled = {}

    def function_of(master, pin):
        key = (master, pin)
        if key not in compiled:
            text = functions.get(master, {}).get(pin)
            if text is None:
                sys.exit(f"eco_cones.py: no function for {master}/{pin}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            compiled[key] = compile(expression, f"{master}/{pin}", "eval")
        return compiled[key]

    def boundary_key(net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net[-1])
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        master = netlist.cells[name][0]
        if TIE.match(master):
            return ("constant", "1" if master.startswith("TIEHI") else "0")
        if not netlist.is_logic(name):
            return ("cell", base_name(name), pin)
        return None

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = boundary_key(current)
            if key is not None:
                values[current] = leaf_value(key) & mask
                stack.pop()
                continue
            name, out_pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            inputs = {pin: source for pin, source in pins.items() if not netlist.is_output(name, pin)}
            pending = [source for source in inputs.values() if source not in values]
            if pending:
                stack.extend(pending)
                continue
            scope = {pin: values[source] for pin, source in inputs.items()}
            values[current] = eval(function_of(master, out_pin), {}, scope) & mask
            stack.pop()
        return values[net]

    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--layout", required=True, help="the routed netlist of the frozen layout")
    parser.add_argument("--match", choices=["structure", "function"], default="structure")
    parser.add_argument("--witnesses", help="the equivalence check's report, whose witnesses join the random vectors")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    functions = {}
    outputs = read_directions(arguments.libs, functions)
    old = Netlist(arguments.old, outputs)
    new = Netlist(arguments.new, outputs)
    old_signature = signatures(old)
    new_signature = signatures(new)

    # Frozen nets can be reused only where their driver is still in the
    # layout, which repairs may have rebuilt.
    placed = set()
    with open(arguments.layout) as layout:
        for line in layout:
            found = INSTANCE.match(line) or re.match(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(", line)
            if found:
                placed.add(clean(found.group(2)))

    def in_layout(net):
        driver = old.driver[net]
        return driver[0] == "port" or driver[0] in placed

    # old nets by signature, for reuse of unchanged logic
    old_by_signature = {}
    for net in old.driver:
        if in_layout(net):
            old_by_signature.setdefault(old_signature(net), net)

    # With functional matching a net of the patched cones reuses any frozen
    # net with the same values over random vectors and over the witnesses of
    # the equivalence check, which set up each changed register's new case.
    # Constant nets are matched by structure alone. The ECO's netlist is
    # proved against the patched RTL afterwards, which catches a false match.
    if arguments.match == "function":
        random_generator = random.Random(13)
        witnesses = []
        if arguments.witnesses:
            report = json.load(open(arguments.witnesses))
            witnesses = [entry["leaves"] for entry in report["diagnosis"]["failing"]]
        width = RANDOM_VECTORS + 2 * len(witnesses)
        leaves = {}

        def leaf_value(key):
            if key not in leaves:
                if key[0] == "constant":
                    leaves[key] = (1 << width) - 1 if key[1] == "1" else 0
                else:
                    leaves[key] = random_generator.getrandbits(width)
            return leaves[key]

        # A witness names a register by its output, whose polarity against
        # the cell's QN pin the report does not give: each witness is taken
        # both ways.
        for index, witness in enumerate(witnesses):
            for inverted in (0, 1):
                bit = 1 << (RANDOM_VECTORS + 2 * index + inverted)
                for name, level in witness.items():
                    if name.endswith(":q"):
                        key = ("cell", base_name(name[:-2]), "QN")
                        level ^= inverted
                    else:
                        key = ("port", name)
                    current = leaf_value(key)
                    leaves[key] = (current | bit) if level else (current & ~bit)
        old_value = simulate(old, functions, leaf_value, width)
        new_value = simulate(new, functions, leaf_value, width)
        full = (1 << width) - 1
        old_by_value = {}
        for net in old.driver:
            found = old_value(net)
            if found not in (0, full) and in_layout(net):
                old_by_value.setdefault(found, net)

    old_by_base = {}
    for name in old.cells:
        old_by_base.setdefault(base_name(name), name)

    # Endpoints whose function differs, as the equivalence check lists them:
    # a register's data input, or an output port.
    changed = []
    with open(arguments.points) as listing:
        for line in listing:
            point = line.strip()
            if not point:
                continue
            name, _, kind = point.rpartition(":")
            if name in new.outputs and kind in ("", "output"):
                changed.append(("port", name, name))
                continue
            if kind != "data" or name not in new.cells:
                sys.exit(f"eco_cones.py: cannot place the changed point {point}")
            old_name = old_by_base.get(base_name(name))
            if old_name is None:
                sys.exit(f"eco_cones.py: {name} has no counterpart in the frozen netlist")
            changed.append((old_name, "D", new.cells[name][1]["D"]))
    if not changed:
        sys.exit("eco_cones.py: the equivalence check lists no changed point")

    # whole changed cones, and the part of them that the frozen logic lacks
    cone = set()
    created = []
    created_set = set()
    reused = {}
    stack = [net for _, _, net in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or not new.is_logic(driver[0]):
            continue
        cone.add(driver[0])
        for pin, source in new.cells[driver[0]][1].items():
            if not new.is_output(driver[0], pin):
                stack.append(source)
    matched_by_function = 0
    stack = [net for _, _, net in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = new_signature(net)
        if signature in old_by_signature:
            reused[net] = old_by_signature[signature]
            continue
        if arguments.match == "function" and new_value(net) in old_by_value:
            reused[net] = old_by_value[new_value(net)]
            matched_by_function += 1
            continue
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or not new.is_logic(driver[0]):
            sys.exit(f"eco_cones.py: {net} ({signature}) has no counterpart in the frozen netlist")
        cell = driver[0]
        if cell not in created_set:
            created_set.add(cell)
            created.append(cell)
            for pin, source in new.cells[cell][1].items():
                if not new.is_output(cell, pin):
                    stack.append(source)

    def reference(net):
        """How the layout finds a net: by its frozen driver's pin, a port or a constant."""
        if net in reused:
            old_net = reused[net]
            if old_net in ("1'b1", "1'b0"):
                return ["constant", old_net[-1]]
            name, pin = old.driver[old_net]
            if name == "port":
                return ["port", pin]
            return ["pin", name, pin]
        return ["new", arguments.prefix + net.replace("[", "_").replace("]", "_").replace(".", "_")]

    def tcl_word(items):
        return "{" + " ".join("{" + item + "}" for item in items) + "}"

    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# generated by scripts/eco_cones.py from {arguments.old} and {arguments.new}\n")
        tcl.write("set eco_cells {\n")
        for cell in created:
            master, pins = new.cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                connections.append(pin + " " + tcl_word(reference(net)))
            tcl.write(f"  {{{{{arguments.prefix}{cell.strip('_')}}} {master} {{{' '.join('{' + c + '}' for c in connections)}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_endpoints {\n")
        for name, pin, net in changed:
            tcl.write(f"  {{{{{name}}} {pin} {tcl_word(reference(net))}}}\n")
        tcl.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"changed endpoints {len(changed)}\n")
        report.write(f"changed cone cells {len(cone)}\n")
        report.write(f"cells to add {len(created)}\n")
        report.write(f"nets matched by function {matched_by_function}\n")
        registers = sorted({base_name(name) for name, _, _ in changed})
        report.write("endpoints " + " ".join(f"{name}/{pin}" for name, pin, _ in changed) + "\n")
    print(f"eco_cones.py: {len(changed)} changed endpoints, {len(cone)} cells in their cones, {len(created)} to add")


if __name__ == "__main__":
    main()
