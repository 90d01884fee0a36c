#!/usr/bin/env python3
"""GDS of the routed block from its DEF and the cell and SRAM layouts."""

import argparse
import re
import sys

import klayout.db as db

# sky130 GDS numbers of the routing layers, and the fill layers (cmmN.fill) of the metals
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
FILL = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
FILL_DATATYPE = 28


def block_masters(lef_files):
    """Names of the LEF macros of class BLOCK."""
    masters = set()
    for lef in lef_files:
        name = None
        with open(lef) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters.add(name)
    return masters


def macro_placements(def_file, masters, dbu):
    """Lower-left corners, in database units, of the components of the given masters."""
    corners = set()
    pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1) in masters:
                corners.add((round(int(match.group(2)) / units / dbu), round(int(match.group(3)) / units / dbu)))
    return corners


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = False
    config.produce_regions = False

    # The technology file leaves fill shapes unmapped, so send each metal's fill to its fill layer.
    layer_map = config.layer_map
    for name, layer in FILL.items():
        layer_map.map(f"'{name}.FILL' : {layer}/{FILL_DATATYPE}")
    config.layer_map = layer_map

    print(f"gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Empty the abstracts so that the kit's layouts replace them. Vias and the fill stay as read.
    kept = (top.name, f"{top.name}_DEF_FILL")
    for cell in layout.each_cell():
        if cell.name not in kept and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        print(f"gds: merging {gds}")
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    # Fill goes into the top cell itself, not into a cell of its own.
    fill_cell = merged.cell(f"{top.name}_DEF_FILL")
    if fill_cell is not None:
        for instance in list(merged_top.each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten()
        merged.delete_cell(fill_cell.cell_index())
    if len(merged.top_cells()) != 1:
        print(f"gds: top cells {' '.join(c.name for c in merged.top_cells())}", file=sys.stderr)
        return 1

    # Every placed cell needs a layout.
    missing = sorted(
        cell.name
        for cell in merged.each_cell()
        if cell.cell_index() != merged_top.cell_index() and cell.is_empty() and cell.child_cells() == 0
    )
    if missing:
        print(f"gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    # A mirrored block comes in placed about its DEF location rather than from it, because its abstract has no
    # extent when the DEF is read. Move each one so that its lower-left corner is the DEF location.
    blocks = block_masters(args.lef)
    placements = macro_placements(args.def_file, blocks, merged.dbu)
    corners = set()
    for instance in list(merged_top.each_inst()):
        if instance.cell.name not in blocks:
            continue
        box = instance.bbox()
        if instance.trans.is_mirror():
            width = box.width()
            for shift in (0, width, -width):
                if (box.left + shift, box.bottom) in placements:
                    instance.transform(db.Trans(db.Vector(shift, 0)))
                    break
            box = instance.bbox()
        corners.add((box.left, box.bottom))
    if corners != placements:
        print(f"gds: blocks at {sorted(corners)}, the DEF places them at {sorted(placements)}", file=sys.stderr)
        return 1
    print(f"gds: {len(corners)} blocks at their DEF locations")

    # Copy the block's pin shapes to the drawing layers, where the router's wires end.
    copied = 0
    for name, layer in METALS.items():
        source = merged.find_layer(layer, PIN_DATATYPE)
        if source is None:
            continue
        target = merged.layer(layer, DRAWING_DATATYPE)
        shapes = merged_top.shapes(source)
        copied += shapes.size()
        merged_top.shapes(target).insert(shapes)
    print(f"gds: {copied} pin shapes copied to the drawing layers")

    fills = 0
    for layer in FILL.values():
        index = merged.find_layer(layer, FILL_DATATYPE)
        if index is not None:
            fills += merged_top.shapes(index).size()
    print(f"gds: {fills} fill shapes")

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    merged.write(args.output, save_options)
    print(f"gds: wrote {args.output}, top cell {merged_top.name}, {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
