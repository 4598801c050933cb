#!/usr/bin/env python3
"""Late synchronizer edges on the top's netlist: argument file and verdict."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_bench  # noqa: E402

# bench macro and RTL register of each forced stage
STAGES = [
    ("RESET_FIRST", "u_reset_sync.stage_first"),
    ("DONE_FIRST", "u_tap.u_done_sync.stage_first"),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def register_pattern(register):
    """Cell names of one RTL register: separators and suffixes vary by tool."""
    path = r"[./]".join(re.escape(part) for part in register.split("."))
    return re.compile(rf"^{path}(\[0\])?(_reg)?(\$\S*)?$")


def find_flop(text, register):
    pattern = register_pattern(register)
    found = []
    for match in INSTANCE.finditer(text):
        cell, name = match.groups()
        if pattern.match(name.lstrip("\\")):
            end = text.find(");", match.end())
            pins = re.findall(r"\.(\w+)\s*\(", text[match.end():end])
            # the layout names tie cells after the register whose pin they hold
            if "Q" in pins or "QN" in pins:
                found.append((cell, name, pins))
    if len(found) != 1:
        netlist_bench.fail(f"{len(found)} cells for register {register}, expected one")
    cell, name, pins = found[0]
    if "QN" in pins:
        return cell, name, "QN", True
    return cell, name, "Q", False


def bench(args):
    folder = os.path.abspath(args.work)
    os.makedirs(folder, exist_ok=True)
    copies = os.path.join(folder, "netlists")

    # RTL goes in as it is, netlists on the RVT models
    slices = [path if path.endswith(".sv") else netlist_bench.simulation_copy(path, copies)
              for path in args.slices]
    top = netlist_bench.simulation_copy(args.netlist, copies)
    text = netlist_bench.read_text(top)

    lines = ["`define SYNC_NETLIST"]
    for macro, register in STAGES:
        cell, name, pin, inverted = find_flop(text, register)
        plain = name.lstrip("\\")
        # an escaped name ends at white space
        lines.append(f"`define {macro}_STAGE dut.{name} .{pin}")
        lines.append(f"`define {macro}_INVERTED 1'b{int(inverted)}")
        print(f"forced: {register} as {plain}.{pin} ({cell})")
    stages = os.path.join(folder, "sync_stages.sv")
    with open(stages, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    netlist_bench.write_arguments(folder, args.models + slices + [top, stages, args.bench])


def judge(args):
    label = f"+{args.case}"
    if args.status == 124:
        netlist_bench.fail(f"{label}: time-out after {args.seconds} s ({args.log})")
    if args.status != 0:
        netlist_bench.fail(f"{label}: the simulator exited with {args.status} after {args.seconds} s ({args.log})")
    results = [line.strip() for line in netlist_bench.read_text(args.log).splitlines()
               if re.match(r"(PASS|FAIL) ", line.strip())]
    if len(results) != 1:
        for line in results:
            print(line)
        netlist_bench.fail(f"{label}: {len(results)} result lines, expected one ({args.log})")
    print(f"{results[0]} ({args.seconds} s)")
    sys.exit(0 if results[0].startswith("PASS ") else 1)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    write = steps.add_parser("bench")
    write.add_argument("--netlist", required=True, help="netlist of the top")
    write.add_argument("--slices", nargs="+", required=True, help="slice netlist, or the slice RTL (.sv)")
    write.add_argument("--models", nargs="+", required=True)
    write.add_argument("--bench", required=True)
    write.add_argument("--work", required=True)
    read = steps.add_parser("judge")
    read.add_argument("--case", required=True)
    read.add_argument("--log", required=True)
    read.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    read.add_argument("--seconds", type=int, default=0)
    args = parser.parse_args()
    if args.step == "bench":
        bench(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
