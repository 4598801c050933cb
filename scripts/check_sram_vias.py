#!/usr/bin/env python3
"""M4 of the supply vias over the SRAMs, against the SRAMs' own M4 pins.

The SRAMs have no layout of their own, so their M4 supply pins exist only in
their LEF. A via between such a pin and an M5 strap has M4 as tall as the
pin (0.096 um, an even multiple of the M4 width that the rules forbid at a
wire's end). It is legal only where it lies wholly on the pin, whose metal
then carries on past both of its ends. This check reads a level's DEF and
the SRAMs' LEF and finds every via of the supply nets with M4 over an SRAM
that does not lie wholly on a pin of its own net.
"""

import argparse
import re
import sys


def read_lef_pins(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == "M4":
                        rects.append(tuple(float(value) for value in words[1:5]))
                pins[pin.group(1)] = rects
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def place(rect, origin, orientation, width, height):
    x0, y0, x1, y1 = rect
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orientation not in ("N", "FN", "FS", "S"):
        sys.exit(f"FAIL orientation {orientation} is not handled")
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    macros = read_lef_pins(arguments.lefs)
    text = open(arguments.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # M4 extent of each generated via with M4 as its bottom layer
    vias = {}
    for via in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text.split("END VIAS")[0].split("VIAS")[-1], re.M):
        body = via.group(2)
        if "LAYERS M4 " not in body:
            continue
        cut = [float(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", body).groups()]
        rows, columns = [int(v) for v in re.search(r"ROWCOL (\d+) (\d+)", body).groups()]
        spacing = [float(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", body).groups()]
        enclosure = [float(v) for v in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
        width = columns * cut[0] + (columns - 1) * spacing[0] + 2 * enclosure[0]
        height = rows * cut[1] + (rows - 1) * spacing[1] + 2 * enclosure[1]
        vias[via.group(1)] = (width / units, height / units)
    if not vias:
        sys.exit("FAIL no via with M4 found in the DEF's VIAS section")

    # SRAM pins in level coordinates
    srams = []
    for component in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        master = component.group(2)
        if master not in macros:
            continue
        width, height, pins = macros[master]
        origin = (int(component.group(3)) / units, int(component.group(4)) / units)
        orientation = component.group(5)
        box = place((0, 0, width, height), origin, orientation, width, height)
        placed = {net: [place(r, origin, orientation, width, height) for r in pins.get(net, [])] for net in arguments.nets}
        srams.append((component.group(1), box, placed))
    if not srams:
        sys.exit("FAIL no SRAM of the given LEFs is placed in the DEF")

    special = text.split("SPECIALNETS")[1].split("END SPECIALNETS")[0]
    checked = 0
    misses = []
    for net_block in re.finditer(r"^\s*- (\S+)(.*?);\s*$", special, re.M | re.S):
        net = net_block.group(1)
        if net not in arguments.nets:
            continue
        for point in re.finditer(r"\( (-?\d+) (-?\d+) \) (\S+)", net_block.group(2)):
            name = point.group(3)
            if name not in vias:
                continue
            x, y = int(point.group(1)) / units, int(point.group(2)) / units
            half_width, half_height = vias[name][0] / 2, vias[name][1] / 2
            rect = (x - half_width, y - half_height, x + half_width, y + half_height)
            for instance, box, placed in srams:
                if rect[2] <= box[0] or rect[0] >= box[2] or rect[3] <= box[1] or rect[1] >= box[3]:
                    continue
                checked += 1
                if not any(p[0] <= rect[0] + 1e-6 and p[2] >= rect[2] - 1e-6 and p[1] <= rect[1] + 1e-6 and p[3] >= rect[3] - 1e-6
                           for p in placed[net]):
                    misses.append(f"{net} via {name} at ({x:.3f}, {y:.3f}) over {instance}")
                break

    if checked == 0:
        sys.exit("FAIL no supply via lies over an SRAM")
    for miss in misses[:20]:
        print(f"FAIL {miss} is not wholly on a {miss.split()[0]} pin")
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict} {checked - len(misses)} of {checked} supply vias over the {len(srams)} SRAMs lie wholly on a pin of their net")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
