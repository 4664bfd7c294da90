#!/usr/bin/env python3
"""Spoiled copies of a revision's views, for the read-back, which must fail.

layout: the GDS has one byte changed, l2_wr_valid's LEF pin stands 1.92 um
north of its DEF pin, l2_wr_ready leaves the functional SS model 50 ps late,
scan_en's setup to clk in the shift FF model asks 50 ps more, the LVS netlist
lacks one filler and the functional SDC has a 900 ps clock.
parasitics: every capacitance of the SPEF is doubled.
"""

import os
import re
import shutil
import sys

source, target, kind = sys.argv[1:4]
spoiled = {"layout": ["punata.gds", "punata.lef", "punata_func_ss.lib", "punata_shift_ff.lib", "punata_lvs.v",
                      "punata_func.sdc"],
           "parasitics": ["punata.spef"]}[kind]

os.makedirs(target)
for name in os.listdir(source):
    path = os.path.join(source, name)
    if os.path.isfile(path) and name not in spoiled:
        os.link(path, os.path.join(target, name))


def rewrite(name, change):
    with open(os.path.join(source, name)) as original, open(os.path.join(target, name), "w") as copy:
        found = change(original, copy)
    if not found:
        sys.exit(f"{name}: nothing to spoil")
    print(f"{os.path.join(target, name)}: spoiled")


def move_pin(original, copy):
    inside = moved = False
    for line in original:
        if line.strip() == "PIN l2_wr_valid":
            inside = True
        elif inside and line.strip().startswith("RECT"):
            numbers = line.split()[1:5]
            line = "        RECT  %s %.3f %s %.3f ;\n" % (numbers[0], float(numbers[1]) + 1.92, numbers[2], float(numbers[3]) + 1.92)
            inside = False
            moved = True
        copy.write(line)
    return moved


def slow_output(original, copy):
    inside = delay = False
    changed = 0
    for line in original:
        if line.strip() == 'pin("l2_wr_ready") {':
            inside = True
        elif inside and re.match(r"^    (pin|bus)\(", line):
            inside = False
        if inside and re.match(r"^\s*cell_(rise|fall)\(", line):
            delay = True
        elif delay and line.strip() == "}":
            delay = False
        elif delay:
            line = re.sub(r"-?\d+(\.\d+)?", lambda m: "%.2f" % (float(m.group(0)) + 50), line)
            changed += 1
        copy.write(line)
    return changed


def later_scan_enable(original, copy):
    inside = constraint = False
    related = kind = None
    changed = 0
    for line in original:
        if line.strip() == 'pin("scan_en") {':
            inside = True
        elif inside and re.match(r"^    (pin|bus)\(", line):
            inside = False
        if inside:
            match = re.match(r'^\s*related_pin : "(\w+)";', line)
            if match:
                related = match.group(1)
            match = re.match(r"^\s*timing_type : (\w+);", line)
            if match:
                kind = match.group(1)
            if re.match(r"^\s*(rise|fall)_constraint\(", line):
                constraint = related == "clk" and kind == "setup_rising"
            elif constraint and line.strip() == "}":
                constraint = False
            elif constraint:
                line = re.sub(r"-?\d+(\.\d+)?", lambda m: "%.2f" % (float(m.group(0)) + 50), line)
                changed += 1
        copy.write(line)
    return changed


def drop_filler(original, copy):
    dropping = dropped = False
    for line in original:
        if not dropped and re.match(r"^\s*FILLER\w* ", line):
            dropping = True
        if dropping:
            if line.rstrip().endswith(");"):
                dropping = False
                dropped = True
            continue
        copy.write(line)
    return dropped


def faster_clock(original, copy):
    found = False
    for line in original:
        if line.startswith("create_clock -name clk -period 1000"):
            line = line.replace("-period 1000", "-period 900")
            found = True
        copy.write(line)
    return found


def double_capacitance(original, copy):
    found = False
    for line in original:
        if line.startswith("*C_UNIT"):
            line = "*C_UNIT 2 PF\n"
            found = True
        copy.write(line)
    return found


if kind == "layout":
    shutil.copyfile(os.path.join(source, "punata.gds"), os.path.join(target, "punata.gds"))
    with open(os.path.join(target, "punata.gds"), "r+b") as gds:
        gds.seek(os.path.getsize(gds.name) // 2)
        byte = gds.read(1)
        gds.seek(-1, os.SEEK_CUR)
        gds.write(bytes([byte[0] ^ 0xFF]))
    print(f"{os.path.join(target, 'punata.gds')}: spoiled")
    rewrite("punata.lef", move_pin)
    rewrite("punata_func_ss.lib", slow_output)
    rewrite("punata_shift_ff.lib", later_scan_enable)
    rewrite("punata_lvs.v", drop_filler)
    rewrite("punata_func.sdc", faster_clock)
else:
    rewrite("punata.spef", double_capacitance)
