#!/usr/bin/env python3
"""Splices the routes of a metal-only change into the base layout's DEF.

The routing session holds every net that the change leaves alone as special
wiring, so only the changed nets come from it: nets routed again whole, new
nets and nets that gain a branch. Every other line of the base DEF is kept
as it is. The splice fails if a changed net gains or loses a wire outside
the layers that the change may use.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_nets(path):
    """Header lines, NETS entries by name in order, and trailer lines."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        fail(f"{path} has no NETS section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END NETS")), None)
    if end is None:
        fail(f"{path}: NETS section has no end")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words and words[0] == "-":
            current = words[1]
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f"{path}: line outside a net in NETS: {line.strip()}")
        entries[current].append(line)
    return lines[:start], entries, order, lines[end:]


def shapes(entry):
    """Wire segments, vias and patches of one net, as comparable tuples."""
    text = " ".join(line.strip() for line in entry)
    routing = text.split("+ ROUTED", 1)
    found = set()
    if len(routing) < 2:
        return found
    for statement in re.split(r"\bNEW\b", routing[1]):
        statement = statement.split(";")[0]
        statement = re.split(r"\s\+\s", statement)[0]
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        previous = None
        rest = statement[statement.index(layer) + len(layer):]
        for token in re.finditer(r"\(\s*[^()]*\)|RECT\s*\([^()]*\)|[A-Za-z_][\w\[\]]*", rest):
            item = token.group(0)
            if item.startswith("RECT"):
                numbers = [int(v) for v in re.findall(r"-?\d+", item)]
                found.add(("rect", layer, previous, tuple(numbers)))
            elif item.startswith("("):
                match = POINT.match(item)
                if not match:
                    fail(f"unread point {item}")
                x = previous[0] if match.group(1) == "*" else int(match.group(1))
                y = previous[1] if match.group(2) == "*" else int(match.group(2))
                point = (x, y)
                if previous is not None and point != previous:
                    found.add(("wire", layer, tuple(sorted((previous, point))), match.group(3)))
                previous = point
            else:
                if item == "TAPER":
                    continue
                if item in ("MASK", "TAPERRULE", "STYLE", "VIRTUAL"):
                    fail(f"unexpected routing keyword {item}")
                found.add(("via", item, previous))
    return found


def lines_of(found):
    """Wire segments merged into maximal runs on each layer and track."""
    runs = {}
    for shape in found:
        if shape[0] != "wire":
            continue
        (x1, y1), (x2, y2) = shape[2]
        if x1 == x2:
            key, low, high = (shape[1], "x", x1, shape[3]), min(y1, y2), max(y1, y2)
        elif y1 == y2:
            key, low, high = (shape[1], "y", y1, shape[3]), min(x1, x2), max(x1, x2)
        else:
            fail(f"diagonal wire {shape}")
        runs.setdefault(key, []).append((low, high))
    merged = {}
    for key, spans in runs.items():
        spans.sort()
        out = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= out[-1][1]:
                out[-1][1] = max(out[-1][1], high)
            else:
                out.append([low, high])
        merged[key] = out
    return merged


def uncovered(spans, cover):
    """Parts of spans that no span of cover holds."""
    left = []
    for low, high in spans:
        pieces = [(low, high)]
        for c_low, c_high in cover:
            next_pieces = []
            for p_low, p_high in pieces:
                if c_high <= p_low or c_low >= p_high:
                    next_pieces.append((p_low, p_high))
                    continue
                if p_low < c_low:
                    next_pieces.append((p_low, c_low))
                if c_high < p_high:
                    next_pieces.append((c_high, p_high))
            pieces = next_pieces
        left += pieces
    return left


def compare(old, new):
    """Base shapes that the new wiring lacks, and shapes that it adds."""
    old_runs, new_runs = lines_of(old), lines_of(new)
    lost, added = [], []
    for key, spans in old_runs.items():
        lost += [(key, piece) for piece in uncovered(spans, new_runs.get(key, []))]
    for key, spans in new_runs.items():
        added += [(key, piece) for piece in uncovered(spans, old_runs.get(key, []))]
    others_old = {shape for shape in old if shape[0] != "wire"}
    others_new = {shape for shape in new if shape[0] != "wire"}
    lost += sorted(others_old - others_new, key=str)
    added += sorted(others_new - others_old, key=str)
    return lost, added


def layers_of(added, via_layers):
    used = set()
    for shape in added:
        if shape[0] == "via":
            used.update(via_layers.get(shape[1], {shape[1]}))
        elif shape[0] == "rect":
            used.add(shape[1])
        else:
            used.add(shape[0][0])
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="net list of the routing session")
    parser.add_argument("--layers", nargs="+", required=True, help="layers and vias the change may use")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    kinds = {}
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or words[0] not in ("rerouted", "new", "branch"):
                fail(f"{args.nets}: unread line {line.strip()}")
            kinds[words[1]] = words[0]
    if not kinds:
        fail(f"{args.nets} lists no net")

    head, base, order, tail = read_nets(args.base)
    _, routed, _, _ = read_nets(args.routed)
    allowed = set(args.layers)
    via_layers = {}
    for name in ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89"):
        low, high = int(name[3]), int(name[4])
        via_layers[name] = {f"M{low}", f"V{low}", f"M{high}"}

    report = []
    for name, kind in sorted(kinds.items()):
        if name not in routed:
            fail(f"{name} is not a routed net of the session")
        new_shapes = shapes(routed[name])
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed[name][0].split("+")[0]))
        if not new_shapes and pins > 1:
            fail(f"{name} has {pins} pins and no wires after routing")
        lost, added = compare(shapes(base[name]) if kind == "branch" else set(), new_shapes)
        outside = layers_of(lost, via_layers) - allowed
        if outside:
            fail(f"branch net {name} lost base wires on {sorted(outside)}")
        outside = layers_of(added, via_layers) - allowed
        if outside:
            fail(f"{name} ({kind}) has new wires on {sorted(outside)}")
        report.append(f"{kind} {name} {len(added)} shapes added, {len(lost)} taken away, "
                      f"on {' '.join(sorted(layers_of(added + lost, via_layers)))}")

    new_names = [name for name, kind in sorted(kinds.items()) if kind == "new"]
    for name in new_names:
        if name in base:
            fail(f"new net {name} is already in the base layout")
    with open(args.out, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {len(order) + len(new_names)} ;\n")
        for name in order:
            handle.writelines(routed[name] if name in kinds else base[name])
        for name in new_names:
            handle.writelines(routed[name])
        handle.writelines(tail)

    with open(args.report, "w") as handle:
        handle.write("# Changed nets of the metal-only change, written by scripts/splice_routes.py\n")
        handle.write("\n".join(report) + "\n")
    print(f"{len(kinds)} changed nets spliced: {sum(k == 'rerouted' for k in kinds.values())} routed again, "
          f"{len(new_names)} new, {sum(k == 'branch' for k in kinds.values())} branches")


if __name__ == "__main__":
    main()
