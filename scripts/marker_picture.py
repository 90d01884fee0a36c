"""Picture of a small window of a GDS layout round a DRC marker."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# sky130 drawing layers: name, layer, datatype, colour, KLayout stipple (0 solid, 4 and 8 hatched)
LAYERS = [
    ("li1", 67, 20, 0x7f3fbf, 8),
    ("mcon", 67, 44, 0x000000, 0),
    ("met1", 68, 20, 0x3f7fff, 4),
    ("via", 68, 44, 0x7f7f7f, 0),
    ("met2", 69, 20, 0xff3f3f, 5),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--centre", nargs=2, type=float, required=True, help="x y in um")
    parser.add_argument("--size", type=float, default=2.0, help="width and height of the window in um")
    parser.add_argument("--marker", nargs=4, type=float, help="x0 y0 x1 y1 of the marker edge or box in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    print(f"Marker picture: {args.gds} read, top cell {layout.top_cell().name}")
    view.clear_layers()
    for name, layer, datatype, colour, stipple in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = stipple
        view.insert_layer(view.end_layers(), props)
    if args.marker:
        x0, y0, x1, y1 = args.marker
        marker_layer = layout.layer(db.LayerInfo(999, 0))
        box = db.DBox(min(x0, x1), min(y0, y1) - 0.005, max(x0, x1), max(y0, y1) + 0.005)
        layout.top_cell().shapes(marker_layer).insert(box)
        props = lay.LayerPropertiesNode()
        props.source = f"999/0@{index + 1}"
        props.name = "marker"
        props.frame_color = 0xffbf00
        props.fill_color = 0xffbf00
        props.dither_pattern = 1
        props.width = 3
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    x, y = args.centre
    half = args.size / 2
    view.zoom_box(db.DBox(x - half, y - half, x + half, y + half))
    view.save_image(args.out, args.pixels, args.pixels)
    print(f"Marker picture: window {args.size} um at {x} {y} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
