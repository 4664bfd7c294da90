#!/usr/bin/env python3
"""Picture of the layout by unit: standard cells coloured by unit, macros and supply straps."""

import argparse
import re
import struct
import zlib
from collections import Counter, defaultdict

import numpy
from klayout import db

# top-level instances of punata, in the legend's order
UNITS = [
    ("u_west", "west ports", (31, 119, 180)),
    ("u_classifier", "classifier", (255, 127, 14)),
    ("u_write_path", "write path", (148, 103, 189)),
    ("u_tracker", "tracker", (44, 160, 44)),
    ("u_walker", "walker", (188, 189, 34)),
    ("u_merge_buffer", "merge buffer", (23, 190, 207)),
    ("u_east", "east ports", (214, 39, 40)),
    ("u_fence", "fence", (140, 86, 75)),
    ("u_reclass", "reclassification", (227, 119, 194)),
    ("u_csr", "CSRs", (240, 190, 0)),
    ("u_ring_node", "ring node", (40, 40, 40)),
    ("spare_", "spare cells", (255, 0, 255)),
]
OTHER = ("other", "clock tree, other", (170, 170, 170))
MACRO_FILL = (225, 225, 225)
MACRO_EDGE = (70, 70, 70)
VDD_COLOUR = (200, 0, 0)
VSS_COLOUR = (0, 60, 200)
BACKGROUND = (255, 255, 255)

# Nets wider than this (clocks, scan enable, resets, the scan chains' shared
# controls) would carry one unit's colour across the die, so labels do not
# spread over them.
MAX_SPREAD_FANOUT = 40


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path):
    units = 1000
    die = None
    components = {}
    nets = []
    straps = []
    section = None
    statement = []
    special_net = None
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in point.findall(line)]
                    die = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                name, cell = statement[1], statement[2]
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        components[name] = (cell, int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                statement = []

            elif section == "NETS":
                # only the connections, which stand before the first '+'
                if words[0] == "-":
                    statement = [words[1], [], True]
                    nets.append(statement)
                    words = words[2:]
                if not statement or not statement[2]:
                    continue
                text = " ".join(words)
                ends = [text.find(mark) for mark in ("+", ";") if mark in text]
                if ends:
                    text = text[:min(ends)]
                    statement[2] = False
                statement[1].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))

            elif section == "SPECIALNETS":
                if words[0] == "-":
                    special_net = words[1]
                for layer in ("M8", "M9"):
                    match = re.search(r"(?:ROUTED|NEW)\s+%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)" % layer, line)
                    if match:
                        x1, y1 = int(match.group(2)), int(match.group(3))
                        x2 = x1 if match.group(4) == "*" else int(match.group(4))
                        y2 = y1 if match.group(5) == "*" else int(match.group(5))
                        straps.append((special_net, layer, int(match.group(1)), x1, y1, x2, y2))

    return units, die, components, nets, straps


def unit_of(name):
    top = "spare_" if name.startswith("spare_") else re.split(r"[./]", name, maxsplit=1)[0]
    for index, (instance, _, _) in enumerate(UNITS):
        if top == instance:
            return index
    return None


def label_cells(cells, nets):
    labels = {name: unit_of(name) for name in cells}

    # cells that share a net
    neighbours = defaultdict(list)
    for _, pins, _ in nets:
        members = [instance for instance, _ in pins if instance in cells]
        if len(members) < 2 or len(members) > MAX_SPREAD_FANOUT:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    # Clock tree cells keep no unit, and unlabelled cells take the label that
    # most of their labelled neighbours carry, one ring of cells at a time.
    clock = re.compile(r"^(clkbuf|clkload|macro_clock|wire)")
    open_cells = [name for name, label in labels.items() if label is None and not clock.match(name)]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = Counter(labels[other] for other in neighbours[name] if labels[other] is not None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return labels


def placed_box(cell_size, x, y, orient, units):
    width, height = cell_size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def box_blur(grid, radius):
    padded = numpy.pad(grid, ((radius + 1, radius), (0, 0)), mode="edge")
    summed = numpy.cumsum(padded, axis=0)
    grid = (summed[2 * radius + 1:] - summed[:-2 * radius - 1]) / (2 * radius + 1)
    padded = numpy.pad(grid, ((0, 0), (radius + 1, radius)), mode="edge")
    summed = numpy.cumsum(padded, axis=1)
    return (summed[:, 2 * radius + 1:] - summed[:, :-2 * radius - 1]) / (2 * radius + 1)


def text_mask(text, height_px, width_px, rows):
    # KLayout's built-in font, rasterized with its coverage as the alpha
    scale = 100
    generator = db.TextGenerator.default_generator()
    glyph_height_um = generator.height() * generator.dbu() * 0.875
    region = generator.text(text, 1.0 / scale, height_px / glyph_height_um)
    box = region.bbox()
    columns = max(1, int(numpy.ceil(box.right / scale)) + 1)
    coverage = region.rasterize(db.Point(0, -int(0.25 * height_px * scale)), db.Vector(scale, scale),
                                db.Vector(scale, scale), columns, rows)
    mask = numpy.array(coverage, dtype=numpy.float32) / (scale * scale)
    return numpy.flipud(mask)[:, :width_px] if width_px else numpy.flipud(mask)


def paint(image, mask, top, left, colour):
    rows, columns = mask.shape
    rows = min(rows, image.shape[0] - top)
    columns = min(columns, image.shape[1] - left)
    alpha = numpy.clip(mask[:rows, :columns], 0, 1)[..., None]
    area = image[top:top + rows, left:left + columns]
    image[top:top + rows, left:left + columns] = area * (1 - alpha) + numpy.array(colour) * alpha


def write_png(path, image):
    height, width, _ = image.shape
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    raw = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--blur", type=int, default=2, help="radius in pixels over which units are mixed")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    units, die, components, nets, straps = read_def(args.def_file)
    if not components or die is None:
        raise SystemExit("picture_units: no placed components or no die area in %s" % args.def_file)
    missing = sorted({cell for cell, _, _, _ in components.values() if cell not in sizes})
    if missing:
        raise SystemExit("picture_units: no LEF size for %s" % ", ".join(missing[:5]))

    macros = {name: place for name, place in components.items() if classes.get(place[0]) == "BLOCK"}
    physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    cells = {name: place for name, place in components.items()
             if name not in macros and not physical.match(place[0])}
    labels = label_cells(cells, nets)

    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = args.width / die_width
    height = int(round(die_height * scale))
    width = args.width

    # cell area of each unit per pixel
    layers = len(UNITS) + 1
    area = numpy.zeros((layers, height, width), dtype=numpy.float64)
    for name, (cell, x, y, orient) in cells.items():
        left, bottom, right, top = placed_box(sizes[cell], x, y, orient, units)
        column = min(width - 1, int((left + right) / 2 * scale))
        row = min(height - 1, int((die_height - (bottom + top) / 2) * scale))
        label = labels[name]
        area[len(UNITS) if label is None else label, row, column] += (right - left) * (top - bottom)
    pixel_area = (1 / scale) ** 2
    mixed = numpy.stack([box_blur(layer, args.blur) for layer in area]) / pixel_area

    palette = numpy.array([colour for _, _, colour in UNITS] + [OTHER[2]], dtype=numpy.float64)
    dominant = numpy.argmax(mixed, axis=0)
    density = numpy.clip(mixed.sum(axis=0) / 0.55, 0, 1)[..., None]
    strength = 0.25 + 0.75 * density
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.float64)
    image = image * (1 - strength) + palette[dominant] * strength
    image[(mixed.sum(axis=0) < 0.02)] = BACKGROUND

    # supply straps, as thin lines so that the cells stay visible
    for net, layer, strap_width, x1, y1, x2, y2 in straps:
        colour = VDD_COLOUR if net == "VDD" else VSS_COLOUR
        alpha = 0.7 if layer == "M9" else 0.45
        if x1 == x2:
            column = int(x1 / units * scale)
            rows = slice(max(0, int((die_height - max(y1, y2) / units) * scale)),
                         min(height, int((die_height - min(y1, y2) / units) * scale) + 1))
            if 0 <= column < width:
                image[rows, column] = image[rows, column] * (1 - alpha) + numpy.array(colour) * alpha
        else:
            row = int((die_height - y1 / units) * scale)
            columns = slice(max(0, int(min(x1, x2) / units * scale)), min(width, int(max(x1, x2) / units * scale) + 1))
            if 0 <= row < height:
                image[row, columns] = image[row, columns] * (1 - alpha) + numpy.array(colour) * alpha

    # macros over everything, tinted with their unit's colour
    for name, (cell, x, y, orient) in macros.items():
        left, bottom, right, top = placed_box(sizes[cell], x, y, orient, units)
        column0, column1 = int(left * scale), min(width - 1, int(right * scale))
        row0, row1 = int((die_height - top) * scale), min(height - 1, int((die_height - bottom) * scale))
        owner = unit_of(name)
        fill = numpy.array(MACRO_FILL, dtype=numpy.float64)
        if owner is not None:
            fill = 0.7 * fill + 0.3 * numpy.array(UNITS[owner][2])
        image[row0:row1 + 1, column0:column1 + 1] = fill
        image[row0:row1 + 1, [column0, column1]] = MACRO_EDGE
        image[[row0, row1], column0:column1 + 1] = MACRO_EDGE

    # die outline
    image[[0, height - 1], :] = MACRO_EDGE
    image[:, [0, width - 1]] = MACRO_EDGE

    # legend below the die, in rows of four
    entries = [(label, colour, "swatch") for _, label, colour in UNITS] + [
        ("macros, tinted", MACRO_FILL, "macro"), (OTHER[1], OTHER[2], "swatch"),
        ("VDD, M8 and M9", VDD_COLOUR, "line"), ("VSS, M8 and M9", VSS_COLOUR, "line")]
    columns_per_row = 4
    row_height = 17
    legend_rows = (len(entries) + columns_per_row - 1) // columns_per_row
    legend = numpy.full((8 + legend_rows * row_height, width, 3), BACKGROUND, dtype=numpy.float64)
    column_width = width // columns_per_row
    for index, (label, colour, kind) in enumerate(entries):
        top = 6 + (index // columns_per_row) * row_height
        left = 4 + (index % columns_per_row) * column_width
        if kind == "line":
            legend[top + 1:top + 12, left + 5:left + 7] = colour
        else:
            legend[top + 1:top + 12, left:left + 12] = colour
            if kind == "macro":
                legend[top + 1:top + 12, [left, left + 11]] = MACRO_EDGE
                legend[[top + 1, top + 11], left:left + 12] = MACRO_EDGE
        mask = text_mask(label, 9, column_width - 20, row_height)
        paint(legend, mask, top - 1, left + 16, (0, 0, 0))

    write_png(args.out, numpy.concatenate([image, legend]))

    counts = Counter(labels.values())
    print("picture_units: %d cells, %d macros, %d straps, %d cells without a unit"
          % (len(cells), len(macros), len(straps), counts.get(None, 0)))
    for index, (instance, label, _) in enumerate(UNITS):
        print("  %-16s %6d cells" % (instance, counts.get(index, 0)))


if __name__ == "__main__":
    main()
