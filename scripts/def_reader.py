"""The parts of LEF and DEF files that the layout checks read."""

import os
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return open(path)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_cell(self):
        # logic cells; fillers, decaps and taps are left out
        return self.kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW")

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lefs(paths):
    """Masters and sites of LEF files, sizes in microns."""
    masters = {}
    sites = {}
    for path in paths:
        current = None
        skipping = False
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif skipping:
                    skipping = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] in ("MACRO", "SITE") and len(words) > 1 and current is None:
                    current = Master(words[1])
                    (masters if words[0] == "MACRO" else sites)[words[1]] = current
                elif current is not None and words[0] == "CLASS" and not current.kind:
                    current.kind = " ".join(words[1:]).rstrip(" ;")
                elif current is not None and words[0] == "SIZE" and not current.width:
                    current.width = float(words[1])
                    current.height = float(words[3])
                elif current is not None and words[0] == "END" and words[1:2] == [current.name]:
                    current = None
    return masters, sites


class Layout:
    def __init__(self):
        self.design = ""
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}

    def microns(self, value):
        return value / self.units

    def core(self, sites):
        """Core box in microns: the bounding box of the rows."""
        if not self.rows:
            fail(f"{self.design} has no rows")
        boxes = []
        for site, x, y, count, step in self.rows:
            height = sites[site].height if site in sites else 0.27
            boxes.append((x, y, x + count * step, y + round(height * self.units)))
        return tuple(self.microns(value) for value in (
            min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)))


def read_def(path, with_nets=True):
    """Die, rows, components, pins and, optionally, net connections."""
    layout = Layout()
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout.design = words[1]
                elif words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout.die = tuple(layout.microns(value) for value in numbers[:4])
                elif words[0] == "ROW":
                    layout.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and with_nets):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(layout, statement)
            elif section == "PINS":
                read_pin(layout, statement)
            else:
                read_net(layout, statement)
            statement = []
    return layout


def read_component(layout, words):
    name, cell = words[1], words[2]
    location = None
    orient = ""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (layout.microns(int(words[index + 2])), layout.microns(int(words[index + 3])))
            orient = words[index + 5]
    layout.components[name] = (cell, location, orient)


def read_pin(layout, words):
    if "NET" in words:
        layout.pins[words[1]] = words[words.index("NET") + 1]


def read_net(layout, words):
    # connections stand between the name and the first property
    name = words[1]
    connections = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    layout.nets[name] = connections
