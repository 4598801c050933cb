#!/usr/bin/env python3
"""Markers of one DRC rule at the top, against the SRAM footprints inside the slices.

The top's DRC draws the SRAMs inside a slice's GDS by no LEF pin, so the M4
ends of the vias onto their supply pins stand alone there and break the M4
width rule. Such markers lie over an SRAM inside a slice. Every marker of
the rule outside those footprints is a fault of its own and fails here.
"""

import argparse
import collections
import re
import sys

import check_sram_vias



def placements(path, pattern):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    for component in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        name, master, x, y, orientation = component.groups()
        if re.fullmatch(pattern, master):
            found.append((name, master, int(x) / units, int(y) / units, orientation))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True, help="the DRC run's marker list: rule x0 y0 x1 y1")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-cell", default="snr_slice")
    parser.add_argument("--lefs", nargs="+", required=True, help="the SRAMs' LEF files")
    arguments = parser.parse_args()

    macros = check_sram_vias.read_lef_pins(arguments.lefs)
    slices = placements(arguments.top_def, arguments.slice_cell)
    srams = placements(arguments.slice_def, "fake.*")
    if not slices or not srams:
        sys.exit(f"FAIL found {len(slices)} slices in the top and {len(srams)} SRAMs in the slice")
    footprints = []
    for slice_name, _, slice_x, slice_y, slice_orientation in slices:
        if slice_orientation != "N":
            sys.exit(f"FAIL {slice_name} is placed {slice_orientation}, and only N is handled")
        for sram_name, master, x, y, orientation in srams:
            width, height, _ = macros[master]
            box = check_sram_vias.place((0, 0, width, height), (x + slice_x, y + slice_y), orientation, width, height)
            footprints.append((slice_name, sram_name.split(".")[0], box))

    counts = collections.Counter()
    outside = []
    unparsed = 0
    for line in open(arguments.violations):
        words = line.split()
        if not words or words[0] != arguments.rule:
            continue
        try:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
        except ValueError:
            unparsed += 1
            continue
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        owner = next((f"{s}/{m}" for s, m, (a, b, c, d) in footprints if a <= x <= c and b <= y <= d), None)
        if owner:
            counts[owner] += 1
        else:
            outside.append((x, y))

    for owner, count in sorted(counts.items()):
        print(f"{arguments.rule} over {owner}: {count}")
    total = sum(counts.values()) + len(outside)
    if unparsed:
        print(f"FAIL {unparsed} {arguments.rule} lines could not be read")
    for x, y in outside[:20]:
        print(f"FAIL {arguments.rule} marker at ({x:.3f}, {y:.3f}) lies over no SRAM inside a slice")
    if total == 0:
        print(f"FAIL no {arguments.rule} marker in {arguments.violations}")
    if unparsed or outside or total == 0:
        print(f"{len(outside)} of {total} {arguments.rule} markers lie outside the slices' SRAMs")
        sys.exit(1)
    print(f"PASS all {total} {arguments.rule} markers lie over the slices' SRAMs")


if __name__ == "__main__":
    main()
