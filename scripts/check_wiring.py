"""Wiring of a metal-only ECO's DEF against the DEF that it started from."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="routed DEF that the stage read")
parser.add_argument("--after", required=True, help="DEF that the stage wrote")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
parser.add_argument("--layers", required=True, help="routing layers of the patch, such as M2-M5")
args = parser.parse_args()

findings = []


def finding(text):
    findings.append(text)
    print(f"FAIL: {text}")


# technology and cells
layers = []  # routing and cut layers, bottom up
routing_layers = []
cut_layers = []
via_microns = {}  # via: {layer: [rects in um]}
macros = {}  # cell: ((width, height), {pin: [(layer, rect in um)]})
for path in args.lef:
    with open(path) as handle:
        lines = [line.split("#")[0].replace(";", " ").split() for line in handle]
    index = 0
    while index < len(lines):
        words = lines[index]
        index += 1
        if len(words) != 2 and not (len(words) == 3 and words[0] == "VIA"):
            continue
        kind, name = words[0], words[1]
        if kind not in ("LAYER", "VIA", "MACRO"):
            continue
        body = []
        while index < len(lines) and lines[index][:2] != ["END", name]:
            body.append(lines[index])
            index += 1
        if kind == "LAYER":
            types = [line[1] for line in body if line[:1] == ["TYPE"]]
            if types and types[0] in ("ROUTING", "CUT"):
                layers.append(name)
                (routing_layers if types[0] == "ROUTING" else cut_layers).append(name)
        elif kind == "VIA":
            shapes = collections.defaultdict(list)
            layer = None
            for line in body:
                if line[:1] == ["LAYER"]:
                    layer = line[1]
                elif line[:1] == ["RECT"]:
                    shapes[layer].append(tuple(float(value) for value in line[1:5]))
            via_microns[name] = dict(shapes)
        else:
            size = (0.0, 0.0)
            pins = collections.defaultdict(list)
            pin = layer = None
            for line in body:
                if line[:1] == ["SIZE"]:
                    size = (float(line[1]), float(line[3]))
                elif line[:1] == ["PIN"]:
                    pin = line[1]
                elif line[:1] == ["OBS"]:
                    pin = None
                elif line[:1] == ["LAYER"]:
                    layer = line[1]
                elif line[:1] == ["RECT"] and pin is not None:
                    pins[pin].append((layer, tuple(float(value) for value in line[1:5])))
            macros[name] = (size, dict(pins))
if not routing_layers or not cut_layers or not macros:
    sys.exit("check_wiring: the LEF files hold no layers or no cells")

# The patch routes on its own layers and the cuts between them, and reaches
# the pins under its lowest layer through the cut below it
low, high = args.layers.split("-")
allowed = set(layers[layers.index(low) - 1:layers.index(high) + 1])
strict = [layer for layer in layers if layer not in allowed]


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        return ""
    return text[text.index("\n", start + 1) + 1:end + 1]


def statements(text):
    return [statement.strip() for statement in re.split(r";\s*\n", text) if statement.strip()]


def read_def(path):
    """Sections and net statements of a DEF, by name."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not match:
        sys.exit(f"check_wiring: {path} has no units")
    sections = {name: section(text, name) for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")}
    if not sections["NETS"] or not sections["COMPONENTS"]:
        sys.exit(f"check_wiring: {path} has no NETS or COMPONENTS")
    nets = {statement.split()[1]: statement for statement in statements(sections["NETS"])}
    return {"units": int(match.group(1)), "sections": sections, "nets": nets}


before = read_def(args.before)
after = read_def(args.after)
units = before["units"]
if after["units"] != units:
    sys.exit("check_wiring: the two DEFs have different units")

# vias and their shapes in database units, from the LEF and both DEFs
via_shapes = {name: {layer: [tuple(round(value * units) for value in rect) for rect in rects]
                     for layer, rects in shapes.items()}
              for name, shapes in via_microns.items()}
for statement in statements(before["sections"]["VIAS"] + after["sections"]["VIAS"]):
    words = statement.split()
    shapes = collections.defaultdict(list)
    if "LAYERS" in words:
        def values(keyword, count):
            at = words.index(keyword)
            return [int(value) for value in words[at + 1:at + 1 + count]]
        bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        cut_width, cut_height = values("CUTSIZE", 2)
        space_x, space_y = values("CUTSPACING", 2)
        enclosure = values("ENCLOSURE", 4)
        rows, columns = values("ROWCOL", 2)
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        shapes[cut].append((-width // 2, -height // 2, width // 2, height // 2))
        for layer, (x, y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
            shapes[layer].append((-width // 2 - x, -height // 2 - y, width // 2 + x, height // 2 + y))
    else:
        for layer, x1, y1, x2, y2 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes[layer].append((int(x1), int(y1), int(x2), int(y2)))
    via_shapes[words[1]] = dict(shapes)


def via_cut(name):
    if name not in via_shapes:
        raise ValueError(f"unknown via {name}")
    cuts = [layer for layer in via_shapes[name] if layer in cut_layers]
    return cuts[0]


def parse_net(statement):
    """Pins, options and wiring items of a net statement. Items are
    (layer, kind, geometry) with the segment ends in order."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    index = 2
    pins = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        pins.append(tuple(words[index + 1:end]))
        index = end + 1
    options = []
    items = []
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"net {name}: unexpected '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            while True:
                index = parse_path(words, index, keyword, items)
                if index < len(words) and words[index] == "NEW":
                    index += 1
                    continue
                break
        else:
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            options.append((keyword, tuple(words[index:end])))
            index = end
    return pins, options, items


def parse_path(words, index, status, items):
    layer = words[index]
    index += 1
    qualifiers = [status]
    while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if words[index] == "TAPER":
            qualifiers.append("TAPER")
            index += 1
        else:
            qualifiers.extend(words[index:index + 2])
            index += 2
    qualifiers = tuple(qualifiers)
    point = None
    mask = None
    while index < len(words) and words[index] not in ("NEW", "+"):
        token = words[index]
        if token == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else None
            new = (x, y, extension)
            if point is not None:
                ends = tuple(sorted([point, new], key=lambda end: (end[0], end[1], str(end[2]))))
                items.append((layer, "segment", (ends, qualifiers, mask)))
            point = new
            mask = None
            index = end + 1
        elif token == "MASK":
            mask = words[index + 1]
            index += 2
        elif token == "RECT":
            end = words.index(")", index)
            rect = tuple(int(value) for value in words[index + 2:end])
            items.append((layer, "patch", ((point[0], point[1]), rect, qualifiers, mask)))
            mask = None
            index = end + 1
        elif token == "VIRTUAL":
            end = words.index(")", index)
            point = (int(words[index + 2]), int(words[index + 3]), None)
            index = end + 1
        else:
            orientation = None
            if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orientation = words[index + 1]
            items.append((via_cut(token), "via", (token, (point[0], point[1]), orientation, qualifiers, mask)))
            metals = [other for other in via_shapes[token] if other in routing_layers and other != layer]
            layer = metals[0] if metals else layer
            mask = None
            index += 2 if orientation else 1
    return index


def describe(item):
    layer, kind, geometry = item
    if kind == "segment":
        (start, end), qualifiers, mask = geometry
        return f"segment ({start[0]} {start[1]}) ({end[0]} {end[1]})"
    if kind == "patch":
        return f"patch at ({geometry[0][0]} {geometry[0][1]}) {' '.join(map(str, geometry[1]))}"
    return f"via {geometry[0]} at ({geometry[1][0]} {geometry[1][1]})"


# cells, whose places and masters must be the same
components_before = before["sections"]["COMPONENTS"]
components_after = after["sections"]["COMPONENTS"]
if components_before != components_after:
    old = set(statements(components_before))
    new = set(statements(components_after))
    for statement in sorted(old - new):
        finding(f"component changed or gone: {' '.join(statement.split())}")
    for statement in sorted(new - old):
        finding(f"component new or changed: {' '.join(statement.split())}")

# special wiring and pins
if before["sections"]["SPECIALNETS"] != after["sections"]["SPECIALNETS"]:
    old = statements(before["sections"]["SPECIALNETS"])
    new = statements(after["sections"]["SPECIALNETS"])
    names = sorted({statement.split()[1] for statement in set(old) ^ set(new)})
    finding(f"SPECIALNETS differ, on {', '.join(names)}")
if before["sections"]["PINS"] != after["sections"]["PINS"]:
    finding("PINS differ")

# Patch nets are those whose pins changed; every other net keeps its wiring
differences = collections.defaultdict(lambda: collections.Counter())
patch_nets = []
compared = 0
for name in sorted(set(before["nets"]) | set(after["nets"])):
    old = before["nets"].get(name)
    new = after["nets"].get(name)
    compared += 1
    if old == new:
        continue
    if old is None or new is None:
        patch_nets.append(name)
        continue
    old_pins, old_options, old_items = parse_net(old)
    new_pins, new_options, new_items = parse_net(new)
    if sorted(old_pins) != sorted(new_pins):
        patch_nets.append(name)
        continue
    if sorted(old_options) != sorted(new_options):
        finding(f"net {name}: options differ ({old_options} against {new_options})")
    old_count = collections.Counter(old_items)
    new_count = collections.Counter(new_items)
    removed = old_count - new_count
    added = new_count - old_count
    for layer in sorted({item[0] for item in removed} | {item[0] for item in added}):
        gone = [item for item in removed.elements() if item[0] == layer]
        came = [item for item in added.elements() if item[0] == layer]
        differences[layer]["untouched"] += len(gone) + len(came)
        text = f"net {name}, layer {layer}: {len(came)} shapes added, {len(gone)} removed"
        if came:
            text += f", first added {describe(came[0])}"
        if gone:
            text += f", first removed {describe(gone[0])}"
        finding(text)


def transform(rect, place, orientation, size):
    """A cell's rectangle in um at its place and orientation, in DEF units."""
    width, height = size
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        moved = {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orientation]
        corners.append(moved)
    (a, b), (c, d) = corners
    return (place[0] + round(min(a, c) * units), place[1] + round(min(b, d) * units),
            place[0] + round(max(a, c) * units), place[1] + round(max(b, d) * units))


def item_shapes(item, layer):
    """Rectangles of a wiring item on a metal layer."""
    kind = item[1]
    geometry = item[2]
    if kind == "via":
        name, (x, y), _, _, _ = geometry
        return [(x + r[0], y + r[1], x + r[2], y + r[3]) for r in via_shapes[name].get(layer, [])]
    if item[0] != layer:
        return []
    if kind == "patch":
        (x, y), rect = geometry[0], geometry[1]
        return [(x + rect[0], y + rect[1], x + rect[2], y + rect[3])]
    (start, end), _, _ = geometry
    return [(min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


placements = {}
for statement in statements(components_after):
    match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(statement.split()))
    if match:
        placements[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
port_shapes = collections.defaultdict(list)
for statement in statements(after["sections"]["PINS"]):
    text = " ".join(statement.split())
    match = re.search(r"- (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        continue
    x, y = int(match.group(2)), int(match.group(3))
    for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        port_shapes[match.group(1)].append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))

# Each patch net is routed again, stays off the layers that the patch may
# not use, and reaches every one of its pins on the pin's own layer
for name in patch_nets:
    old = before["nets"].get(name)
    new = after["nets"].get(name)
    old_items = parse_net(old)[2] if old else []
    if new is None:
        print(f"patch net {name}: removed, with its {len(old_items)} shapes")
        for item in old_items:
            differences[item[0]]["patch"] += 1
            if item[0] in strict:
                finding(f"net {name}, layer {item[0]}: a removed patch net had wiring on a layer that the patch may not use")
        continue
    pins, _, items = parse_net(new)
    old_count = collections.Counter(old_items)
    new_count = collections.Counter(items)
    for item in (old_count - new_count).elements():
        differences[item[0]]["patch"] += 1
    for item in (new_count - old_count).elements():
        differences[item[0]]["patch"] += 1
    for layer in strict:
        if collections.Counter(item for item in old_items if item[0] == layer) != \
                collections.Counter(item for item in items if item[0] == layer):
            finding(f"net {name}, layer {layer}: the patch net's wiring changed on a layer that the patch may not use")
    if not items:
        if len(pins) > 1:
            finding(f"patch net {name} has no wiring")
        else:
            print(f"patch net {name}: {len(pins)} pin left, no wiring")
        continue
    if old_items and old_count == new_count and sorted(parse_net(old)[0]) != sorted(pins):
        finding(f"patch net {name}: its pins changed but its wiring did not")
    reached = 0
    for pin in pins:
        if pin[0] == "PIN":
            shapes = port_shapes.get(pin[1], [])
        elif pin[0] in placements:
            master, place, orientation = placements[pin[0]]
            size, cell_pins = macros[master]
            shapes = [(layer, transform(rect, place, orientation, size)) for layer, rect in cell_pins.get(pin[1], [])]
        else:
            shapes = []
        if not shapes:
            finding(f"patch net {name}: no shape for pin {' '.join(pin)}")
            continue
        if any(touches(wire, rect) for layer, rect in shapes for item in items for wire in item_shapes(item, layer)):
            reached += 1
        else:
            pin_layers = sorted({layer for layer, _ in shapes})
            finding(f"patch net {name}: no wiring reaches pin {' '.join(pin)} on {', '.join(pin_layers)}")
    used = sorted({item[0] for item in items}, key=layers.index)
    print(f"patch net {name}: routed again on {', '.join(used)}, {reached} of {len(pins)} pins reached")

for layer in layers:
    counts = differences.get(layer)
    if counts:
        print(f"layer {layer}: {counts['patch']} shapes differ on patch nets, {counts['untouched']} on untouched nets"
              + (" (a layer that the patch may not use)" if layer in strict else ""))

print(f"layers that must stay as they were, patch nets included: {', '.join(strict)}")
if findings:
    print(f"wiring check: {len(findings)} findings, {compared} nets compared, {len(patch_nets)} patch nets")
    sys.exit(1)
print(f"wiring check: pass, {compared} nets compared, {len(patch_nets)} patch nets routed again, "
      f"every other net's wiring and SPECIALNETS unchanged")
