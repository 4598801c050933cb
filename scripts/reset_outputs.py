#!/usr/bin/env python3
"""Four-state reset of a netlist: control outputs must be known after reset."""

import argparse
import os
import re
import sys

# no bytecode folder beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_bench  # noqa: E402


def bench(args):
    folder = os.path.abspath(args.work)
    os.makedirs(folder, exist_ok=True)
    ports = netlist_bench.module_ports(args.netlist, args.level)
    directions = {name: direction for direction, name, _ in ports}
    clocks = dict(item.split(":") for item in args.clocks)
    for name in list(clocks) + args.resets + args.outputs + list(args.high):
        if name not in directions:
            netlist_bench.fail(f"{args.level} has no port {name}")
    main_clock = args.clocks[0].split(":")[0]
    half = float(clocks[main_clock]) / 2

    # resets start asserted, every other input holds its value from time 0
    values = {name: 1 for name in args.high}
    values.update({name: 0 for name in args.resets})
    clock_blocks = "\n".join(
        f"  always #{float(period) / 2:g} {name} = ~{name};" for name, period in clocks.items())
    observed = "{" + ", ".join(args.outputs) + "}"
    releases = "\n".join(f"    {name} = 1;" for name in args.resets)
    text = f"""`timescale 1ns/1ps
module reset_bench;
{netlist_bench.declarations(ports, values)}

{netlist_bench.instance(args.level, ports)}

{clock_blocks}

  // Samples at each falling edge of {main_clock}; the resets are released
  // a quarter period after a rising edge, away from every edge.
  int cycle = 0;
  bit released = 0;
  always @(negedge {main_clock}) begin
    $display("RESET %0d %s %b", cycle, released ? "after" : "during", {observed});
    cycle++;
  end

  initial begin
    repeat ({args.reset_cycles}) @(posedge {main_clock});
    #{half / 2:g};
{releases}
    released = 1;
    repeat ({args.run_cycles}) @(posedge {main_clock});
    #{half / 2:g};
    $display("RESET END");
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "reset_bench.sv"), "w") as handle:
        handle.write(text)

    copies = [netlist_bench.simulation_copy(path, os.path.join(folder, "netlists"))
              for path in args.blocks + [args.netlist]]
    netlist_bench.write_arguments(folder, args.models + copies + [os.path.join(folder, "reset_bench.sv")])
    netlist_bench.save_json(folder, "expected.json", {"level": args.level, "outputs": args.outputs})
    print(f"reset bench for {args.level}: {args.reset_cycles} cycles in reset, {args.run_cycles} after, in {folder}")


def judge(args):
    folder = os.path.abspath(args.work)
    expected = netlist_bench.load_json(folder, "expected.json")
    outputs = expected["outputs"]
    log = netlist_bench.read_text(args.log)
    if args.status != 0:
        netlist_bench.fail(f"reset simulation of {expected['level']}: the simulator exited with {args.status} ({args.log})")
    samples = []
    for line in log.splitlines():
        match = re.match(r"RESET (\d+) (during|after) ([01xzXZ]+)$", line.strip())
        if match:
            samples.append((int(match.group(1)), match.group(2), match.group(3)))
    if "RESET END" not in log or not samples:
        netlist_bench.fail(f"reset simulation of {expected['level']}: the simulation did not finish ({args.log})")

    failures = 0
    after = [(cycle, bits) for cycle, phase, bits in samples if phase == "after"]
    for index, name in enumerate(outputs):
        known_from = next((cycle for cycle, _, bits in samples
                           if all(later[2][index] in "01" for later in samples if later[0] >= cycle)), None)
        unknown = [cycle for cycle, bits in after if bits[index] not in "01"]
        if unknown:
            failures += 1
            print(f"FAIL {name}: unknown in {len(unknown)} of {len(after)} cycles after reset, first in cycle {unknown[0]}")
        else:
            print(f"PASS {name}: known in all {len(after)} cycles after reset, from cycle {known_from}, last value {after[-1][1][index]}")
    print(f"reset {expected['level']}: {len(outputs) - failures} of {len(outputs)} control outputs known after reset")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    write = steps.add_parser("bench")
    write.add_argument("--level", required=True)
    write.add_argument("--netlist", required=True)
    write.add_argument("--blocks", nargs="*", default=[], help="netlists of hardened blocks")
    write.add_argument("--clocks", nargs="+", required=True, help="PORT:PERIOD_NS, the main clock first")
    write.add_argument("--resets", nargs="+", required=True, help="active-low reset ports")
    write.add_argument("--high", nargs="*", default=[], help="inputs held at 1")
    write.add_argument("--outputs", nargs="+", required=True)
    write.add_argument("--reset-cycles", type=int, default=64)
    write.add_argument("--run-cycles", type=int, default=400)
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
