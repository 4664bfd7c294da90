#!/usr/bin/env python3
"""A copy of a DEF with its first placed logic cell moved one site (54 nm) east."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
site = 54
moved = None
inside = False
with open(source) as original, open(target, "w") as copy:
    for line in original:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and moved is None and "+ PLACED (" in line and not re.match(r"\s*- \S+ (FILLER|TAPCELL)", line):
            line = re.sub(r"\+ PLACED \( (-?\d+) ", lambda m: f"+ PLACED ( {int(m.group(1)) + site} ", line, count=1)
            moved = line.split()[1]
        copy.write(line)
if moved is None:
    sys.exit(f"no placed cell in {source}")
print(f"{target}: {moved} moved one site east")
