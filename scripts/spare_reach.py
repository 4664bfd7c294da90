#!/usr/bin/env python3
"""Reach of the spare-cell clusters: from every placed standard cell to the
nearest spare of each kind, as Manhattan distance between cell centres."""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"spare_c(\d+)_([a-z0-9_]+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(lefs):
    sizes = {}
    macro = None
    for lef in lefs:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    sizes.setdefault("class:" + macro, words[1])
    return sizes


def read_components(path):
    units = None
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"FAIL: unparsed component line in {path}: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                cells.append((name, master, int(x), int(y), orient))
    if units is None or not cells:
        sys.exit(f"FAIL: no units or no placed components in {path}")
    return units, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--kinds", nargs="+", required=True, help="KIND or KIND:MASTER:TIE entries")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    args.kinds = sorted({re.sub(r"_\d+$", "", entry.split(":")[0]) for entry in args.kinds})
    sizes = read_sizes(args.lef)
    units, cells = read_components(args.def_file)

    # Spares by kind, and the cells to be reached: every core cell that is no
    # spare, tap, tie or filler
    spares = defaultdict(list)
    clusters = set()
    spare_area = 0.0
    cell_area = 0.0
    targets = []
    for name, master, x, y, _ in cells:
        if master not in sizes:
            sys.exit(f"FAIL: no LEF size for {master} ({name})")
        width, height = sizes[master]
        kind_class = sizes.get("class:" + master, "")
        if kind_class == "BLOCK":
            continue
        centre = (x / units + width / 2, y / units + height / 2)
        is_filler = master.startswith("FILLER")
        if not is_filler and not master.startswith("TAPCELL"):
            cell_area += width * height
        match = SPARE.match(name)
        if match:
            clusters.add(match.group(1))
            kind = re.sub(r"_\d+$", "", match.group(2))
            spares[kind].append(centre)
            spare_area += width * height
            continue
        if is_filler or master.startswith("TAPCELL") or master.startswith("TIE"):
            continue
        targets.append((name, centre))

    status = 0
    for kind in args.kinds:
        if not spares.get(kind):
            print(f"FAIL: no spare of kind {kind} in {args.def_file}")
            status = 1
    if status:
        return status

    # Nearest spare of a kind, searched in buckets of the reach
    bucket = args.reach
    grids = {}
    for kind in args.kinds:
        grid = defaultdict(list)
        for x, y in spares[kind]:
            grid[(int(x // bucket), int(y // bucket))].append((x, y))
        grids[kind] = grid

    def nearest(kind, x, y):
        grid = grids[kind]
        bx, by = int(x // bucket), int(y // bucket)
        best = float("inf")
        ring = 0
        while True:
            for i in range(bx - ring, bx + ring + 1):
                for j in range(by - ring, by + ring + 1):
                    if max(abs(i - bx), abs(j - by)) != ring:
                        continue
                    for sx, sy in grid.get((i, j), ()):
                        best = min(best, abs(sx - x) + abs(sy - y))
            # every bucket further out lies at least ring * bucket away
            if best <= ring * bucket or ring > 100:
                return best
            ring += 1

    worst = {kind: (0.0, "") for kind in args.kinds}
    overall = (0.0, "", "")
    for name, (x, y) in targets:
        for kind in args.kinds:
            d = nearest(kind, x, y)
            if d > worst[kind][0]:
                worst[kind] = (d, name)
            if d > overall[0]:
                overall = (d, name, kind)

    label = f"{args.label}: " if args.label else ""
    counts = ", ".join(f"{kind} {len(spares[kind])}" for kind in sorted(spares))
    print(f"{label}{len(clusters)} clusters ({counts}), {len(targets)} cells reached")
    print(f"{label}spare area {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of cells")
    for kind in args.kinds:
        d, name = worst[kind]
        verdict = "pass" if d <= args.reach else "FAIL"
        print(f"{verdict}: {label}nearest {kind} within {d:.2f} um of every cell (worst {name}), reach {args.reach:g} um")
        if d > args.reach:
            status = 1
    d, name, kind = overall
    print(f"{label}reach {d:.2f} um ({kind} from {name}), limit {args.reach:g} um: {'pass' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
