#!/usr/bin/env python3
"""Bump feed points of the top, from the power grid stage's bump table to the
sign-off configuration's [power] sources."""

import argparse
import re
import sys

BEGIN = "# sources: written by scripts/bump_sources.py from the bump table"
END = "# end of sources"


def read_table(path):
    points = {"VDD": [], "VSS": []}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] not in points or len(fields) < 5 or len(fields) % 2 == 0:
                sys.exit(f"FAIL {path}:{number}: unreadable bump line")
            values = [float(value) for value in fields[3:]]
            points[fields[0]] += list(zip(values[0::2], values[1::2]))
    if not points["VDD"] or not points["VSS"]:
        sys.exit(f"FAIL {path}: a rail has no feed point")
    return points


def block(points):
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points[net]), 5):
            row = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net][start:start + 5])
            lines.append(f"  {row},")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the block instead of comparing")
    arguments = parser.parse_args()

    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + r"\n.*?" + re.escape(END) + r"\n", re.DOTALL)
    if not pattern.search(text):
        sys.exit(f"FAIL {arguments.config}: no sources block")
    wanted = block(read_table(arguments.table))
    if arguments.write:
        with open(arguments.config, "w") as config:
            config.write(pattern.sub(lambda match: wanted, text))
        print(f"wrote the sources of {arguments.config}")
    elif pattern.search(text).group(0) != wanted:
        sys.exit(f"FAIL {arguments.config}: sources differ from {arguments.table}; run make bump-sources")
    else:
        print(f"PASS {arguments.config}: sources match {arguments.table}")


main()
