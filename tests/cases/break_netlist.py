#!/usr/bin/env python3
"""Writes a copy of a netlist whose in_credit output is inverted, for the equivalence check's failing case."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
driver = re.search(r"\.(Y|Q|QN)\(in_credit\)", text)
if not driver:
    sys.exit("break_netlist.py: no cell drives in_credit")
text = text[:driver.start()] + f".{driver.group(1)}(in_credit_broken)" + text[driver.end():]
declaration = text.index("output in_credit;") + len("output in_credit;")
text = text[:declaration] + "\n wire in_credit_broken;" + text[declaration:]
module_end = text.rindex("endmodule")
text = text[:module_end] + " assign in_credit = ~in_credit_broken;\n" + text[module_end:]
open(target, "w").write(text)
print("break_netlist.py: in_credit inverted")
