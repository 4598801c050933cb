#!/usr/bin/env python3
"""Scan chain balance of one level, traced through the nets of its DEF."""

import argparse
import os
import re
import sys

# no bytecode folder beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_CELL = re.compile(r"^SDF")
# A plain flip-flop joins a chain through a scan mux: an AO22 whose B pair
# takes the scan enable and the chain, and whose output is the flop's D.
SCAN_MUX = re.compile(r"^AO22")
PLAIN_FLOP = re.compile(r"^DFF")


def pin_nets(layout):
    """The net on each instance pin."""
    nets = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            nets[(inst, pin)] = net
    return nets


def next_links(layout, loads, outputs, net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("port", pin))
                continue
            cell = layout.components.get(inst, ("",))[0]
            if PASS_THROUGH.match(cell) and pin == "A":
                output = outputs.get((inst, "Y"))
                if output:
                    pending.append(output)
            elif SCAN_CELL.match(cell) and pin == "SI":
                found.append(("register", inst))
            elif SCAN_MUX.match(cell) and pin == "B2":
                output = outputs.get((inst, "Y"))
                for flop, flop_pin in loads.get(output, []):
                    if PLAIN_FLOP.match(layout.components.get(flop, ("",))[0]) and flop_pin == "D":
                        found.append(("register", flop))
    return found


def trace(layout, loads, outputs, chain, scan_in, scan_out, order):
    port = f"{scan_in}[{chain}]"
    net = layout.pins.get(port)
    if net is None:
        return None, f"no port {port}"
    length = 0
    visited = set()
    while True:
        links = next_links(layout, loads, outputs, net)
        registers = [name for kind, name in links if kind == "register"]
        ports = [name for kind, name in links if kind == "port"]
        if len(registers) > 1:
            return length, f"forks after {length} registers into {len(registers)} scan inputs"
        if registers:
            register = registers[0]
            if register in visited:
                return length, f"loops back at {register}"
            visited.add(register)
            order.append(register)
            length += 1
            net = outputs.get((register, "QN"))
            if net is None:
                return length, f"ends at {register}, whose QN is open"
            continue
        if f"{scan_out}[{chain}]" in ports:
            return length, None
        return length, f"ends after {length} registers on {', '.join(ports) or 'no port'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tolerance", type=float, default=0.10, help="largest deviation from the mean, as a fraction")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--report", help="chain lengths as traced, in the layout flow's report form")
    args = parser.parse_args()

    layout = def_reader.read_def(args.def_file)
    loads = layout.nets
    outputs = pin_nets(layout)
    registers = sum(1 for cell, _, _ in layout.components.values() if SCAN_CELL.match(cell))

    failures = 0
    lengths = []
    orders = []
    for chain in range(args.chains):
        order = []
        length, fault = trace(layout, loads, outputs, chain, args.scan_in, args.scan_out, order)
        if fault:
            failures += 1
            print(f"FAIL chain {chain}: {fault}")
        lengths.append(length or 0)
        orders.append(order)
    muxed = [name for order in orders for name in order if PLAIN_FLOP.match(layout.components[name][0])]
    for chain, order in enumerate(orders):
        for name in order:
            if name in muxed:
                print(f"NOTE chain {chain} holds the plain flip-flop {name} through its scan mux")
    registers += len(muxed)
    if args.report:
        with open(args.report, "w") as handle:
            for chain, order in enumerate(orders):
                if order:
                    handle.write(f"chain {chain} length {len(order)} first {order[0]} last {order[-1]}\n")
    mean = sum(lengths) / len(lengths)
    for chain, length in enumerate(lengths):
        deviation = (length - mean) / mean if mean else 1.0
        verdict = "PASS" if abs(deviation) <= args.tolerance else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} chain {chain}: {length} registers, {100 * deviation:+.1f}% from the mean of {mean:.1f}")
    on_chains = sum(lengths)
    verdict = "PASS" if on_chains == registers else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} {on_chains} of {registers} scan registers of {layout.design} on its {args.chains} chains")

    # Flip-flops that are not scan cells stay off the chains by design: the
    # TAP's registers and the spare flip-flops, which are plain DFFHQN.
    plain = [name for name, (cell, _, _) in layout.components.items() if cell.startswith("DFF") and name not in muxed]
    spares = [name for name in plain if name.startswith(args.spare_prefix)]
    print(f"NOTE {len(plain)} plain flip-flops off the chains, {len(spares)} of them spares ({args.spare_prefix}*)")
    print(f"chain balance {layout.design}: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
