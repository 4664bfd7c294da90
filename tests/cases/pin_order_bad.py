#!/usr/bin/env python3
"""A copy of a DEF with one west pin, l2_wr_valid, moved 1.92 um north."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = "l2_wr_valid"
shift = 1920
moved = False
inside = False
with open(source) as original, open(target, "w") as copy:
    for line in original:
        words = line.split()
        if words[:2] == ["-", pin]:
            inside = True
        elif inside and re.search(r"\+ (FIXED|PLACED) \(", line):
            line = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {m.group(1)} {int(m.group(2)) + shift} )", line, count=1)
            inside = False
            moved = True
        copy.write(line)
if not moved:
    sys.exit(f"pin {pin} not found in {source}")
print(f"{target}: {pin} moved by {shift / 1000:.2f} um")
