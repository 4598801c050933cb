#!/usr/bin/env python3
"""Slice channels and edge gaps at the top, and both levels' utilization, from DEFs."""

import argparse
import os
import sys

# no bytecode folder beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402


def utilization(layout, masters, sites):
    """Cells and macros over the core; fillers, decaps and taps left out."""
    x0, y0, x1, y1 = layout.core(sites)
    used = 0.0
    for cell, _, _ in layout.components.values():
        master = masters.get(cell)
        if master is None:
            def_reader.fail(f"no LEF for {cell} of {layout.design}")
        if master.is_cell or master.is_block:
            used += master.area
    return used / ((x1 - x0) * (y1 - y0))


def block_boxes(layout, masters, cell):
    boxes = []
    for name, (master_name, location, orient) in sorted(layout.components.items()):
        if master_name != cell:
            continue
        if location is None:
            def_reader.fail(f"{name} is not placed")
        master = masters[cell]
        width, height = master.width, master.height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = location
        boxes.append((x, y, x + width, y + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def")
    parser.add_argument("--slice-cell", default="snr_slice")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel between slices, um")
    parser.add_argument("--edge", type=float, default=6.0, help="planned gap to the west, east and south die edges, um")
    parser.add_argument("--track", type=float, default=0.144, help="rounding of the edge gaps, um")
    args = parser.parse_args()

    masters, sites = def_reader.read_lefs(args.lefs)
    top = def_reader.read_def(args.top_def, with_nets=False)
    if args.slice_cell not in masters:
        def_reader.fail(f"no LEF for {args.slice_cell}")
    failures = 0

    # slice array
    boxes = block_boxes(top, masters, args.slice_cell)
    if len(boxes) != 4:
        def_reader.fail(f"{top.design} holds {len(boxes)} slices, not 4")
    by_x = sorted(boxes)
    west, east = by_x[:2], by_x[2:]
    by_y = sorted(boxes, key=lambda box: box[1])
    south, north = by_y[:2], by_y[2:]
    die_x0, die_y0, die_x1, die_y1 = top.die
    gaps = [
        ("column channel", min(box[0] for box in east) - max(box[2] for box in west)),
        ("row channel", min(box[1] for box in north) - max(box[3] for box in south)),
    ]
    for name, width in gaps:
        verdict = "PASS" if 0 < width <= args.channel + 1e-6 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {name} {width:.3f} um (at most {args.channel:g} um)")

    # The edge gaps may be rounded to the top's track pitch, so that the
    # slices' pins stay on its tracks.
    edges = [
        ("west edge", min(box[0] for box in west) - die_x0),
        ("east edge", die_x1 - max(box[2] for box in east)),
        ("south edge", min(box[1] for box in south) - die_y0),
    ]
    for name, width in edges:
        verdict = "PASS" if abs(width - args.edge) <= args.track + 1e-6 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {name} gap {width:.3f} um (planned {args.edge:g} um, within {args.track:g})")

    # The floorplan check holds the slice to its utilization band, so the
    # figures are only reported here.
    if args.slice_def:
        block = def_reader.read_def(args.slice_def, with_nets=False)
        print(f"NOTE {block.design} utilization {100 * utilization(block, masters, sites):.1f}%")
    print(f"NOTE {top.design} utilization {100 * utilization(top, masters, sites):.1f}%, slices counted whole")
    print(f"outline {top.design}: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
