#!/usr/bin/env python3
"""Bad case of the mask list: the base layout with one standard cell of the top moved by one site."""

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db

# ASAP7 placement site width
SITE_UM = 0.054
# a logic cell rather than a filler or tap, so that the moved cell is plain to see
SKIPPED_CELLS = re.compile(r"(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"mask_list_case: {message}")
    sys.exit(1)


def moved_copy(base_gds, top_name, shift_um, copy_gds):
    """Writes the copy and returns the moved instance's name, cell and old origin."""
    layout = db.Layout()
    try:
        layout.read(base_gds)
    except RuntimeError as error:
        fail(f"cannot read {base_gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{base_gds} has no cell {top_name}")
    candidates = []
    for instance in top.each_inst():
        cell = instance.cell
        name = instance.property(1)
        if name is None or cell.child_instances() or cell.bbox().empty() or SKIPPED_CELLS.match(cell.name):
            continue
        candidates.append((str(name), instance))
    if not candidates:
        fail(f"no named standard cell among the instances of {top_name}")
    name, instance = min(candidates, key=lambda candidate: candidate[0])
    cell_name = instance.cell.name
    origin = instance.trans.disp
    top.transform(instance, db.Trans(db.Vector(round(shift_um / layout.dbu), 0)))
    layout.write(copy_gds)
    return name, cell_name, origin.x * layout.dbu, origin.y * layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--base-layers", nargs="+", required=True)
    parser.add_argument("--layer-map", nargs="+")
    parser.add_argument("--shift-um", type=float, default=SITE_UM)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    copy_gds = os.path.join(arguments.work, "moved.gds")
    start = time.time()
    name, cell, x, y = moved_copy(arguments.base, arguments.top, arguments.shift_um, copy_gds)
    print(f"NOTE moved {name} ({cell} at {x:.4f}, {y:.4f}) by {arguments.shift_um} um in x, "
          f"copy written in {time.time() - start:.0f} s")

    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "mask_list.py"),
               arguments.base, copy_gds, arguments.top, os.path.join(arguments.work, "moved_masks.txt"),
               "--base-layers"] + arguments.base_layers
    if arguments.layer_map:
        command += ["--layer-map"] + arguments.layer_map
    log_path = os.path.join(arguments.work, "moved.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        lines = log.read().splitlines()
    print(f"NOTE mask list on the moved copy exited with {status} after {time.time() - start:.0f} s ({log_path})")

    verdicts = [line for line in lines if line.startswith("MASK LIST ")]
    moved_line = f"  moved {name}: {cell} at ({x:.4f}, {y:.4f})"
    if status != 1 or not verdicts or not verdicts[-1].startswith("MASK LIST FAIL"):
        print("\n".join(lines))
        fail(f"the mask list did not fail on the moved copy (exit {status})")
    if not any(line.startswith(moved_line) for line in lines):
        print("\n".join(lines))
        fail(f"the mask list failed without naming the move of {name}")
    print(verdicts[-1])
    print(next(line for line in lines if line.startswith(moved_line)).strip())
    print("mask_list_case: failed its bad case as expected")


if __name__ == "__main__":
    main()
