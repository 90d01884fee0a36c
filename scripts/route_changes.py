"""Which nets' wiring an ECO changed, and how far each change lies from the cells that the ECO touched.

Reads the start's routed DEF and the patched one. A net counts as routed again when its set of wire
segments, vias and patches differs. A changed piece of wire lies near the change when some point of it is
within --radius um of a cell that the patch added, or of a cell whose pins it rewired. The figures go to a
JSON file and, one line each, to the log.
"""

import argparse
import fnmatch
import json
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def statements(handle, section):
    """Statements of one DEF section, each joined into one string."""
    inside = False
    text = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError(f"section {section} has no end")


def wire_pieces(routing):
    """Segments, vias and patches of a net's routing, with every point absolute."""
    pieces = set()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", routing):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        rest = re.sub(r"\bMASK \d+\b|\bTAPER\b|\bTAPERRULE \S+|\bSTYLE \d+", " ", rest)
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        points = []
        last = None
        for match in POINT.finditer(rest[: rect.start()] if rect else rest):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            last = (x, y)
            points.append(last)
        if not points:
            raise ValueError(f"a piece of routing without a point: {part.strip()}")
        for first, second in zip(points, points[1:]):
            a, b = sorted([first, second])
            pieces.add(("wire", layer, a[0], a[1], b[0], b[1]))
        after = rest[rest.rfind(")") + 1:].split() if not rect else []
        if after:
            pieces.add(("via", after[0], last[0], last[1]))
        if rect:
            dx0, dy0, dx1, dy1 = (int(v) for v in rect.groups())
            x, y = points[-1]
            pieces.add(("rect", layer, x + dx0, y + dy0, x + dx1, y + dy1))
        if len(points) == 1 and not after and not rect:
            pieces.add(("point", layer, last[0], last[1]))
    return frozenset(pieces)


def read_def(path):
    components = {}
    nets = {}
    with open(path) as handle:
        for statement in statements(handle, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             statement)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        for statement in statements(handle, "NETS"):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                raise ValueError(f"a net statement that does not parse: {statement[:80]}")
            name = match.group(1)
            head = statement.split("+", 1)[0]
            pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(match.group(0)):]))
            routed = statement.find("+ ROUTED")
            if routed < 0:
                routed = statement.find("+ FIXED")
            routing = statement[routed:].rstrip(";") if routed >= 0 else ""
            routing = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", routing)[0]
            nets[name] = (pins, wire_pieces(routing) if routing else frozenset())
    return components, nets


def trunk_crossings(nets, pattern):
    """Pieces of other nets that cross the horizontal met3 runs of the nets matching the pattern, on met2 and met4."""
    runs = [piece for name, (_, pieces) in nets.items() if fnmatch.fnmatchcase(name, pattern)
            for piece in pieces if piece[0] == "wire" and piece[1] == "met3" and piece[3] == piece[5]]
    if not runs:
        raise ValueError(f"no met3 run on a net that matches {pattern}")
    count = Counter()
    for name, (_, pieces) in nets.items():
        if fnmatch.fnmatchcase(name, pattern):
            continue
        for piece in pieces:
            if piece[0] != "wire" or piece[1] not in ("met2", "met4") or piece[2] != piece[4]:
                continue
            x, low, high = piece[2], piece[3], piece[5]
            count[piece[1]] += sum(1 for run in runs if run[2] <= x <= run[4] and low <= run[3] <= high)
    return dict(sorted(count.items()))


def piece_points(piece, step):
    """Points along a piece of wire, at most step apart."""
    if piece[0] == "via" or piece[0] == "point":
        return [(piece[2], piece[3])]
    x0, y0, x1, y1 = piece[2:]
    count = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / step))
    return [(x0 + (x1 - x0) * i / count, y0 + (y1 - y0) * i / count) for i in range(count + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF of the start")
    parser.add_argument("--patched", required=True, help="routed DEF after the ECO")
    parser.add_argument("--radius", type=float, default=50.0, help="um from a touched cell that counts as near")
    parser.add_argument("--json", required=True)
    parser.add_argument("--far-list", help="file for the names of the nets changed far from the patch")
    parser.add_argument("--trunk", help="pattern of clock trunk nets whose met2 and met4 crossings are counted")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    patch_cells, patch_nets = read_def(args.patched)
    units = 1000
    radius = args.radius * units

    # the cells that the patch touched: new ones, and those on a net whose pins changed
    touched = {name for name in patch_cells if name not in start_cells and not name.startswith("FILLER_")}
    changed_pins = set()
    for name, (pins, _) in patch_nets.items():
        if name not in start_nets or start_nets[name][0] != pins:
            changed_pins.add(name)
            old = start_nets[name][0] if name in start_nets else frozenset()
            for inst, _ in pins ^ old:
                if inst != "PIN" and inst in patch_cells and not inst.startswith("FILLER_"):
                    touched.add(inst)
    cell_box = 20 * units
    buckets = {}
    for name in touched:
        _, x, y = patch_cells[name]
        buckets.setdefault((x // cell_box, y // cell_box), []).append((x, y))
    reach = int(radius // cell_box) + 2

    def near(point):
        bx, by = int(point[0] // cell_box), int(point[1] // cell_box)
        for i in range(bx - reach, bx + reach + 1):
            for j in range(by - reach, by + reach + 1):
                for x, y in buckets.get((i, j), ()):
                    # a cell's origin stands for the cell; cells are under 20 um wide
                    if abs(point[0] - x) <= radius + 10 * units and abs(point[1] - y) <= radius + 10 * units and \
                            ((point[0] - x) ** 2 + (point[1] - y) ** 2) ** 0.5 <= radius:
                        return True
        return False

    rerouted = []
    for name, (pins, pieces) in patch_nets.items():
        old = start_nets.get(name)
        if old is None or old[1] != pieces:
            rerouted.append(name)
    far = []
    layers = Counter()
    for name in rerouted:
        old = start_nets[name][1] if name in start_nets else frozenset()
        diff = old ^ patch_nets[name][1]
        for piece in diff:
            layers[piece[1] if piece[0] != "via" else "via " + piece[1]] += 1
        if name in changed_pins:
            continue
        if not any(near(point) for piece in diff for point in piece_points(piece, 2 * units)):
            far.append(name)
    summary = {
        "start": args.start,
        "patched": args.patched,
        "radius_um": args.radius,
        "touched_cells": len(touched),
        "nets": len(patch_nets),
        "nets_with_changed_pins": len(changed_pins),
        "nets_routed_again": len(rerouted),
        "nets_routed_again_pins_unchanged": len([n for n in rerouted if n not in changed_pins]),
        "nets_routed_again_far": len(far),
        "nets_of_start_with_pins_unchanged": len([n for n in start_nets if n in patch_nets and n not in changed_pins]),
        "changed_pieces_by_layer": dict(sorted(layers.items())),
    }
    if args.trunk:
        summary["trunk_crossings_start"] = trunk_crossings(start_nets, args.trunk)
        summary["trunk_crossings_patched"] = trunk_crossings(patch_nets, args.trunk)
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    if args.far_list:
        with open(args.far_list, "w") as handle:
            handle.write("\n".join(sorted(far)) + "\n")
    for key, value in summary.items():
        print(f"Route changes: {key} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
