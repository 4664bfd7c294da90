#!/usr/bin/env python3
"""Standard-cell area of a DEF by class, and its utilization.

Classes go by the instance names that each step of the flow gives, checked
against the master where a name could mislead:

  taps           the tap cells (TAPCELL masters) at row ends and in rows
  port buffers   the buffers at the ports (input*, output*, *_port_buffer)
  repair buffers buffers and inverters that repair adds for slew, load and
                 setup (rebuffer*, load_slew*, wire*, split*, max_*)
  hold buffers   the cells that hold repair adds (hold*)
  clock buffers  the clock trees' buffers and inverters (clkbuf*, clkload*,
                 macro_clock_*)
  spares         the spare clusters (spare_c*)
  logic          every other cell: synthesis's gates and flops, and the
                 gates that repair remaps

Fill cells are left out. Utilization is the area of cells, taps and macros
over the die, since the core is the whole die here.
"""

import argparse
import re
import sys

CLASSES = ["taps", "port buffers", "repair buffers", "hold buffers", "clock buffers", "spares", "logic"]
REPAIR = re.compile(r"^(rebuffer|load_slew|wire|split|max_cap|max_length|max_fanout)")
CLOCK = re.compile(r"^(clkbuf|clkload|macro_clock_)")
PORT = re.compile(r"^(input\d|output\d)|_port_buffer$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")


class DefError(Exception):
    pass


def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEFs, in um"""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    sizes[name] = [0.0, 0.0, None]
                elif words[0] == "CLASS" and name is not None and sizes[name][2] is None:
                    sizes[name][2] = words[1]
                elif words[0] == "SIZE" and name is not None:
                    sizes[name][0:2] = [float(words[1]), float(words[3])]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    """Units, die box and (name, master) of every component"""
    units = None
    die = None
    components = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
                break
            elif in_components and words[0] == "-":
                if len(words) < 3:
                    raise DefError(f"{path}: component line not read: {line.strip()}")
                components.append((words[1].replace("\\", ""), words[2]))
    if units is None or die is None or not components or in_components:
        raise DefError(f"{path}: no UNITS, DIEAREA or complete COMPONENTS section")
    return units, die, components


def classify(name, master):
    if master.startswith("TAPCELL"):
        return "taps"
    if name.startswith("spare_c"):
        return "spares"
    if name.startswith("hold"):
        return "hold buffers"
    buffer = bool(BUFFER_MASTER.match(master))
    if CLOCK.match(name) and buffer:
        return "clock buffers"
    if PORT.search(name) and buffer:
        return "port buffers"
    if REPAIR.match(name) and buffer:
        return "repair buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LABEL=DEF")
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    results = []
    for entry in args.defs:
        label, _, path = entry.partition("=")
        units, die, components = read_def(path)
        area = {name: 0.0 for name in CLASSES}
        count = {name: 0 for name in CLASSES}
        macros = 0.0
        for name, master in components:
            if master.startswith("FILLER") or master.startswith("DECAP"):
                continue
            if master not in sizes:
                raise DefError(f"{path}: master {master} of {name} is in no LEF")
            width, height, lef_class = sizes[master]
            if lef_class == "BLOCK":
                macros += width * height
                continue
            kind = classify(name, master)
            area[kind] += width * height
            count[kind] += 1
        die_area = (die[2] - die[0]) * (die[3] - die[1]) / units / units
        results.append((label, path, die_area, macros, area, count))

    header = ["class"] + [label for label, *_ in results]
    rows = []
    for kind in CLASSES:
        row = [kind]
        for _, _, _, _, area, count in results:
            total = sum(area.values()) - area["taps"]
            row.append(f"{area[kind]:,.1f} ({count[kind]:,})" if kind == "taps" else
                       f"{area[kind]:,.1f} ({100 * area[kind] / total:.1f}%)")
        rows.append(row)
    rows.append(["cells without taps"] + [f"{sum(a.values()) - a['taps']:,.1f}" for *_, a, _ in results])
    rows.append(["macros"] + [f"{m:,.1f}" for _, _, _, m, _, _ in results])
    rows.append(["die"] + [f"{d:,.1f}" for _, _, d, _, _, _ in results])
    rows.append(["utilization, cells and macros"] +
                [f"{100 * (sum(a.values()) - a['taps'] + m) / d:.1f}%" for _, _, d, m, a, _ in results])
    rows.append(["utilization, with taps"] +
                [f"{100 * (sum(a.values()) + m) / d:.1f}%" for _, _, d, m, a, _ in results])
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * w for w in widths)
    print(line)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(row, widths))))
    print(line)
    for label, path, *_ in results:
        print(f"{label}: {path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"cell classes: FAIL: {error}")
        sys.exit(1)
