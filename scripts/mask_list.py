#!/usr/bin/env python3
"""Mask list of a metal-only ECO: each GDS layer of the top against the base layout."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# DEF names of KLayout's eight orientations (rotation code 0 to 7)
ORIENTATIONS = ("N", "W", "S", "E", "FS", "FE", "FN", "FW")
MAX_THREADS = 4
LISTED_CHANGES = 20


class MaskListError(Exception):
    pass


def fail(message):
    raise MaskListError(message)


def note(message):
    print(f"NOTE {message}", flush=True)


def kit_layer_maps():
    paths = []
    if os.environ.get("FLOW_HOME"):
        klayout = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
        paths += [os.path.join(klayout, "asap7.lyp"), os.path.join(klayout, "asap7.lyt")]
    if os.environ.get("PDK_ROOT"):
        paths.append(os.path.join(os.environ["PDK_ROOT"], "asap7", "klayout", "asap7.lyp"))
    return [path for path in paths if os.path.isfile(path)]


def layer_name(text):
    """'30 / 0 M3 drawing' or 'M3 drawing - 30/0' as M3.drawing."""
    text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", text)
    text = re.sub(r"\s*-\s*\d+\s*/\s*\d+\s*$", "", text)
    return ".".join(text.split())


def read_layer_map(paths):
    """Names of (layer, datatype) pairs, from layer properties (.lyp) and technology (.lyt) files."""
    names = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read the layer map {path}: {error}")
        if root.tag == "layer-properties":
            for entry in root.iter("properties"):
                source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
                name = layer_name(entry.findtext("name") or "")
                if source and name:
                    names.setdefault((int(source.group(1)), int(source.group(2))), name)
        elif root.tag == "technology":
            # the DEF reader's map, which holds layers the display map leaves unnamed
            text = root.findtext("reader-options/lefdef/layer-map") or ""
            for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
                names.setdefault((int(layer), int(datatype)), name)
        else:
            fail(f"{path} is neither a KLayout layer properties file nor a technology file")
    if not names:
        fail("the layer map names no layer: " + " ".join(paths))
    return names


def resolve_base_layers(specifications, names):
    """Pairs of the base layers, each given as L/D, as a full name (M1.pin) or as a layer (M1)."""
    pairs = set()
    for specification in specifications:
        number = re.fullmatch(r"(\d+)/(\d+)", specification)
        if number:
            pairs.add((int(number.group(1)), int(number.group(2))))
            continue
        wanted = specification.lower()
        found = {pair for pair, name in names.items()
                 if name.lower() == wanted or name.split(".")[0].lower() == wanted}
        if not found:
            fail(f"base layer {specification} is not in the layer map")
        pairs |= found
    return pairs


def read_layout(path, top_name, role):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read the {role} GDS {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"the {role} GDS {path} has no cell {top_name}")
    return layout, top


def layers_under(layout, top):
    """Layer index of each (layer, datatype) pair with shapes under the top cell."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            found[(info.layer, info.datatype)] = index
    return found


def flat_texts(top, index):
    texts = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def compare_layer(pair, sides, store):
    """XOR polygon count and area in dbu, and the texts on one side only, for one layer."""
    regions = []
    texts = []
    for layout, top, indexes in sides:
        index = indexes.get(pair)
        if index is None:
            regions.append(db.Region())
            texts.append(collections.Counter())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            texts.append(flat_texts(top, index))
    difference = regions[0] ^ regions[1]
    text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return difference.count(), difference.area(), text_changes


# Placement list

def placed_cell(cell, base_indexes):
    """Cells that draw a base layer, and abstract macros with no shapes; vias draw neither."""
    if cell.bbox().empty():
        return True
    return any(not cell.bbox(index).empty() for index in base_indexes)


def placements(layout, parent, base_indexes):
    """Placed instances of one cell by name, those without a name counted by record, and the blocks among them."""
    dbu = layout.dbu
    placed = {}
    named = {}
    unnamed = collections.Counter()
    blocks = set()
    for instance in parent.each_inst():
        cell = instance.cell
        if cell.cell_index() not in placed:
            placed[cell.cell_index()] = placed_cell(cell, base_indexes)
        # The DEF reader keeps each component's name in GDS property 1.
        name = instance.property(1)
        if not placed[cell.cell_index()] and name is None:
            continue
        if cell.child_instances():
            blocks.add(cell.name)
        for trans in instance.cell_inst.each_trans():
            record = (cell.name, round(trans.disp.x * dbu, 6), round(trans.disp.y * dbu, 6),
                      ORIENTATIONS[trans.rot])
            if name is None or str(name) in named:
                unnamed[record] += 1
            else:
                named[str(name)] = record
    return named, unnamed, blocks


def describe(record):
    cell, x, y, orientation = record
    return f"{cell} at ({x:.4f}, {y:.4f}) {orientation}"


def compare_placements(sides, top_name, base_indexes_of):
    """Changes of the placed instances of the top and of the blocks under it, as text lines."""
    lines = []
    counts = []
    pending = [top_name]
    seen = set()
    while pending:
        cell_name = pending.pop(0)
        seen.add(cell_name)
        lists = []
        for (layout, top, indexes), base_indexes in zip(sides, base_indexes_of):
            cell = layout.cell(cell_name)
            lists.append(placements(layout, cell, base_indexes) if cell else ({}, collections.Counter(), set()))
        (base_named, base_unnamed, base_blocks), (eco_named, eco_unnamed, eco_blocks) = lists
        changes = []
        for name in sorted(base_named.keys() | eco_named.keys()):
            before = base_named.get(name)
            after = eco_named.get(name)
            if before == after:
                continue
            if after is None:
                changes.append(f"removed {name}: {describe(before)}")
            elif before is None:
                changes.append(f"added {name}: {describe(after)}")
            elif before[0] != after[0]:
                changes.append(f"replaced {name}: {describe(before)} -> {describe(after)}")
            else:
                changes.append(f"moved {name}: {describe(before)} -> {describe(after)}")
        for record, number in sorted((base_unnamed - eco_unnamed).items()):
            changes += [f"removed unnamed instance: {describe(record)}"] * number
        for record, number in sorted((eco_unnamed - base_unnamed).items()):
            changes += [f"added unnamed instance: {describe(record)}"] * number
        instances = (len(base_named) + sum(base_unnamed.values()), len(eco_named) + sum(eco_unnamed.values()))
        verdict = "differs" if changes else "same"
        lines.append(f"placement {cell_name}: {instances[0]} placed instances in base, {instances[1]} in ECO, "
                     f"{len(changes)} changes: {verdict}")
        kinds = collections.Counter(change.split(" ")[0] for change in changes)
        counts += [f"{number} {kind} in {cell_name}" for kind, number in sorted(kinds.items())]
        lines += [f"  {change}" for change in changes[:LISTED_CHANGES]]
        if len(changes) > LISTED_CHANGES:
            lines.append(f"  and {len(changes) - LISTED_CHANGES} more")
        pending += sorted((base_blocks | eco_blocks) - seen - set(pending))
    return lines, counts


def mask_list(arguments):
    start = time.time()
    map_paths = arguments.layer_map or kit_layer_maps()
    if not map_paths:
        fail("no layer map given, and none found under $FLOW_HOME or $PDK_ROOT")
    names = read_layer_map(map_paths)
    base_pairs = resolve_base_layers(arguments.base_layers, names)

    for path, role in ((arguments.base_gds, "base"), (arguments.eco_gds, "ECO")):
        if not os.path.isfile(path):
            fail(f"the {role} GDS {path} does not exist")
    base = read_layout(arguments.base_gds, arguments.top, "base")
    eco = read_layout(arguments.eco_gds, arguments.top, "ECO")
    if abs(base[0].dbu - eco[0].dbu) > 1e-12:
        fail(f"database units differ: {base[0].dbu} um in the base GDS, {eco[0].dbu} um in the ECO's")
    dbu = base[0].dbu
    sides = [(layout, top, layers_under(layout, top)) for layout, top in (base, eco)]
    note(f"read both layouts in {time.time() - start:.0f} s")

    # layer XOR
    store = db.DeepShapeStore()
    store.threads = max(1, min(arguments.threads, MAX_THREADS))
    pairs = sorted(sides[0][2].keys() | sides[1][2].keys())
    rows = []
    differing_base = []
    for pair in pairs:
        layer_start = time.time()
        polygons, area, text_changes = compare_layer(pair, sides, store)
        presence = [pair in indexes for layout, top, indexes in sides]
        kind = "base" if pair in base_pairs else "other"
        differs = polygons > 0 or text_changes > 0 or not all(presence)
        remark = "" if all(presence) else ("only in base" if presence[0] else "only in ECO")
        rows.append((f"{pair[0]}/{pair[1]}", names.get(pair, "-"), kind, str(polygons),
                     f"{area * dbu * dbu:.6f}", str(text_changes), "differs" if differs else "same", remark))
        if differs and kind == "base":
            differing_base.append(f"{pair[0]}/{pair[1]} {names.get(pair, '-')}")
        elapsed = time.time() - layer_start
        if elapsed > 10:
            note(f"layer {pair[0]}/{pair[1]} took {elapsed:.0f} s")
    note(f"{len(pairs)} layers compared after {time.time() - start:.0f} s")

    # placement list
    base_indexes_of = [[indexes[pair] for pair in base_pairs if pair in indexes] for layout, top, indexes in sides]
    placement_lines, placement_changes = compare_placements(sides, arguments.top, base_indexes_of)
    note(f"placement compared after {time.time() - start:.0f} s")

    header = ("layer", "name", "kind", "xor_polygons", "xor_area_um2", "text_changes", "result", "")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    table = [f"# mask list of {arguments.top}: ECO {arguments.eco_gds} against base {arguments.base_gds}",
             "# base layers: " + " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(base_pairs)),
             "# " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip()]
    table += ["  " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    table += placement_lines
    if differing_base or placement_changes:
        reasons = []
        if differing_base:
            reasons.append("base layers differ: " + ", ".join(differing_base))
        if placement_changes:
            reasons.append("placement differs: " + ", ".join(placement_changes))
        table.append("MASK LIST FAIL " + "; ".join(reasons))
    else:
        changed = sum(1 for row in rows if row[6] == "differs")
        table.append(f"MASK LIST PASS {changed} of {len(rows)} layers differ, no base layer among them")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("top")
    parser.add_argument("table")
    parser.add_argument("--base-layers", nargs="+", required=True,
                        help="L/D pairs or names from the layer map; a bare name takes all its purposes")
    parser.add_argument("--layer-map", nargs="+", help=".lyp or .lyt files; the kit's by default")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    arguments = parser.parse_args()

    # A run that stops leaves no table, never the last run's.
    if os.path.exists(arguments.table):
        os.remove(arguments.table)
    try:
        table = mask_list(arguments)
    except MaskListError as error:
        print(f"FAIL mask list: {error}", file=sys.stderr)
        return 2
    except Exception as error:
        print(f"FAIL mask list: {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    folder = os.path.dirname(os.path.abspath(arguments.table))
    os.makedirs(folder, exist_ok=True)
    partial = arguments.table + ".partial"
    with open(partial, "w") as file:
        file.write("\n".join(table) + "\n")
    os.replace(partial, arguments.table)
    print("\n".join(table))
    print(f"table: {arguments.table}")
    return 0 if table[-1].startswith("MASK LIST PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
