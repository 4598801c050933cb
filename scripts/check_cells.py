#!/usr/bin/env python3
"""SLVT share and hold-buffer area of one level, from its DEF."""

import argparse
import os
import re
import sys

# no bytecode folder beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402

# Hold repair names the buffers that it inserts hold1, hold2 and so on.
HOLD_BUFFER = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slvt-share", type=float, default=0.32, help="largest share of cells")
    parser.add_argument("--hold-share", type=float, default=0.10, help="share of cell area to stay under")
    args = parser.parse_args()

    masters, _ = def_reader.read_lefs(args.lefs)
    layout = def_reader.read_def(args.def_file, with_nets=False)

    cells = 0
    slvt = 0
    area = 0.0
    hold_cells = 0
    hold_area = 0.0
    unknown = set()
    for name, (cell, _, _) in layout.components.items():
        master = masters.get(cell)
        if master is None:
            unknown.add(cell)
            continue
        if not master.is_cell:
            continue
        cells += 1
        area += master.area
        slvt += cell.endswith("_SL")
        if HOLD_BUFFER.match(name):
            hold_cells += 1
            hold_area += master.area
    if unknown:
        def_reader.fail(f"no LEF for {len(unknown)} cells of {layout.design}: {' '.join(sorted(unknown)[:5])}")
    if cells == 0:
        def_reader.fail(f"{layout.design} has no cells")

    failures = 0
    share = slvt / cells
    verdict = "PASS" if share <= args.slvt_share else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} SLVT {slvt} of {cells} cells, {100 * share:.1f}% (at most {100 * args.slvt_share:.0f}%)")
    share = hold_area / area
    verdict = "PASS" if share < args.hold_share else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} hold buffers {hold_cells} cells, {hold_area:.2f} of {area:.2f} um2 cell area, "
          f"{100 * share:.2f}% (under {100 * args.hold_share:.0f}%)")
    print(f"cell mix {layout.design}: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
