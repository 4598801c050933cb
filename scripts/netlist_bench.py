"""Netlist copies, port lists and argument files for gate-level benches."""

import json
import os
import re
import sys

# The kit ships behavioural models of its RVT cells only. LVT and SLVT
# cells have the same function, so the simulation copy names the RVT twin.
VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def simulation_copy(netlist, folder):
    """Writes the netlist with every cell on its RVT model, returns the path."""
    text = VT_SUFFIX.sub(r"\1_R", read_text(netlist))
    os.makedirs(folder, exist_ok=True)
    first = re.search(r"^module\s+(\w+)", text, re.MULTILINE)
    name = first.group(1) if first else "netlist"
    path = os.path.join(folder, f"{name}.v")
    with open(path, "w") as handle:
        handle.write(text)
    return os.path.abspath(path)


def module_ports(netlist, module):
    """Ports of one module of a netlist as (direction, name, width) tuples."""
    text = read_text(netlist)
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.MULTILINE)
    if not start:
        fail(f"no module {module} in {netlist}")
    end = text.find("endmodule", start.end())
    ports = []
    for line in text[start.end():end].splitlines():
        match = PORT.match(line)
        if match:
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports.append((direction, name, width))
    if not ports:
        fail(f"module {module} in {netlist} has no ports")
    return ports


def count_cells(netlist, pattern):
    """Instances whose cell name matches a regular expression."""
    cell = re.compile(rf"^\s*({pattern})\s+\S+\s*\(", re.MULTILINE)
    return len(cell.findall(read_text(netlist)))


def write_arguments(folder, files):
    """Argument file for the simulator: one source a line."""
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")


def declarations(ports, values):
    """Bench signals for every port: inputs start at their value, else 0."""
    lines = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = {values.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
    return "\n".join(lines)


def instance(module, ports):
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    return f"  {module} dut (\n{connections}\n  );"


def save_json(folder, name, data):
    with open(os.path.join(folder, name), "w") as handle:
        json.dump(data, handle, indent=1)


def load_json(folder, name):
    return json.loads(read_text(os.path.join(folder, name)))
