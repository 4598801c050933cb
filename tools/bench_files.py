#!/usr/bin/env python3
"""Argument file for poppy from a design description: models, RTL, bench."""

import glob
import json
import sys


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"bench_files.py: {pattern} matches no file")
        files.extend(matches)
    return files


design = json.load(open(sys.argv[1]))
bench = design["bench"]

lines = [f"--top {bench['top']}"]
for folder in design.get("inc", []) + bench.get("inc", []):
    lines.append(f"+incdir+{folder}")
lines += sorted(glob.glob("models/*.sv"))
lines += expand(design["files"])
lines += expand(bench["files"])
print("\n".join(lines))
