#!/usr/bin/env python3
"""Pin order of the block from its final DEF, as doc/pin_order.rst."""

import argparse
import difflib
import re
import sys

# Edges are walked clockwise. Each has its first corner, its direction and
# the offset of a point from that corner.
EDGES = [
    ("north", "north-west", "eastward", lambda x, y, width, height: x),
    ("east", "north-east", "southward", lambda x, y, width, height: height - y),
    ("south", "south-east", "westward", lambda x, y, width, height: width - x),
    ("west", "south-west", "northward", lambda x, y, width, height: y),
]

# Interfaces by port name, as the interface document groups them. The first
# match counts.
INTERFACES = [
    (r"l2_(wr|st)_", "L2 streams"),
    (r"l2_cls_", "classify"),
    (r"l2_ls_", "line state"),
    (r"l2_cmd_", "commands"),
    (r"l2_(acq|rel)_", "acquire and release"),
    (r"ace_", "ACE5-Lite writes"),
    (r"rcl_", "reclassification"),
    (r"ring_(in|out)_", "ring"),
    (r"(scan_|test_mode$)", "scan"),
    (r"(clk|ring_clk|rst_n|ring_rst_n)$", "clocks and resets"),
]

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

COMMIT_MARK = "at commit"


class DefError(Exception):
    pass


def read_def_pins(path):
    """Die size (um) and pins of a DEF: name, direction, use and shapes."""
    units = None
    die = None
    pins = []
    entry = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise DefError(f"{path}: a DIEAREA that is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                entry = []
            elif words[:2] == ["END", "PINS"]:
                break
            elif entry is not None:
                entry.extend(words)
                if words[-1] == ";":
                    pins.append(parse_pin(entry, path))
                    entry = []
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    if entry is None or not pins:
        raise DefError(f"{path}: no PINS section")
    scale = 1.0 / units
    x0, y0, x1, y1 = die
    for pin in pins:
        pin["shapes"] = [
            (layer, (a - x0) * scale, (b - y0) * scale, (c - x0) * scale, (d - y0) * scale)
            for layer, a, b, c, d in pin["shapes"]
        ]
    return (x1 - x0) * scale, (y1 - y0) * scale, pins


def parse_pin(words, path):
    if words[0] != "-":
        raise DefError(f"{path}: pin entry starts with {words[0]}")
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 1
            numbers = [float(words[index + k]) for k in (1, 2, 5, 6)]
            pending.append((layer, numbers))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y = float(words[index + 2]), float(words[index + 3])
            orientation = words[index + 5]
            if orientation not in ORIENTATIONS:
                raise DefError(f"{path}: pin {pin['name']} has orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, (a, b, c, d) in pending:
                (p, q), (r, s) = turn(a, b), turn(c, d)
                pin["shapes"].append((layer, x + min(p, r), y + min(q, s), x + max(p, r), y + max(q, s)))
            pending = []
            index += 6
        elif word in ("POLYGON", "VIA"):
            raise DefError(f"{path}: pin {pin['name']} has a {word}, which this script does not read")
        else:
            index += 1
    if pending or not pin["shapes"]:
        raise DefError(f"{path}: pin {pin['name']} is not placed")
    return pin


def interface(name):
    for pattern, label in INTERFACES:
        if re.match(pattern, name):
            return label
    raise DefError(f"port {name} belongs to no interface")


def pin_table(width, height, pins):
    """Rows of each edge in order, and the supply straps from west to east."""
    edges = {edge[0]: [] for edge in EDGES}
    supplies = []
    tolerance = 1e-6
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            for layer, a, b, c, d in pin["shapes"]:
                supplies.append((round((a + c) / 2, 3), pin["name"], layer, round(c - a, 3), round(b, 3), round(d, 3)))
            continue
        a = min(shape[1] for shape in pin["shapes"])
        b = min(shape[2] for shape in pin["shapes"])
        c = max(shape[3] for shape in pin["shapes"])
        d = max(shape[4] for shape in pin["shapes"])
        touching = [name for name, hit in (("north", d >= height - tolerance), ("east", c >= width - tolerance),
                                           ("south", b <= tolerance), ("west", a <= tolerance)) if hit]
        if len(touching) != 1:
            raise DefError(f"pin {pin['name']} touches {len(touching)} edges")
        edge = touching[0]
        offset = dict((e[0], e[3]) for e in EDGES)[edge]((a + c) / 2, (b + d) / 2, width, height)
        layers = "/".join(sorted({shape[0] for shape in pin["shapes"]}))
        edges[edge].append((round(offset, 3), pin["name"], pin["direction"].lower(), layers, interface(pin["name"])))
    for rows in edges.values():
        rows.sort()
    supplies.sort()
    return edges, supplies


def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(width, height, edges, supplies, commit, compact=None):
    lines = [
        "=========",
        "Pin order",
        "=========",
        "",
        "The L2 ports of Punata-RCA are on the west edge and its fabric ports on the",
        "east edge. The ring, scan, clock and reset pins are on the south edge, and the",
        "north edge has none. West and east pins alternate between M4 and M6, south",
        "pins between M5 and M7. The supplies are the M9 straps of the power grid,",
        "which run over the whole block from the south edge to the north edge.",
        "",
        f"The block is {width:.3f} um wide and {height:.3f} um tall. Each edge is",
        "walked clockwise from its first corner, and a pin's offset is that of its",
        "centre from that corner, in um.",
        "",
    ]
    lines += rst_table(["Edge", "First corner", "Direction", "Pins"],
                       [[name, corner, direction, len(edges[name])] for name, corner, direction, _ in EDGES])
    lines += [
        "",
        "The tables are generated by ``scripts/pin_order.py`` from the base revision's",
        "final DEF (``make pin-order``). The second stepping and the speed grade keep",
        "every pin, and ``make pin-order-check`` holds their DEFs to these tables.",
    ]
    if compact:
        compact_width, compact_height, _ = compact
        lines += [
            "The compact derivative keeps each pin's edge, order and layer in its own",
            f"outline of {compact_width:.3f} um by {compact_height:.3f} um, and the column",
            "Compact gives its offsets, from the compact's DEF. Its pins are placed at",
            "the floorplan and stay there in every later stage.",
        ]
    lines += [
        f"This copy was generated {COMMIT_MARK} {commit}.",
        "",
        "Interfaces by edge",
        "==================",
        "",
        "Each interface's span runs from its first to its last pin along the edge.",
        "",
    ]
    spans = []
    for name, _, _, _ in EDGES:
        groups = {}
        for offset, _, _, _, label in edges[name]:
            groups.setdefault(label, []).append(offset)
        for label, offsets in sorted(groups.items(), key=lambda item: min(item[1])):
            spans.append([name, label, len(offsets), f"{min(offsets):.3f}", f"{max(offsets):.3f}"])
    lines += rst_table(["Edge", "Interface", "Pins", "From (um)", "To (um)"], spans)
    for name, corner, direction, _ in EDGES:
        title = f"{name.capitalize()} edge"
        lines += ["", title, "=" * len(title), ""]
        if not edges[name]:
            lines.append("No pin stands on this edge.")
            continue
        lines += [f"From the {corner} corner, {direction}.", ""]
        if compact:
            offsets = compact[2]
            rows = [[index + 1, pin, direction_of_pin, layer, f"{offset:.3f}", f"{offsets[pin]:.3f}", label]
                    for index, (offset, pin, direction_of_pin, layer, label) in enumerate(edges[name])]
            lines += rst_table(["Order", "Pin", "Dir", "Layer", "Offset (um)", "Compact (um)", "Interface"], rows)
        else:
            rows = [[index + 1, pin, direction_of_pin, layer, f"{offset:.3f}", label]
                    for index, (offset, pin, direction_of_pin, layer, label) in enumerate(edges[name])]
            lines += rst_table(["Order", "Pin", "Dir", "Layer", "Offset (um)", "Interface"], rows)
    lines += [
        "",
        "Supplies",
        "========",
        "",
        "The supply pins are straps on M9, listed from west to east by the offset of",
        "their centre from the west edge. Each runs from the south edge to the north",
        "edge (the y range in um).",
        "",
    ]
    rows = [[index + 1, net, layer, f"{offset:.3f}", f"{strap_width:.3f}", f"{low:.3f} to {high:.3f}"]
            for index, (offset, net, layer, strap_width, low, high) in enumerate(supplies)]
    lines += rst_table(["Order", "Net", "Layer", "Offset (um)", "Width (um)", "y (um)"], rows)
    return "\n".join(lines) + "\n"


def places_of(path):
    """Die size and each pin's edge, order, layer and offset"""
    width, height, pins = read_def_pins(path)
    edges, supplies = pin_table(width, height, pins)
    places = {}
    for edge, rows in edges.items():
        for order, (offset, pin, _, layer, _) in enumerate(rows):
            places[pin] = (edge, order + 1, layer, offset)
    return width, height, edges, supplies, places


def document(path, commit, compact=None):
    width, height, edges, supplies, places = places_of(path)
    return render(width, height, edges, supplies, commit, compact), places


def reordered_pins(places_a, places_b):
    """Pins whose edge, order or layer differ in the second table"""
    moved = []
    for pin in sorted(set(places_a) | set(places_b)):
        a, b = places_a.get(pin), places_b.get(pin)
        if a is None or b is None or a[:3] != b[:3]:
            moved.append((pin, a, b))
    return moved


def moved_pins(places_a, places_b):
    """Pins that stand elsewhere in the second table, with both places"""
    moved = []
    for pin in sorted(set(places_a) | set(places_b)):
        a, b = places_a.get(pin), places_b.get(pin)
        if a is None or b is None or (a[0], a[2], a[3]) != (b[0], b[2], b[3]):
            moved.append((pin, a, b))
    return moved


def without_commit(text):
    return [line for line in text.splitlines() if COMMIT_MARK not in line]


def compare(name_a, text_a, name_b, text_b):
    diff = list(difflib.unified_diff(without_commit(text_a), without_commit(text_b), name_a, name_b, lineterm="", n=0))
    for line in diff[:40]:
        print(line)
    if len(diff) > 40:
        print(f"... {len(diff) - 40} more lines differ")
    return not diff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True)
    parser.add_argument("--out")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--doc")
    parser.add_argument("--compact", help="DEF of an outline of its own that keeps the pins' edge, order and layer")
    args = parser.parse_args()

    try:
        compact = None
        if args.compact:
            compact_width, compact_height, _, _, compact_places = places_of(args.compact)
            compact = (compact_width, compact_height, {pin: place[3] for pin, place in compact_places.items()})
        tables = [(path,) + document(path, args.commit) for path in args.defs]
        doc_text = tables[0][1]
        if compact:
            reordered = reordered_pins(tables[0][2], compact_places)
            if not reordered:
                doc_text = document(args.defs[0], args.commit, compact)[0]
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"pin order: FAIL: {error}")
        return 1

    if compact and reordered:
        for pin, a, b in reordered[:10]:
            print(f"{pin}: {a or 'missing'} in {args.defs[0]}, {b or 'missing'} in {args.compact} (edge, order, layer, offset)")
        print(f"FAIL: {args.compact} and {args.defs[0]} differ in pin order ({len(reordered)} pins on another edge, place or layer)")
        if not args.check:
            return 1

    if not args.check:
        with open(args.out, "w") as out:
            out.write(doc_text)
        print(f"pin order: {args.out} written from {args.defs[0]}")
        return 0

    failed = 1 if compact and reordered else 0
    if compact and not reordered:
        print(f"pass: {args.compact} keeps the edge, order and layer of every pin of {args.defs[0]}")
    base_path, base_text, base_places = tables[0]
    for path, text, places in tables[1:]:
        moved = moved_pins(base_places, places)
        for pin, a, b in moved[:10]:
            print(f"{pin}: {a or 'missing'} in {base_path}, {b or 'missing'} in {path} (edge, order, layer, offset)")
        if moved or not compare(base_path, base_text, path, text):
            print(f"FAIL: {path} and {base_path} differ in pin order ({len(moved)} pins stand elsewhere)")
            failed += 1
        else:
            print(f"pass: {path} gives the same pin order as {base_path}")
    if args.doc:
        with open(args.doc) as committed:
            if compare(args.doc, committed.read(), base_path, doc_text):
                print(f"pass: {args.doc} matches {base_path} apart from its commit line")
            else:
                print(f"FAIL: {args.doc} does not match {base_path}")
                failed += 1
    print(f"pin order: {'all checks pass' if not failed else f'{failed} checks fail'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
