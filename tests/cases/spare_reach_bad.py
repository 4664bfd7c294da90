#!/usr/bin/env python3
"""Copies a DEF without the spare cluster nearest the die's centre."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)

die = None
places = {}
for line in lines:
    if line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
    match = re.match(r"\s*-\s+spare_c(\d+)_\S+\s+\S+\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if match:
        places.setdefault(match.group(1), (int(match.group(2)), int(match.group(3))))
if die is None or not places:
    sys.exit(f"no die or no spare cluster in {source}")

central = min(places, key=lambda cluster: abs(places[cluster][0] - die[0]) + abs(places[cluster][1] - die[1]))
dropped = re.compile(rf"\s*-\s+spare_c{central}_\S+\s")
kept = []
section = None
for line in lines:
    if line.startswith("COMPONENTS") or line.startswith("END COMPONENTS"):
        section = line.split()[0]
    if section == "COMPONENTS" and dropped.match(line):
        continue
    kept.append(line)
open(target, "w").writelines(kept)
print(f"cluster {central} left out: {len(lines) - len(kept)} components")
