#!/usr/bin/env python3
"""Scan shift through every chain of a netlist, in the simulator."""

import argparse
import os
import random
import re
import sys

# no bytecode folder beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_bench  # noqa: E402

PERIOD_NS = 10
PATTERN_BITS = 64
LEAD_ZEROS = 4

# The tester's shift offsets within the 10 ns scan period
CLOCK_OFFSETS_NS = {
    "scan_clk": 0,
    "scan_clk_top": 0,
    "scan_clk_slice0": 2,
    "scan_clk_slice1": 4,
    "scan_clk_slice2": 6,
    "scan_clk_slice3": 8,
}


def chain_lengths(report):
    lengths = {}
    for line in netlist_bench.read_text(report).splitlines():
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        netlist_bench.fail(f"{report} lists no complete set of chains")
    return [lengths[chain] for chain in sorted(lengths)]


def pattern(chain):
    # a lone 1 after a few zeros marks the delay, random bits tell chains apart
    draw = random.Random(1000 + chain)
    bits = [0] * LEAD_ZEROS + [1] + [0] * LEAD_ZEROS
    bits += [draw.randint(0, 1) for _ in range(PATTERN_BITS - len(bits))]
    return bits


def bench(args):
    folder = os.path.abspath(args.work)
    os.makedirs(folder, exist_ok=True)

    expected = []
    for report in args.chains:
        expected += chain_lengths(report)
    ports = netlist_bench.module_ports(args.netlist, args.level)
    widths = {name: width for _, name, width in ports}
    chains = widths.get("scan_out", 0)
    if widths.get("scan_in") != chains or chains == 0:
        netlist_bench.fail(f"{args.level} has no matching scan_in and scan_out")
    if len(expected) != chains:
        netlist_bench.fail(f"the reports give {len(expected)} chains, {args.level} has {chains}")
    clocks = [name for _, name, _ in ports if name in CLOCK_OFFSETS_NS]
    held = {name: 1 for name in ["test_mode", "scan_en"] + args.high}
    for name in held:
        if name not in widths:
            netlist_bench.fail(f"{args.level} has no port {name}")
    if not clocks:
        netlist_bench.fail(f"{args.level} has no scan clock")

    # stimulus, one word of all scan inputs a cycle
    cycles = max(expected) + PATTERN_BITS + 1
    patterns = [pattern(chain) for chain in range(chains)]
    with open(os.path.join(folder, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            word = "".join(str(patterns[chain][cycle]) if cycle < PATTERN_BITS else "0"
                           for chain in reversed(range(chains)))
            handle.write(word + "\n")

    # bench
    clock_blocks = []
    for name in clocks:
        first = 2 * PERIOD_NS + CLOCK_OFFSETS_NS[name]
        clock_blocks.append(
            f"  initial begin\n    #{first};\n"
            f"    forever begin\n      {name} = 1;\n      #{PERIOD_NS // 2};\n"
            f"      {name} = 0;\n      #{PERIOD_NS - PERIOD_NS // 2};\n    end\n  end")
    text = f"""`timescale 1ns/1ps
module scan_shift_bench;
{netlist_bench.declarations(ports, held)}

{netlist_bench.instance(args.level, ports)}

{chr(10).join(clock_blocks)}

  logic [{chains - 1}:0] stimulus [{cycles}];

  // Each cycle samples scan_out ahead of the cycle's clock edges, then
  // drives the cycle's scan inputs, so a chain of n registers shows its
  // first bit n cycles after it was driven.
  initial begin
    $readmemb("{folder}/stimulus.mem", stimulus);
    #{2 * PERIOD_NS - 1};
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
      #{PERIOD_NS};
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "scan_shift_bench.sv"), "w") as handle:
        handle.write(text)

    copies = [netlist_bench.simulation_copy(path, os.path.join(folder, "netlists"))
              for path in args.blocks + [args.netlist]]
    netlist_bench.write_arguments(folder, args.models + copies + [os.path.join(folder, "scan_shift_bench.sv")])
    netlist_bench.save_json(folder, "expected.json", {"level": args.level, "lengths": expected, "patterns": patterns})
    print(f"scan shift bench for {args.level}: {chains} chains, {cycles} cycles, in {folder}")


def judge(args):
    folder = os.path.abspath(args.work)
    expected = netlist_bench.load_json(folder, "expected.json")
    lengths = expected["lengths"]
    patterns = expected["patterns"]
    log = netlist_bench.read_text(args.log)
    if args.status != 0:
        netlist_bench.fail(f"scan shift of {expected['level']}: the simulator exited with {args.status} ({args.log})")
    samples = {}
    for line in log.splitlines():
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if "SHIFT END" not in log or not samples:
        netlist_bench.fail(f"scan shift of {expected['level']}: the simulation did not finish ({args.log})")

    failures = 0
    cycles = len(samples)
    for chain, length in enumerate(lengths):
        stream = "".join(samples[cycle][chain] for cycle in range(cycles))
        sent = "".join(str(bit) for bit in patterns[chain])
        flipped = "".join("1" if bit == "0" else "0" for bit in sent)
        found = []
        for delay in range(cycles - len(sent) + 1):
            window = stream[delay:delay + len(sent)]
            if window == sent:
                found.append((delay, "true"))
            elif window == flipped:
                found.append((delay, "inverted"))
        parity = "inverted" if length % 2 else "true"
        unknown = sum(1 for bit in stream[length:length + len(sent)] if bit not in "01")
        if found == [(length, parity)]:
            print(f"PASS chain {chain}: pattern out after {length} cycles, {parity}")
            continue
        failures += 1
        seen = ", ".join(f"after {delay} cycles {polarity}" for delay, polarity in found) or "never"
        print(f"FAIL chain {chain}: expected after {length} cycles {parity}, seen {seen}"
              f" ({unknown} unknown bits where expected)")
    print(f"scan shift {expected['level']}: {len(lengths) - failures} of {len(lengths)} chains pass")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    write = steps.add_parser("bench")
    write.add_argument("--level", required=True)
    write.add_argument("--netlist", required=True)
    write.add_argument("--blocks", nargs="*", default=[], help="netlists of hardened blocks")
    write.add_argument("--chains", nargs="+", required=True, help="scan reports in scan_out order")
    write.add_argument("--high", nargs="*", default=[], help="inputs held at 1 besides test_mode and scan_en")
    write.add_argument("--models", nargs="+", required=True)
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
