#!/usr/bin/env python3
"""Writes the cells that the functional ECO removed into the [frozen] except list of its configuration."""

import re
import sys

configuration, removed_list = sys.argv[1], sys.argv[2]
names = [line.strip() for line in open(removed_list) if line.strip()]
if not names:
    sys.exit("frozen_except.py: the ECO removed no cell")

text = open(configuration).read()
marker = re.compile(r"(# except: written by scripts/frozen_except.py[^\n]*\n)(.*?)(# end of except\n)", re.S)
if not marker.search(text):
    sys.exit(f"frozen_except.py: no except markers in {configuration}")
rows = ["except = ["] + [f'  "{name}",' for name in names] + ["]"]
text = marker.sub(lambda found: found.group(1) + "\n".join(rows) + "\n" + found.group(3), text)
open(configuration, "w").write(text)
print(f"frozen_except.py: {len(names)} removed cells listed in {configuration}")
