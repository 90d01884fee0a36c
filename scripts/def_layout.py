"""Outline, pins, components and met5 straps of a routed DEF."""

import re
from collections import Counter

NUMBER = r"(-?\d+)"
POINT = re.compile(r"\(\s*" + NUMBER + r"\s+" + NUMBER + r"\s*\)")


class Pin:
    def __init__(self, name, net, direction, use):
        self.name = name
        self.net = net
        self.direction = direction
        self.use = use
        # absolute rectangles in microns, as (layer, x0, y0, x1, y1)
        self.rects = []

    @property
    def is_supply(self):
        return self.use in ("POWER", "GROUND")


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        self.masters = Counter()
        self.straps = []


def transform(box, origin, orient):
    """Place a pin shape given relative to its origin, for the eight DEF orientations."""
    (x0, y0), (x1, y1) = box
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    corners = [turns(x0, y0), turns(x1, y1)]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def statements(lines):
    """Join the lines of a DEF section into statements that end with a semicolon."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_pins(lines, units, layout):
    for statement in statements(lines):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not head:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pin = Pin(head.group(1), head.group(2), direction.group(1) if direction else "INPUT",
                  use.group(1) if use else "SIGNAL")
        # place each port's shapes at its origin
        for port in re.split(r"\+\s+PORT\b", statement)[1:]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                raise ValueError(f"pin {pin.name} has a port without placement")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, box in re.findall(r"\+\s+LAYER\s+(\S+)\s+(\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", port):
                points = [(int(x), int(y)) for x, y in POINT.findall(box)]
                x0, y0, x1, y1 = transform(points, origin, place.group(3))
                pin.rects.append((layer, x0 / units, y0 / units, x1 / units, y1 / units))
        layout.pins[pin.name] = pin


def read_straps(lines, units, layout, strap_layer):
    net = None
    for line in lines:
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        stripe = re.search(r"%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
                           % re.escape(strap_layer), line)
        if stripe and net:
            width, x0, y0, x1, y1 = stripe.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            layout.straps.append((net, int(width) / units, int(x0) / units, int(y0) / units,
                                  int(x1) / units, int(y1) / units))


def read_def(path, strap_layer="met5"):
    """Read what the views are checked against. Nets and their wiring are skipped."""
    layout = Layout()
    section = None
    lines = []
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("DESIGN "):
                    layout.design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout.die = tuple(value / layout.units for value in values[:4])
                elif line.startswith(("PINS ", "COMPONENTS ", "SPECIALNETS ")):
                    section = line.split()[0]
                    lines = []
                elif line.startswith("NETS "):
                    break
            elif line.startswith("END " + section):
                if section == "PINS":
                    read_pins(lines, layout.units, layout)
                elif section == "SPECIALNETS":
                    read_straps(lines, layout.units, layout, strap_layer)
                section = None
            elif section == "COMPONENTS":
                component = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if component:
                    layout.masters[component.group(1)] += 1
            else:
                lines.append(line)
    if layout.units is None or layout.die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if not layout.pins or not layout.masters:
        raise ValueError(f"{path}: no PINS or COMPONENTS section")
    return layout
