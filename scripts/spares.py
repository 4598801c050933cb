#!/usr/bin/env python3
"""Spare cells of one level, read from its DEF.

table: every spare cell with its kind, cluster, location and tie nets, for
a later change in metal alone.
changes: the spares that a change uses, with their nets, and what is left
in each cluster.
check: every cluster holds every kind, the spares' inputs are tied and
their outputs open (or, for the spares that a change uses, as its edit
table says), their area stays within the level's share, and every
standard cell lies within the radius of every spare of one cluster
(plan, section "Spare cells").

A spare is a component named PREFIX + "c" + cluster number + "_" + kind
and index; its tie cells are named ..._tie_<N>. Distances are between cell
centres, in microns.
"""

import argparse
import os
import re
import sys

import numpy

# no bytecode folder beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402

NAME = re.compile(r"^(?P<cluster>c\d+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)$")
OUTPUT_PINS = {"Y", "QN", "Q"}


def centre(layout, masters, name):
    cell, location, orient = layout.components[name]
    if location is None:
        def_reader.fail(f"{name} is not placed")
    master = masters[cell]
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return location[0] + width / 2.0, location[1] + height / 2.0


def lef_inputs(paths, cells):
    """Signal input pins of the given cells, by their LEF directions."""
    inputs = {}
    for path in paths:
        cell = pin = None
        with def_reader.open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = words[1] if words[1] in cells else None
                elif cell and words[0] == "PIN":
                    pin = words[1]
                elif cell and pin and words[0] == "DIRECTION" and words[1].rstrip(";") == "INPUT":
                    inputs.setdefault(cell, set()).add(pin)
                elif cell and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    inputs.get(cell, set()).discard(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = None
    return inputs


def read(args):
    masters, _ = def_reader.read_lefs(args.lefs)
    layout = def_reader.read_def(args.def_file)
    for cell, _, _ in layout.components.values():
        if cell not in masters:
            def_reader.fail(f"no LEF for {cell} of {layout.design}")
    spares = {}
    ties = {}
    for name, (cell, _, _) in sorted(layout.components.items()):
        if not name.startswith(args.prefix):
            continue
        match = NAME.match(name[len(args.prefix):])
        if match is None:
            def_reader.fail(f"spare {name} does not follow the naming")
        if match["kind"] == "tie":
            ties[name] = (match["cluster"], cell)
        else:
            spares[name] = (match["cluster"], match["kind"], cell)
    if not spares:
        def_reader.fail(f"{layout.design} has no spare cells named {args.prefix}*")
    pins = {}
    drivers = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pins.setdefault(inst, {})[pin] = net
            if inst in ties:
                drivers[net] = inst
    return masters, layout, spares, ties, pins, drivers


def write_table(args):
    masters, layout, spares, ties, pins, drivers = read(args)
    lines = [
        f"# Spare cells of {layout.design}, written by scripts/spares.py from {args.def_file}",
        "# name kind cell cluster x_um y_um orient inputs (pin=net)",
    ]
    for name in sorted(spares, key=lambda n: (spares[n][0], n)):
        cluster, kind, cell = spares[name]
        x, y = layout.components[name][1]
        inputs = " ".join(f"{pin}={net}" for pin, net in sorted(pins.get(name, {}).items()))
        lines.append(f"{name} {kind} {cell} {cluster} {x:.3f} {y:.3f} {layout.components[name][2]} {inputs}")
    for name in sorted(ties):
        cluster, cell = ties[name]
        x, y = layout.components[name][1]
        outputs = " ".join(f"{pin}={net}" for pin, net in sorted(pins.get(name, {}).items()))
        lines.append(f"{name} tie {cell} {cluster} {x:.3f} {y:.3f} {layout.components[name][2]} {outputs}")
    lines.append(f"# {len(spares)} spare cells and {len(ties)} tie cells in "
                 f"{len({c for c, _, _ in spares.values()})} clusters")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{layout.design}: {len(spares)} spare cells, {len(ties)} tie cells, table {args.out}")


def level_kinds(path):
    """Kind, cell and count of the level's spare_kinds in its flow settings."""
    with def_reader.open_text(path) as handle:
        match = re.search(r"^set spare_kinds \{(.*?)^\}", handle.read(), re.S | re.M)
    if match is None:
        def_reader.fail(f"no spare_kinds in {path}")
    words = match[1].split()
    if not words or len(words) % 3:
        def_reader.fail(f"spare_kinds in {path} is not kind, cell, count triples")
    return {kind: (cell, int(count)) for kind, cell, count in zip(words[0::3], words[1::3], words[2::3])}


def check(args):
    masters, layout, spares, ties, pins, drivers = read(args)
    plan = {kind: (None, 1) for kind in args.kinds.split(",")} if args.kinds else level_kinds(args.kinds_from)
    failures = []

    clusters = {}
    for name, (cluster, kind, cell) in spares.items():
        clusters.setdefault(cluster, {}).setdefault(kind, []).append(name)
        if kind in plan and plan[kind][0] not in (None, cell):
            failures.append(f"{name} is a {cell}, where its kind {kind} is a {plan[kind][0]}")
    for cluster, held in sorted(clusters.items()):
        missing = [kind for kind, (_, count) in plan.items() if len(held.get(kind, [])) < count]
        if missing:
            failures.append(f"cluster {cluster} lacks {','.join(missing)}")

    # Every input, a flip-flop's clock too, tied to its cluster's tie cells,
    # and every output open. A spare that a change uses has exactly the
    # connections of its edit table on the pins that the table names.
    used = {name: edits for name, edits in (read_edits(args.used) if args.used else {}).items()
            if name.startswith(args.prefix)}
    inputs = lef_inputs(args.lefs, {cell for _, _, cell in spares.values()})
    for name, (cluster, kind, cell) in sorted(spares.items()):
        connected = pins.get(name, {})
        edited = used.get(name, {})
        for pin, net in sorted(edited.items()):
            if connected.get(pin) != net:
                failures.append(f"{name} {pin} is on {connected.get(pin)}, its edit says {net}")
        for pin, net in sorted(connected.items()):
            if pin in OUTPUT_PINS and pin not in edited:
                failures.append(f"{name} output {pin} drives {net}")
        for pin in sorted(inputs.get(cell, ())):
            net = connected.get(pin)
            if pin in edited:
                continue
            if net is None:
                failures.append(f"{name} input {pin} is unconnected")
            elif drivers.get(net) is None or ties[drivers[net]][0] != cluster:
                failures.append(f"{name} input {pin} on {net}, not a tie of its cluster")
    for name in sorted(set(used) - set(spares)):
        failures.append(f"the edit table uses {name}, which is no spare")

    # area share against the level's other standard cells
    spare_area = sum(masters[layout.components[n][0]].area for n in list(spares) + list(ties))
    logic_area = sum(masters[cell].area for name, (cell, _, _) in layout.components.items()
                     if masters[cell].is_cell and name not in spares and name not in ties)
    share = spare_area / logic_area
    if share > args.max_share:
        failures.append(f"spare area {spare_area:.1f} um2 is {100 * share:.2f}% of the cells' "
                        f"{logic_area:.1f} um2, over {100 * args.max_share:.1f}%")

    # every standard cell against the farthest spare of its best cluster
    cells = [name for name, (cell, _, _) in layout.components.items()
             if not masters[cell].is_block and name not in spares]
    points = numpy.array([centre(layout, masters, name) for name in cells])
    reach = numpy.full(len(cells), numpy.inf)
    for cluster, held in clusters.items():
        members = numpy.array([centre(layout, masters, n) for names in held.values() for n in names])
        farthest = numpy.zeros(len(cells))
        for x, y in members:
            farthest = numpy.maximum(farthest, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
        reach = numpy.minimum(reach, farthest)
    worst = int(numpy.argmax(reach))
    beyond = int(numpy.sum(reach > args.radius))
    if beyond:
        failures.append(f"{beyond} of {len(cells)} standard cells lie beyond {args.radius} um of every "
                        f"cluster, the worst {cells[worst]} at {reach[worst]:.1f} um")

    flops = sum(1 for _, kind, _ in spares.values() if kind == "flop")
    if used:
        print(f"{layout.design}: {len(used)} spares used by the edit table {args.used}, "
              f"{len(spares) - len(used)} left")
    print(f"{layout.design}: {len(spares)} spare cells ({flops} flip-flops) and {len(ties)} tie cells "
          f"in {len(clusters)} clusters, {spare_area:.1f} um2 = {100 * share:.2f}% of the other cells' area; "
          f"the farthest of {len(cells)} standard cells lies {reach[worst]:.1f} um from the farthest spare "
          f"of its nearest whole cluster")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS spares of {layout.design}")


def read_edits(path):
    """Spare pins that an edit table moves, with their new nets."""
    used = {}
    with def_reader.open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 4:
                def_reader.fail(f"{path}: unread edit {line.strip()}")
            used.setdefault(words[0], {})[words[1]] = words[3]
    return used


def write_changes(args):
    """Spares after a change: each used one with its nets, and what is left
    in every cluster."""
    masters, layout, spares, ties, pins, drivers = read(args)
    used = {name: edits for name, edits in read_edits(args.used).items() if name in spares}
    lines = [
        f"# Spare cells of {layout.design} after the change, written by scripts/spares.py",
        f"# from {args.def_file} and the edit table {args.used}",
        "# used: name kind cluster x_um y_um drives inputs (pin=net)",
    ]
    for name in sorted(used, key=lambda n: (spares[n][0], n)):
        cluster, kind, cell = spares[name]
        x, y = layout.components[name][1]
        connected = pins.get(name, {})
        output = next((f"{pin}={net}" for pin, net in sorted(connected.items()) if pin in OUTPUT_PINS), "-")
        inputs = " ".join(f"{pin}={net}" for pin, net in sorted(connected.items()) if pin not in OUTPUT_PINS)
        lines.append(f"used {name} {kind} {cluster} {x:.3f} {y:.3f} {output} {inputs}")
    lines.append("# left: cluster, then each kind with the count still free")
    clusters = {}
    for name, (cluster, kind, _) in spares.items():
        clusters.setdefault(cluster, {}).setdefault(kind, 0)
        if name not in used:
            clusters[cluster][kind] += 1
    for cluster in sorted(clusters):
        free = " ".join(f"{kind}={count}" for kind, count in sorted(clusters[cluster].items()))
        lines.append(f"left {cluster} {free}")
    by_kind = {}
    for name in used:
        by_kind[spares[name][1]] = by_kind.get(spares[name][1], 0) + 1
    lines.append(f"# {len(used)} of {len(spares)} spares used in {len({spares[n][0] for n in used})} clusters: "
                 + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{layout.design}: {len(used)} spares used, table {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["table", "check", "changes"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out")
    kinds = parser.add_mutually_exclusive_group()
    kinds.add_argument("--kinds", help="kinds that every cluster holds, comma-separated")
    kinds.add_argument("--kinds-from", help="the level's flow settings, whose spare_kinds give the kinds")
    parser.add_argument("--radius", type=float, default=25.0)
    parser.add_argument("--max-share", type=float, default=0.02)
    parser.add_argument("--used", help="edit table of a change that uses spares")
    args = parser.parse_args()
    if args.action == "changes":
        if not args.out or not args.used:
            def_reader.fail("changes needs --out and --used")
        write_changes(args)
    elif args.action == "table":
        if not args.out:
            def_reader.fail("table needs --out")
        write_table(args)
    else:
        if not args.kinds and not args.kinds_from:
            def_reader.fail("check needs --kinds or --kinds-from")
        check(args)


if __name__ == "__main__":
    main()
