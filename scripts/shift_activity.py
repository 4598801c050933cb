#!/usr/bin/env python3
"""Switching activity of a netlist in scan shift, with random data on every chain."""

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_bench  # noqa: E402
import scan_shift  # noqa: E402

PERIOD_NS = scan_shift.PERIOD_NS
RESET_NS = 10
SEED = 1


def bench(args):
    folder = os.path.abspath(args.work)
    os.makedirs(folder, exist_ok=True)

    lengths = []
    for report in args.chains:
        lengths += scan_shift.chain_lengths(report)
    ports = netlist_bench.module_ports(args.netlist, args.level)
    widths = {name: width for _, name, width in ports}
    if widths.get("scan_in") != len(lengths) or widths.get("scan_out") != len(lengths):
        netlist_bench.fail(f"the reports give {len(lengths)} chains, {args.level} has "
                           f"{widths.get('scan_in', 0)} scan inputs and {widths.get('scan_out', 0)} scan outputs")

    words = args.held.split()
    held = {name: int(value) for name, value in zip(words[::2], words[1::2])}
    for name in list(held) + args.pulse + args.quiet:
        if name not in widths:
            netlist_bench.fail(f"{args.level} has no port {name}")
    clocks = [name for _, name, _ in ports if name in scan_shift.CLOCK_OFFSETS_NS]
    if not clocks:
        netlist_bench.fail(f"{args.level} has no scan clock")
    random_inputs = [(name, width) for direction, name, width in ports
                     if direction == "input" and name not in held and name not in clocks and name not in args.quiet]

    # The chains are filled with random data first, so that every register
    # already toggles at random when the window opens.
    load = max(lengths)
    cycles = load + args.cycles + 1
    start_ns = RESET_NS + PERIOD_NS - 1 + load * PERIOD_NS
    end_ns = start_ns + args.cycles * PERIOD_NS

    # stimulus, one word of all random inputs a cycle
    width = sum(width for _, width in random_inputs)
    draw = random.Random(SEED)
    with open(os.path.join(folder, "stimulus.mem"), "w") as handle:
        for _ in range(cycles):
            handle.write("".join(str(draw.randint(0, 1)) for _ in range(width)) + "\n")

    # bench
    start = dict(held)
    for name in args.pulse:
        start[name] = 0
    releases = "\n".join(f"    {name} = {held.get(name, 1)};" for name in args.pulse)
    clock_blocks = []
    for name in clocks:
        first = RESET_NS + PERIOD_NS + scan_shift.CLOCK_OFFSETS_NS[name]
        clock_blocks.append(
            f"  initial begin\n    #{first};\n"
            f"    forever begin\n      {name} = 1;\n      #{PERIOD_NS // 2};\n"
            f"      {name} = 0;\n      #{PERIOD_NS - PERIOD_NS // 2};\n    end\n  end")
    targets = ", ".join(name for name, _ in random_inputs)
    text = f"""`timescale 1ns/1ps
module shift_activity_bench;
{netlist_bench.declarations(ports, start)}

{netlist_bench.instance(args.level, ports)}

{chr(10).join(clock_blocks)}

  logic [{width - 1}:0] stimulus [{cycles}];

  initial begin
    $readmemb("{folder}/stimulus.mem", stimulus);
    $display("FIGURE shift_start_ns {start_ns}");
    $display("FIGURE shift_end_ns {end_ns}");
    #{RESET_NS};
{releases}
    #{PERIOD_NS - 1};
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      {{{targets}}} = stimulus[cycle];
      #{PERIOD_NS};
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "shift_activity_bench.sv"), "w") as handle:
        handle.write(text)

    copies = [netlist_bench.simulation_copy(path, os.path.join(folder, "netlists"))
              for path in args.blocks + [args.netlist]]
    with open(os.path.join(folder, "sources"), "w") as handle:
        handle.write(" ".join(copies + [os.path.join(folder, "shift_activity_bench.sv")]) + "\n")
    with open(os.path.join(folder, "window"), "w") as handle:
        handle.write(f"+activity_from_ns={start_ns} +activity_to_ns={end_ns}\n")
    netlist_bench.save_json(folder, "expected.json", {"level": args.level, "lengths": lengths,
                                                      "load": load, "window": args.cycles})
    print(f"NOTE {args.level} shift activity bench: {len(lengths)} chains, {width} random inputs, "
          f"{load} cycles to fill, {args.cycles} recorded from {start_ns} to {end_ns} ns")


# Each chain must hand its random data on after exactly its own length,
# true or inverted throughout, or the recorded activity is not that of shift.
def judge(args):
    folder = os.path.abspath(args.work)
    expected = netlist_bench.load_json(folder, "expected.json")
    level = expected["level"]
    log = netlist_bench.read_text(args.log)
    if args.status != 0:
        netlist_bench.fail(f"{level} shift activity: the simulator exited with {args.status} ({args.log})")
    inputs = {}
    outputs = {}
    for line in log.splitlines():
        match = re.match(r"SHIFT (\d+) ([01]+) ([01]+)$", line.strip())
        if match:
            inputs[int(match.group(1))] = match.group(2)[::-1]
            outputs[int(match.group(1))] = match.group(3)[::-1]
    cycles = len(outputs)
    if "SHIFT END" not in log or sorted(outputs) != list(range(cycles)):
        netlist_bench.fail(f"{level} shift activity: the simulation did not finish ({args.log})")

    failures = 0
    for chain, length in enumerate(expected["lengths"]):
        # a cycle's line shows the inputs driven one cycle before
        pairs = [(inputs[cycle + 1][chain], outputs[cycle + length][chain])
                 for cycle in range(cycles - length)]
        same = sum(1 for sent, seen in pairs if sent == seen)
        if pairs and same in (0, len(pairs)):
            continue
        failures += 1
        print(f"FAIL {level} chain {chain}: {min(same, len(pairs) - same)} of {len(pairs)} bits out after"
              f" {length} cycles differ from the data sent")
    if failures:
        netlist_bench.fail(f"{level} shift activity: {failures} of {len(expected['lengths'])} chains lose their data")
    print(f"pass {level} shift simulation: all {len(expected['lengths'])} chains carry their random data, "
          f"{expected['window']} cycles recorded")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    write = steps.add_parser("bench")
    write.add_argument("--level", required=True)
    write.add_argument("--netlist", required=True)
    write.add_argument("--blocks", nargs="*", default=[], help="netlists of hardened blocks")
    write.add_argument("--chains", nargs="+", required=True, help="scan reports in scan_out order")
    write.add_argument("--held", required=True, help="port and value pairs held through shift")
    write.add_argument("--pulse", nargs="*", default=[], help="resets pulsed low before shift")
    write.add_argument("--quiet", nargs="*", default=[], help="inputs held low besides the held ones")
    write.add_argument("--cycles", type=int, required=True, help="shift cycles recorded")
    write.add_argument("--work", required=True)
    read = steps.add_parser("judge")
    read.add_argument("--work", required=True)
    read.add_argument("--log", required=True)
    read.add_argument("--status", type=int, default=0, help="the simulator's exit status")
    args = parser.parse_args()
    if args.step == "bench":
        bench(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
