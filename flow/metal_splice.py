"""Splice the patch nets' new wiring from the scratch session into the patched DEF."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="DEF with the patch applied and its nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the scratch session")
parser.add_argument("--nets", required=True, help="the patch nets, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def net_statements(lines):
    """Yield (name, first line index, last line index) of each statement of NETS."""
    inside = False
    start = None
    for index, line in enumerate(lines):
        if not inside:
            if line.startswith("NETS "):
                inside = True
            continue
        if line.startswith("END NETS"):
            return
        if start is None:
            if line.lstrip().startswith("- "):
                start = index
                name = line.split()[1]
            else:
                continue
        if line.rstrip().endswith(";"):
            yield name, start, index
            start = None


def connections(statement):
    """The pins of a net statement, up to its first option."""
    text = " ".join(statement).split(None, 2)[2]
    return text.split("+")[0].split()


with open(args.nets) as handle:
    patch_nets = set(handle.read().split())

with open(args.routed) as handle:
    routed_lines = handle.readlines()
routed = {}
for name, first, last in net_statements(routed_lines):
    if name in patch_nets:
        routed[name] = routed_lines[first:last + 1]

with open(args.patched) as handle:
    patched_lines = handle.readlines()
replaced = {}
for name, first, last in net_statements(patched_lines):
    if name in patch_nets:
        replaced[first] = (name, last)

faults = []
missing = patch_nets - set(routed) - {name for name, _ in replaced.values()}
for name in sorted(missing):
    faults.append(f"{name} is in neither DEF")
for name in sorted(patch_nets - set(routed)):
    if name not in missing:
        faults.append(f"{name} has no statement in the scratch DEF")
for first, (name, last) in replaced.items():
    if name not in routed:
        continue
    if connections(routed[name]) != connections(patched_lines[first:last + 1]):
        faults.append(f"{name} has other pins in the scratch DEF")
    pins = connections(routed[name]).count("(")
    if pins > 1 and not any("+ ROUTED" in line for line in routed[name]):
        faults.append(f"{name} was not routed in the scratch session")
if len(replaced) != len(patch_nets):
    faults.append(f"the patched DEF holds {len(replaced)} of the {len(patch_nets)} patch nets")
if faults:
    for fault in faults:
        print(f"metal splice: {fault}")
    sys.exit(1)

with open(args.out, "w") as out:
    index = 0
    while index < len(patched_lines):
        if index in replaced:
            name, last = replaced[index]
            out.writelines(routed[name])
            index = last + 1
        else:
            out.write(patched_lines[index])
            index += 1
print(f"metal splice: wiring of {len(replaced)} nets spliced into {args.out}")
