#!/usr/bin/env python3
"""Finds what the router and the placer leave against two of the kit's layout rules, for the ECO stage to mend.

npc   Cells that abut can leave their npc shapes (GDS 95/20) closer than the kit's 0.27 um (rule npc.2),
      since the placer does not know the layer. Reads the cells' layouts and a list of placed cells, and
      writes each pair of cells between which the merged npc shapes stand closer than that.
holes The router can close a loop in one net's metal around a hole smaller than the kit's minimum hole area
      (rules m1.7 to m4.7), since the technology LEF gives no such area. Reads a list of wire shapes and
      writes each hole under its layer's limit, as rectangles, with the net around it.

Coordinates in the lists are database units; the first line of each input gives them: 'dbu N' (units a um).
"""

import argparse
import sys
from collections import defaultdict

import klayout.db as db

NPC = (95, 20)
BOUNDARY = (236, 0)
# orientation names of the layout database as klayout's (quarter turns, mirrored at the x axis first)
ORIENT = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
          "MX": (0, True), "MY": (2, True), "MXR90": (1, True), "MYR90": (3, True)}


def read_list(path):
    with open(path) as source:
        first = source.readline().split()
        if len(first) != 2 or first[0] != "dbu":
            sys.exit("layout_mend: %s does not start with 'dbu N'" % path)
        units = int(first[1])
        rows = [line.split() for line in source if line.strip()]
    return units, rows


def cell_shapes(gds, units):
    """npc polygons and outline of every cell in the library, in database units of the design."""
    layout = db.Layout()
    layout.read(gds)
    npc_layer = layout.find_layer(*NPC)
    boundary_layer = layout.find_layer(*BOUNDARY)
    if npc_layer is None or boundary_layer is None:
        sys.exit("layout_mend: %s has no npc or no outline layer" % gds)
    scale = layout.dbu * units
    shapes = {}
    for cell in layout.each_cell():
        outline = db.Region(cell.begin_shapes_rec(boundary_layer)).bbox()
        npc = db.Region(cell.begin_shapes_rec(npc_layer)).merged()
        if outline.empty():
            # Some fill and tap cells have no outline; without npc they take no part.
            if npc.is_empty():
                shapes[cell.name] = None
            continue
        move = db.ICplxTrans(scale, 0, False, -outline.left * scale, -outline.bottom * scale)
        shapes[cell.name] = ([p.transformed(move) for p in npc.each()],
                             round(outline.width() * scale), round(outline.height() * scale))
    return shapes


def npc_pairs(args):
    units, rows = read_list(args.cells)
    shapes = cell_shapes(args.gds, units)
    region = db.Region()
    boxes = []
    unknown = set()
    for row in rows:
        if len(row) != 5:
            sys.exit("layout_mend: cannot read the cell line '%s'" % " ".join(row))
        name, master, x, y, orient = row[0], row[1], int(row[2]), int(row[3]), row[4]
        if master not in shapes:
            unknown.add(master)
            continue
        if shapes[master] is None:
            continue
        polygons, width, height = shapes[master]
        if orient not in ORIENT:
            sys.exit("layout_mend: orientation %s of %s is not known" % (orient, name))
        # The database places a cell by the lower left corner of its turned outline.
        turn = db.Trans(ORIENT[orient][0], ORIENT[orient][1], 0, 0)
        outline = db.Box(0, 0, width, height).transformed(turn)
        place = db.Trans(x - outline.left, y - outline.bottom) * turn
        box = db.Box(x, y, x + outline.width(), y + outline.height())
        boxes.append((box, name))
        for polygon in polygons:
            region.insert(polygon.transformed(place))
    if unknown:
        sys.exit("layout_mend: no layout for %s" % ", ".join(sorted(unknown)))
    space = round(args.npc_space * units)
    markers = region.space_check(space, False, db.Metrics.Euclidian)
    # each marker to the cells whose outlines its edges touch
    index = defaultdict(list)
    step = 10 * units
    for box, name in boxes:
        for gx in range(box.left // step, box.right // step + 1):
            for gy in range(box.bottom // step, box.top // step + 1):
                index[(gx, gy)].append((box, name))
    pairs = []
    for marker in markers.each():
        near = set()
        for edge in (marker.first, marker.second):
            probe = db.Box(edge.p1, edge.p2).enlarged(1, 1)
            for gx in range(probe.left // step, probe.right // step + 1):
                for gy in range(probe.bottom // step, probe.top // step + 1):
                    for box, name in index[(gx, gy)]:
                        if box.touches(probe):
                            near.add(name)
        marker_box = marker.bbox()
        pairs.append("%s %d %d %s" % (" ".join(sorted(near)) or "-", marker_box.center().x, marker_box.center().y,
                                      "cells" if len(near) > 1 else "one"))
    with open(args.out, "w") as out:
        out.write("".join(line + "\n" for line in pairs))
    print("layout_mend: %d cells, %d npc spacing markers" % (len(boxes), len(pairs)))


def holes(args):
    units, rows = read_list(args.shapes)
    limits = {}
    for item in args.limit:
        layer, area = item.split("=")
        limits[layer] = float(area)
    regions = defaultdict(db.Region)
    shapes = defaultdict(list)
    for row in rows:
        if len(row) != 6:
            sys.exit("layout_mend: cannot read the shape line '%s'" % " ".join(row))
        net, layer = row[0], row[1]
        if layer not in limits:
            continue
        box = db.Box(*map(int, row[2:]))
        regions[layer].insert(box)
        shapes[layer].append((box, net))
    found = []
    for layer, region in sorted(regions.items()):
        limit = limits[layer] * units * units
        for hole in region.merged().holes().each():
            if hole.area() >= limit:
                continue
            probe = hole.bbox().enlarged(1, 1)
            nets = sorted({net for box, net in shapes[layer] if box.touches(probe)})
            for part in hole.decompose_trapezoids():
                box = part.bbox()
                found.append("%s %s %d %d %d %d %d" % ("|".join(nets), layer, box.left, box.bottom, box.right,
                                                        box.top, len(nets)))
    with open(args.out, "w") as out:
        out.write("".join(line + "\n" for line in found))
    print("layout_mend: %d shapes, %d rectangles of holes under the minimum area" %
          (sum(len(s) for s in shapes.values()), len(found)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="what", required=True)
    npc = sub.add_parser("npc")
    npc.add_argument("--gds", required=True, help="the kit's standard cell layouts")
    npc.add_argument("--cells", required=True, help="placed cells: name master x y orientation")
    npc.add_argument("--npc-space", type=float, default=0.27, help="the kit's npc spacing, um")
    npc.add_argument("--out", required=True)
    hole = sub.add_parser("holes")
    hole.add_argument("--shapes", required=True, help="wire shapes: net layer x1 y1 x2 y2")
    hole.add_argument("--limit", action="append", required=True, help="LAYER=AREA, the smallest hole in um2")
    hole.add_argument("--out", required=True)
    args = parser.parse_args()
    npc_pairs(args) if args.what == "npc" else holes(args)


if __name__ == "__main__":
    main()
