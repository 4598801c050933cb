#!/usr/bin/env python3
"""Coupled glitch peaks on the reset, test, MBIST and clock nets of one level."""

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

BUFFER_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
SEQUENTIAL_CELLS = re.compile(r"^(DFF|SDF|ICG|ASYNC|DHL|DLL|fake)")
MBIST_NAMES = re.compile(r"start_request|status_done|status_result")
RESET_PORTS = ("rst_n", "jtag_trst_n")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Parasitics

class Parasitics:
    """Nets of a SPEF with their pins, ground capacitance and couplings, in fF"""

    def __init__(self, path):
        self.names = {}
        self.ground = defaultdict(float)
        self.wire_resistance = defaultdict(float)
        self.raw_couplings = defaultdict(list)
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.instance_cell = {}
        self.instance_outputs = defaultdict(list)
        self.read(path)
        self.couplings = {net: self.resolve(net, items) for net, items in self.raw_couplings.items()}

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            return plain(self.names.get(token, token))
        return plain(token)

    def node_net(self, node):
        """Net of a node: a port, an internal node (net:number) or a pin (instance:pin)"""
        head, _, tail = node.rpartition(":")
        if not head:
            return self.name(tail)
        if tail.isdigit():
            return self.name(head)
        return self.pin_net.get((self.name(head), tail))

    def read(self, path):
        scale = 1000.0
        ohms = 1.0
        section = None
        net = None
        with open(path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*C_UNIT":
                    scale = {"PF": 1000.0, "FF": 1.0}[words[2].upper()] * float(words[1])
                elif key == "*R_UNIT":
                    ohms = {"KOHM": 1000.0, "OHM": 1.0}[words[2].upper()] * float(words[1])
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*D_NET":
                    net = self.name(words[1])
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    net = None
                    section = None
                elif section == "names" and len(words) == 2 and key.startswith("*"):
                    self.names[key] = words[1]
                elif section == "*CONN" and key == "*P":
                    self.ports[plain(words[1])] = words[2]
                    if words[2] == "I":
                        self.driver[net] = ("port", plain(words[1]), None)
                elif section == "*CONN" and key == "*I":
                    instance, _, pin = words[1].rpartition(":")
                    instance = self.name(instance)
                    cell = words[words.index("*D") + 1] if "*D" in words else None
                    self.instance_cell[instance] = cell
                    self.pin_net[(instance, pin)] = net
                    if words[2] == "O":
                        self.driver[net] = (instance, pin, cell)
                        self.instance_outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, pin, cell))
                elif section == "*CAP" and len(words) == 3:
                    self.ground[net] += float(words[2]) * scale
                elif section == "*CAP" and len(words) == 4:
                    self.raw_couplings[net].append((words[1], words[2], float(words[3]) * scale))
                elif section == "*CAP":
                    raise Failure(f"unparsed capacitance line {number} of {path}: {line.strip()}")
                elif section == "*RES" and len(words) == 4:
                    self.wire_resistance[net] += float(words[3]) * ohms / 1000.0
                elif section == "*RES":
                    raise Failure(f"unparsed resistance line {number} of {path}: {line.strip()}")

    def resolve(self, net, items):
        by_aggressor = defaultdict(float)
        for first, second, value in items:
            nets = [self.node_net(first), self.node_net(second)]
            others = [other for other in nets if other != net]
            if len(others) != 1 or others[0] is None:
                raise Failure(f"coupling {first} {second} of {net} does not join it to one other net")
            by_aggressor[others[0]] += value
        return dict(by_aggressor)

    def outputs_of(self, instance):
        return self.instance_outputs.get(instance, [])


# Liberty

class Liberty:
    """Cells of a corner's Liberty files, parsed only when asked for"""

    def __init__(self, paths):
        self.texts = []
        self.cells = {}
        self.templates = {}
        self.supply = None
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                text = source.read()
            text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
            index = len(self.texts)
            self.texts.append(text)
            for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
                self.cells.setdefault(match.group(1), (index, match.end()))
            for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
                self.templates[(index, match.group(1))] = match.group(2)
            voltage = re.search(r'voltage_map\s*\(\s*"?VDD"?\s*,\s*([0-9.]+)\s*\)', text)
            if voltage and self.supply is None:
                self.supply = float(voltage.group(1))
        self.parsed = {}

    @staticmethod
    def body(text, start):
        """Text of the group whose opening brace ends just before start"""
        depth = 1
        for brace in re.compile(r"[{}]").finditer(text, start):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                return text[start:brace.start()]
        raise Failure("unbalanced braces in a Liberty file")

    def cell(self, name):
        if name not in self.parsed:
            if name not in self.cells:
                self.parsed[name] = None
            else:
                index, start = self.cells[name]
                self.parsed[name] = (index, self.body(self.texts[index], start))
        return self.parsed[name]

    def pins(self, name):
        found = self.cell(name)
        if found is None:
            return None, {}
        index, text = found
        pins = {}
        for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            pins[match.group(1)] = self.body(text, match.end())
        return index, pins

    def input_capacitance(self, cell, pin):
        _, pins = self.pins(cell)
        found = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pins.get(pin, ""))
        return float(found.group(1)) if found else None

    def holding_resistance(self, cell, pin):
        """Largest slope of delay against load at the smallest input slew, over ln 2, in kOhm"""
        index, pins = self.pins(cell)
        text = pins.get(pin)
        if text is None:
            return None
        slopes = []
        for match in re.finditer(r'\b(cell_rise|cell_fall)\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            table = self.body(text, match.end())
            template = self.templates.get((index, match.group(2)), "")
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", template))
            indices = {key: [float(v) for v in re.split(r"[,\s]+", value.strip()) if v]
                       for source in (template, table)
                       for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', source)}
            rows = [[float(v) for v in re.split(r"[,\s]+", row.strip()) if v]
                    for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))]
            if variables.get("variable_2") == "total_output_net_capacitance" and len(indices.get("index_2", [])) >= 2:
                loads, values = indices["index_2"], rows[0]
            elif variables.get("variable_1") == "total_output_net_capacitance" and len(indices.get("index_1", [])) >= 2:
                loads = indices["index_1"]
                values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            else:
                continue
            if len(values) >= 2 and loads[1] > loads[0]:
                slopes.append((values[1] - values[0]) / (loads[1] - loads[0]))
        if not slopes:
            return None
        return max(slopes) / math.log(2)


# Victims

def buffer_tree(parasitics, start):
    """The net and every net reached from it through buffers and inverters"""
    seen = []
    todo = [start]
    while todo:
        net = todo.pop()
        if net in seen or net is None:
            continue
        seen.append(net)
        for instance, _, cell in parasitics.loads.get(net, []):
            if cell and BUFFER_CELLS.match(cell):
                todo.extend(parasitics.outputs_of(instance))
    return seen


def victims(parasitics, clock_nets):
    kinds = {}

    def mark(nets, kind):
        for net in nets:
            kinds.setdefault(net, kind)

    for port in RESET_PORTS:
        if port in parasitics.ports:
            mark(buffer_tree(parasitics, port), "reset")

    # the synchronizers' stages, and behind the last stage the test mux and its tree
    for instance in sorted(parasitics.instance_cell):
        if "reset_sync." not in instance:
            continue
        for net in parasitics.outputs_of(instance):
            mark([net], "reset")
            if "stage_second" not in instance:
                continue
            mark(buffer_tree(parasitics, net), "reset")
            for load, _, cell in parasitics.loads.get(net, []):
                if cell and not SEQUENTIAL_CELLS.match(cell) and "reset_sync" not in load:
                    for output in parasitics.outputs_of(load):
                        mark(buffer_tree(parasitics, output), "reset")

    for port, kind in (("scan_en", "scan enable"), ("test_mode", "test mode")):
        if port in parasitics.ports:
            mark(buffer_tree(parasitics, port), kind)

    for net, (instance, pin, cell) in parasitics.driver.items():
        if MBIST_NAMES.search(net) or MBIST_NAMES.search(instance):
            mark([net], "mbist")
    if "bist_run" in parasitics.ports:
        mark(buffer_tree(parasitics, "bist_run"), "mbist")
    for net, loads in parasitics.loads.items():
        if any(pin == "bist_run" for _, pin, _ in loads):
            mark([net], "mbist")

    mark(sorted(net for net in clock_nets if net in parasitics.driver), "clock")
    return kinds


# Transitions

def read_slews(paths):
    """Fastest transition of each net over the sessions, in ps, and the clock nets"""
    fastest = {}
    clocks = set()
    for path in paths:
        with open(path) as source:
            lines = [line.split() for line in source if line.strip()]
        if not lines or lines[-1] != ["#", "complete"]:
            raise Failure(f"the timing session did not finish ({path})")
        for words in lines[:-1]:
            if len(words) != 3 or words[2] not in ("clock", "data"):
                raise Failure(f"unparsed line '{' '.join(words)}' in {path}")
            net = plain(words[0])
            if words[2] == "clock":
                clocks.add(net)
            if words[1] == "-":
                continue
            try:
                slew = float(words[1])
            except ValueError:
                raise Failure(f"unparsed line '{' '.join(words)}' in {path}")
            fastest[net] = min(slew, fastest.get(net, slew))
    return fastest, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the corner")
    parser.add_argument("--slews", nargs="+", required=True, help="net transitions of each mode's session")
    parser.add_argument("--port-cell", default="BUFx4_ASAP7_75t_R", help="driving cell of the level's input ports")
    parser.add_argument("--port-pin", default="Y")
    parser.add_argument("--limit", type=float, default=0.20, help="largest peak as a share of the supply")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()
    label = f"{args.level} {args.corner}"

    try:
        fastest, clock_nets = read_slews(args.slews)
        parasitics = Parasitics(args.spef)
        liberty = Liberty(args.libs)
    except (Failure, OSError) as error:
        print(f"FAIL {label}: {error}")
        sys.exit(1)
    if liberty.supply is None:
        print(f"FAIL {label}: no voltage_map for VDD in the Liberty files")
        sys.exit(1)
    supply = liberty.supply
    # A net that the sessions saw no transition on takes the level's fastest.
    fallback = min(fastest.values())

    failures = 0
    rows = []
    for victim, kind in sorted(victims(parasitics, clock_nets).items()):
        couplings = parasitics.couplings.get(victim, {})
        driver = parasitics.driver.get(victim)
        if driver is None:
            print(f"FAIL {label} {victim} ({kind}): no driver in the parasitics")
            failures += 1
            continue
        instance, pin, cell = driver
        if instance == "port":
            cell, pin = args.port_cell, args.port_pin
        # A tie cell has no delay table, so it holds its net as the weakest inverter would.
        if cell and cell.startswith("TIE"):
            cell, pin = re.sub(r"^TIE(HI|LO)x1", "INVx1", cell), "Y"
        resistance = liberty.holding_resistance(cell, pin)
        if resistance is None:
            print(f"FAIL {label} {victim} ({kind}): no delay table of {cell}/{pin} in the Liberty files")
            failures += 1
            continue
        # The far end of a long net holds through its wire as well, so the
        # whole wire resistance is added to the driver's.
        resistance += parasitics.wire_resistance.get(victim, 0.0)
        pin_load = 0.0
        for _, load_pin, load_cell in parasitics.loads.get(victim, []):
            value = liberty.input_capacitance(load_cell, load_pin) if load_cell else None
            pin_load += value or 0.0
        ground = parasitics.ground.get(victim, 0.0) + pin_load
        total_coupling = sum(couplings.values())
        sharing = supply * total_coupling / (ground + total_coupling) if total_coupling else 0.0
        rate = sum(value / fastest.get(aggressor, fallback) for aggressor, value in couplings.items())
        devgan = supply * resistance * rate
        peak = min(sharing, devgan)
        worst = max(couplings, key=couplings.get) if couplings else "-"
        rows.append((peak, victim, kind, cell, resistance, ground, total_coupling, len(couplings), worst,
                     fastest.get(worst, fallback) if couplings else 0.0, sharing, devgan))

    if not rows:
        print(f"FAIL {label}: no reset, test, MBIST or clock net found in {args.spef}")
        sys.exit(1)
    rows.sort(reverse=True)
    limit = args.limit * supply
    aggressors = {aggressor for row in rows for aggressor in parasitics.couplings.get(row[1], {})}
    unseen = len([aggressor for aggressor in aggressors if aggressor not in fastest])
    print(f"{label}: {len(rows)} nets, supply {supply:.2f} V, limit {1000 * limit:.0f} mV")
    print(f"NOTE {label} {unseen} of {len(aggressors)} aggressors had no transition in any mode "
          f"and take the fastest, {fallback:.1f} ps")
    print(f"{'peak mV':>8} {'share':>6} {'kind':<11} {'net':<36} {'holder':<22} {'Rh kOhm':>7} {'Cg fF':>7} "
          f"{'Cc fF':>7} {'aggr':>4}  {'largest aggressor':<30} {'tr ps':>6} {'share mV':>8} {'Devgan mV':>9}")
    for row in rows[:args.rows]:
        peak, victim, kind, cell, resistance, ground, coupling, count, worst, slew, sharing, devgan = row
        print(f"{1000 * peak:8.1f} {peak / supply:6.1%} {kind:<11} {victim[:36]:<36} {cell[:22]:<22} {resistance:7.2f} "
              f"{ground:7.2f} {coupling:7.2f} {count:4d}  {worst[:30]:<30} {slew:6.1f} {1000 * sharing:8.1f} {1000 * devgan:9.1f}")
    for row in rows:
        if row[0] > limit:
            failures += 1
            print(f"FAIL {label} {row[1]} ({row[2]}): peak {1000 * row[0]:.1f} mV, {row[0] / supply:.1%} "
                  f"of the supply (at most {args.limit:.0%})")
    print(f"glitch {label}: {len(rows) - sum(1 for row in rows if row[0] > limit)} of {len(rows)} nets within "
          f"{args.limit:.0%}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
