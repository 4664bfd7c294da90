"""Spoil a copy of the metal stage's DEF: the longest M4 segment of the clock nets
that the patch left alone moves up by one track."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layer", default="M4")
args = parser.parse_args()


def nets(path):
    """Net statements of a DEF, as lists of lines, by name."""
    found = {}
    with open(path) as handle:
        lines = handle.readlines()
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    name = None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            break
        if name is None and line.lstrip().startswith("- "):
            name, first = line.split()[1], index
        if name is not None and line.rstrip().endswith(";"):
            found[name] = (first, index)
            name = None
    return lines, found


before_lines, before_nets = nets(args.before)
lines, after_nets = nets(args.after)
step = None
for line in lines:
    match = re.match(rf"TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER {args.layer} ;", line)
    if match:
        step = int(match.group(1))
if step is None:
    sys.exit(f"wiring_bad: no horizontal tracks on {args.layer}")

segment = re.compile(rf"^(\s+(?:NEW|\+ ROUTED) {args.layer}(?: TAPER)? \( )(-?\d+) (-?\d+)( \) \( (-?\d+) \* \).*)$")
longest = None
for name, (first, last) in after_nets.items():
    if "+ USE CLOCK" not in lines[first] or name not in before_nets:
        continue
    old_first, old_last = before_nets[name]
    if before_lines[old_first:old_last + 1] != lines[first:last + 1]:
        continue
    for index in range(first, last + 1):
        match = segment.match(lines[index].rstrip("\n"))
        if match:
            length = abs(int(match.group(5)) - int(match.group(2)))
            if longest is None or length > longest[0]:
                longest = (length, name, index, match)
if longest is None:
    sys.exit(f"wiring_bad: no untouched clock net has a plain {args.layer} segment")

length, name, index, match = longest
y = int(match.group(3))
lines[index] = f"{match.group(1)}{match.group(2)} {y + step}{match.group(4)}\n"
with open(args.out, "w") as out:
    out.writelines(lines)
print(f"spoiled: net {name} layer {args.layer} segment of {length / 1000:.2f} um at y {y} moved to y {y + step}")
