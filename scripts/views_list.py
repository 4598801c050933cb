#!/usr/bin/env python3
"""Release listing of the hand-off views: each file, its size and a note."""

import argparse
import os
import re
import sys

CORNERS = {"": "SS", "_typical": "TT", "_fast": "FF"}
MODES = ("func", "mbist", "shift", "capture")


def fail(message):
    sys.exit(f"FAIL {message}")


def head(path, size=4096):
    with open(path, errors="replace") as file:
        return file.read(size)


def liberty_note(path, corner):
    text = head(path)
    voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
    if not voltage or not temperature:
        fail(f"{path}: no nominal voltage or temperature")
    return (f"timing model {corner} ({float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C), "
            "estimate: SRAM arcs typical-only")


def lef_note(path):
    with open(path) as file:
        text = file.read()
    blocked = re.search(r"^  OBS\n(.*?)^  END", text, re.M | re.S)
    if not blocked:
        fail(f"{path}: no obstructions")
    layers = re.findall(r"LAYER (M\d+) ;", blocked.group(1))
    supplies = [re.search(rf"^  PIN {net}\n(.*?)^  END {net}", text, re.M | re.S) for net in ("VDD", "VSS")]
    if not layers or not all(supplies):
        fail(f"{path}: no metal obstructions or no VDD and VSS pins")
    supply_layers = sorted({layer for pin in supplies for layer in re.findall(r"LAYER (M\d+) ;", pin.group(1))})
    note = f"abstract, {layers[0]} to {layers[-1]} blocked, supply pins on {', '.join(supply_layers)}"
    # the abstract writes one port for each supply, and each bump adds one
    bumps = sum(pin.group(1).count("PORT") - 1 for pin in supplies)
    if bumps:
        note += f", {bumps} bump footprints as supply ports"
    return note


def netlist_note(path, level):
    with open(path) as file:
        slices = len(re.findall(r"^\s*snr_slice\s+\S+\s*\(", file.read(), re.M))
    if level == "snr_engine":
        if slices == 0:
            fail(f"{path}: no instance of snr_slice")
        return f"netlist (Verilog), {slices} slices as instances of snr_slice"
    return "netlist (Verilog)"


def note(path):
    level = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(path))))
    name = os.path.basename(path)
    if not name.startswith(level):
        fail(f"{path}: not a view of {level}")
    rest = name[len(level):]
    if rest == ".gds":
        merged = ", slices merged" if level == "snr_engine" else ""
        return f"layout (GDS){merged}, SRAMs as black boxes"
    if rest == ".lef":
        return lef_note(path)
    if rest == ".v":
        return netlist_note(path, level)
    match = re.fullmatch(r"(_typical|_fast|)\.lib", rest)
    if match:
        return liberty_note(path, CORNERS[match.group(1)])
    match = re.fullmatch(r"(_typical|_fast|)\.arrival", rest)
    if match:
        return f"mean clock arrival at the registers, {CORNERS[match.group(1)]}, for the level above"
    match = re.fullmatch(r"_(SS|TT|FF)\.spef", rest)
    if match:
        return f"parasitics {match.group(1)}, the three corners' files come from one extraction"
    match = re.fullmatch(r"\.(\w+)\.sdc", rest)
    if match and match.group(1) in MODES:
        return f"constraints of {match.group(1)}, written out on the final layout with the clock tree propagated"
    if rest == "_spares.txt":
        return spares_note(path)
    if rest == "_spares_used.txt":
        return spares_used_note(path)
    if rest == "_masks.txt":
        return masks_note(path)
    fail(f"{path}: no note for this kind of view")


def spares_used_note(path):
    rows = [line.split() for line in open(path) if line.startswith("used ")]
    left = [line for line in open(path) if line.startswith("left ")]
    if not rows or not left:
        fail(f"{path}: no used spare or no cluster listed")
    return f"spares after the change, {len(rows)} used with their nets, what is left in {len(left)} clusters"


def masks_note(path):
    lines = [line.strip() for line in open(path) if line.strip()]
    if not lines or not lines[-1].startswith("MASK LIST PASS"):
        fail(f"{path}: the mask list does not end in a pass")
    return f"mask list against the base layout, {lines[-1][len('MASK LIST PASS '):]}"


def spares_note(path):
    rows = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    if not rows:
        fail(f"{path}: no spare cell listed")
    clusters = {row[3] for row in rows}
    return f"spare cell table, {len(rows)} cells in {len(clusters)} clusters, with locations and tie nets"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    root = os.path.dirname(os.path.abspath(args.listing))
    lines = ["# file, size in bytes, note"]
    for path in args.views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path}: missing or empty")
        lines.append(f"{os.path.relpath(os.path.abspath(path), root)} {os.path.getsize(path)} {note(path)}")
    with open(args.listing, "w") as listing:
        listing.write("\n".join(lines) + "\n")
    print(f"{len(args.views)} views listed in {args.listing}")


if __name__ == "__main__":
    main()
