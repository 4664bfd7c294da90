#!/usr/bin/env python3
"""Compare a revision's views, as read back, with the layout they came from."""

import argparse
import hashlib
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import DefError, read_def_pins  # noqa: E402

faults = []


def check(ok, text):
    print(("pass: " if ok else "FAIL: ") + text)
    if not ok:
        faults.append(text)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def read_lines(path):
    with open(path) as source:
        return [line.split() for line in source if line.strip()]


def check_files(views, names, gds):
    for name in names:
        path = os.path.join(views, name)
        check(os.path.isfile(path) and os.path.getsize(path) > 0, f"{name} is written")
    copy = os.path.join(views, "punata.gds")
    if os.path.isfile(copy):
        check(digest(copy) == digest(gds), f"punata.gds is the revision's {os.path.basename(gds)}")


def check_lef(views, def_path):
    width, height, pins = read_def_pins(def_path)
    macro = None
    lef_pins = {}
    blocked = []
    for words in read_lines(os.path.join(views, "check", "lef.txt")):
        if words[0] == "macro":
            macro = words
        elif words[0] == "pin":
            name, direction, use, layer = words[1:5]
            entry = lef_pins.setdefault(name, {"direction": direction, "use": use, "shapes": set()})
            entry["shapes"].add((layer,) + tuple(round(float(value), 3) for value in words[5:9]))
        elif words[0] == "obstruction":
            blocked.append(words[1])
    check(macro is not None and macro[1] == "punata", "the LEF abstract holds the macro punata")
    if macro is None:
        return
    size = (float(macro[3]), float(macro[4]))
    check(abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
          f"LEF size {size[0]:.3f} x {size[1]:.3f} um against the DEF's {width:.3f} x {height:.3f} um")
    def_pins = {pin["name"]: pin for pin in pins}
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    check(not missing and not extra,
          f"LEF pins {len(lef_pins)} against the DEF's {len(def_pins)}"
          + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    wrong = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        pin, entry = def_pins[name], lef_pins[name]
        shapes = {(layer,) + tuple(round(value, 3) for value in box) for layer, *box in pin["shapes"]}
        if pin["direction"] != entry["direction"] or pin["use"] != entry["use"] or shapes != entry["shapes"]:
            wrong.append(name)
    check(not wrong, f"every LEF pin has the DEF pin's direction, use, layer and shapes"
          + (f" ({len(wrong)} differ, first {wrong[:5]})" if wrong else ""))
    check(bool(blocked), f"the abstract blocks {' '.join(sorted(blocked)) or 'no layer'}")


def check_flow(views, report):
    flow = {}
    with open(report) as source:
        for line in source:
            words = line.replace(",", " ").split()
            if len(words) > 12 and words[1] == "setup" and words[2] == "WNS":
                flow[words[0]] = [float(words[index]) for index in (3, 6, 10, 13)]
    ours = {words[0]: [float(words[index]) for index in (2, 3, 5, 6)]
            for words in read_lines(os.path.join(views, "check", "flow.txt"))}
    check(set(flow) == set(ours) and flow, f"the flow's report and the read-back both time {' '.join(sorted(flow))}")
    names = ["setup WNS", "setup TNS", "hold WNS", "hold TNS"]
    for corner in sorted(set(flow) & set(ours)):
        for name, theirs, mine in zip(names, flow[corner], ours[corner]):
            check(abs(theirs - mine) <= args.flow_margin,
                  f"{corner} {name} {mine:+.1f} ps with the views' SPEF, {theirs:+.1f} ps in the flow's report")


def check_sdc(views, mode):
    source = read_lines(os.path.join(views, "check", f"source_{mode}.txt"))[0]
    written = read_lines(os.path.join(views, "check", f"sdc_{mode}.txt"))[0]
    names = ["setup WNS", "setup TNS", "hold WNS", "hold TNS"]
    for name, theirs, mine in zip(names, [float(source[index]) for index in (2, 3, 5, 6)],
                                  [float(written[index]) for index in (2, 3, 5, 6)]):
        check(abs(theirs - mine) <= args.flow_margin,
              f"{mode} slow {name} {mine:+.1f} ps from the netlist and punata_{mode}.sdc, "
              f"{theirs:+.1f} ps from the database and the committed constraints")


def check_lvs(views, def_path):
    components = None
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                components = int(line.split()[1])
                break
    width, height, pins = read_def_pins(def_path)
    counts = {words[0]: int(words[1]) for words in read_lines(os.path.join(views, "check", "lvs.txt"))}
    check(counts.get("instances") == components and counts.get("ports") == len(pins),
          f"punata_lvs.v links with {counts.get('instances')} instances and {counts.get('ports')} ports, "
          f"the DEF has {components} components and {len(pins)} pins")


def read_slack(path):
    slack = {}
    for words in read_lines(path):
        if words[0] == "#":
            print(f"figure: {os.path.basename(path)[:-4]} {' '.join(words[1:])} ps")
            continue
        values = [math.inf if value.upper() == "INF" else float(value) for value in words[2:4]]
        slack[words[0]] = (words[1], values)
    return slack


def worst(slack, direction, index, skip):
    values = [entry[1][index] for name, entry in slack.items()
              if entry[0] == direction and name not in skip and math.isfinite(entry[1][index])]
    return min(values) if values else math.inf


def check_ports(views, mode, corner, skip, margin):
    flat = read_slack(os.path.join(views, "check", f"flat_{mode}_{corner}.txt"))
    model = read_slack(os.path.join(views, "check", f"model_{mode}_{corner}.txt"))
    ports = [name for name in flat if name not in skip and name not in ("VDD", "VSS")]
    missing = [name for name in ports if name not in model]
    check(not missing, f"{mode} {corner}: the model has every port of the block" + (f", not {missing[:5]}" if missing else ""))
    apart = []
    largest = 0.0
    for name in ports:
        if name not in model:
            continue
        for index in (0, 1):
            a, b = flat[name][1][index], model[name][1][index]
            if math.isinf(a) or math.isinf(b):
                if a != b:
                    apart.append((name, index, a, b))
                continue
            largest = max(largest, abs(a - b))
            if abs(a - b) > margin:
                apart.append((name, index, a, b))
    check(not apart, f"{mode} {corner}: {len(ports)} ports' setup and hold slack in the model within {margin} ps "
          f"of the flat block (largest gap {largest:.1f} ps)"
          + (f", {len(apart)} apart, first {apart[:3]}" if apart else ""))
    for direction in ("input", "output"):
        for index, kind in ((0, "setup"), (1, "hold")):
            print(f"figure: {mode} {corner} {direction} {kind} worst slack flat {worst(flat, direction, index, skip):+.1f} ps, "
                  f"model {worst(model, direction, index, skip):+.1f} ps")


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--files", nargs="+", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--flow-report", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--skip", nargs="*", default=[])
parser.add_argument("--port-margin", type=float, required=True)
parser.add_argument("--flow-margin", type=float, required=True)
args = parser.parse_args()

steps = [("files", lambda: check_files(args.views, args.files, args.gds)),
         ("LEF", lambda: check_lef(args.views, args.def_path)),
         ("SPEF", lambda: check_flow(args.views, args.flow_report)),
         ("LVS netlist", lambda: check_lvs(args.views, args.def_path))]
for mode in args.modes:
    steps.append((f"SDC {mode}", lambda mode=mode: check_sdc(args.views, mode)))
for mode in args.modes:
    for corner in args.corners:
        steps.append((f"Liberty {mode} {corner}",
                      lambda mode=mode, corner=corner: check_ports(args.views, mode, corner, set(args.skip), args.port_margin)))
for name, step in steps:
    try:
        step()
    except (OSError, ValueError, IndexError, KeyError, DefError) as error:
        check(False, f"{name} read-back did not run: {error}")

print(f"views check: {'all checks pass' if not faults else f'{len(faults)} checks fail'}")
sys.exit(1 if faults else 0)
