#!/usr/bin/env python3
"""Map of the static drop over a die, from the pin voltages of a drop analysis."""

import argparse
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402

# ColorBrewer YlOrRd, low drop to high
COLORS = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026]
BINS_ACROSS = 60
# what a line of the view's text font holds at 400 pixels
LINE_CHARACTERS = 46
OUTLINE = 0x606060
INK = 0x000000


def read_drops(path, net, supply):
    """Drop in volts at each pin of the net, with its place in microns."""
    drops = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                if row["Terminal"] != net:
                    continue
                voltage = float(row["Voltage"])
                drop = supply - voltage if net == "VDD" else voltage
                drops.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    except (OSError, KeyError, ValueError) as error:
        def_reader.fail(f"cannot read pin voltages from {path}: {error}")
    if not drops:
        def_reader.fail(f"{path} holds no voltage of a {net} pin")
    return drops


def block_boxes(layout, masters):
    boxes = []
    for cell, location, orient in layout.components.values():
        master = masters.get(cell)
        if master is None or not master.is_block or location is None:
            continue
        width, height = master.width, master.height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((location[0], location[1], location[0] + width, location[1] + height))
    return boxes


def draw(args):
    masters, _ = def_reader.read_lefs(args.lefs)
    layout = def_reader.read_def(args.def_file, with_nets=False)
    left, bottom, right, top = layout.die
    width, height = right - left, top - bottom
    drops = read_drops(args.voltages, args.net, args.supply)
    worst_x, worst_y, worst, worst_instance = max(drops, key=lambda entry: entry[2])
    if worst <= 0:
        def_reader.fail(f"{args.voltages}: no drop on {args.net}")

    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("drop_map")
    layers = [picture.layer(index + 1, 0) for index in range(len(COLORS))]
    outline_layer = picture.layer(20, 0)
    ink_layer = picture.layer(21, 0)
    text_layer = picture.layer(22, 0)

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    # worst drop of the pins in each bin
    step = max(width, height) / BINS_ACROSS
    columns = max(1, round(width / step))
    rows = max(1, round(height / step))
    worst_in_bin = {}
    for x, y, drop, _ in drops:
        column = min(columns - 1, max(0, int((x - left) / width * columns)))
        row = min(rows - 1, max(0, int((y - bottom) / height * rows)))
        worst_in_bin[column, row] = max(drop, worst_in_bin.get((column, row), 0.0))
    regions = [db.Region() for _ in COLORS]
    for (column, row), drop in worst_in_bin.items():
        level = min(len(COLORS) - 1, int(len(COLORS) * drop / worst))
        x1 = left + column * width / columns
        y1 = bottom + row * height / rows
        regions[level].insert(box(x1, y1, x1 + width / columns, y1 + height / rows).to_itype(picture.dbu))
    for region, layer in zip(regions, layers):
        cell.shapes(layer).insert(region.merged())

    # die, blocks and the worst pin
    thickness = 0.004 * max(width, height)

    def frame(x1, y1, x2, y2):
        outer = db.Region(box(x1, y1, x2, y2).to_itype(picture.dbu))
        return outer - outer.sized(-round(thickness / picture.dbu))

    cell.shapes(outline_layer).insert(frame(left, bottom, right, top))
    for x1, y1, x2, y2 in block_boxes(layout, masters):
        cell.shapes(outline_layer).insert(frame(x1, y1, x2, y2))
    radius = 0.03 * max(width, height)
    ring = db.DPolygon.ellipse(box(worst_x - radius, worst_y - radius, worst_x + radius, worst_y + radius), 48)
    inner = db.DPolygon.ellipse(box(worst_x - 0.7 * radius, worst_y - 0.7 * radius,
                                    worst_x + 0.7 * radius, worst_y + 0.7 * radius), 48)
    marker = db.Region(ring.to_itype(picture.dbu)) - db.Region(inner.to_itype(picture.dbu))
    cell.shapes(ink_layer).insert(marker)

    # titles above the die, scale below it
    line = 0.06 * max(width, height)
    texts = [
        (args.title, top + 2.9 * line),
        (f"worst {1e3 * worst:.2f} mV ({100 * worst / args.supply:.3f}%) at ({worst_x:.1f}, {worst_y:.1f})",
         top + 1.9 * line),
        (args.label if len(args.label) <= LINE_CHARACTERS else "..." + args.label[3 - LINE_CHARACTERS:],
         top + 0.9 * line),
    ]
    for text, y in texts:
        cell.shapes(text_layer).insert(db.DText(text, left, y))
    scale_top = bottom - 0.5 * line
    scale_bottom = scale_top - 0.6 * line
    segment = width / 2 / len(COLORS)
    for index, layer in enumerate(layers):
        cell.shapes(layer).insert(box(left + index * segment, scale_bottom, left + (index + 1) * segment, scale_top))
    cell.shapes(outline_layer).insert(frame(left, scale_bottom, left + width / 2, scale_top))
    cell.shapes(text_layer).insert(db.DText("0", left, scale_bottom - 0.9 * line))
    cell.shapes(text_layer).insert(db.DText(f"{1e3 * worst:.2f} mV", left + width / 2 - 3 * segment,
                                            scale_bottom - 0.9 * line))
    cell.shapes(text_layer).insert(db.DText(f"bins of {step:.1f} um", left + width / 2 + segment, scale_bottom))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(picture, False)
    view.max_hier()
    styles = [(index + 1, color, 0) for index, color in enumerate(COLORS)]
    styles += [(20, OUTLINE, 0), (21, INK, 0), (22, 0xffffff, 0)]
    for number, color, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)

    margin = 0.03 * max(width, height)
    window = box(left - margin, scale_bottom - 1.6 * line, right + margin, top + 3.8 * line)
    view.zoom_box(window)
    pixels_high = round(args.width * window.height() / window.width())
    view.save_image(args.out, args.width, pixels_high)
    print(f"wrote {args.out}: {args.net} worst {1e3 * worst:.2f} mV at {worst_instance}"
          f" ({worst_x:.1f}, {worst_y:.1f}), {len(drops)} pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="pin voltages of one net, as the drop analysis writes them")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's layout, for its die and blocks")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--label", default="", help="the run that the voltages come from")
    parser.add_argument("--width", type=int, default=400, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    draw(parser.parse_args())


if __name__ == "__main__":
    main()
