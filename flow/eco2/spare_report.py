"""Spare cell report"""

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="cell LEF, for sizes and pin directions")
parser.add_argument("--limit", type=float, default=150.0, help="largest distance from a cell to its nearest spare, um")
parser.add_argument("--fanout", type=int, default=8, help="most pins that one tie cell drives")
parser.add_argument("--out", required=True)
args = parser.parse_args()

SPARE = re.compile(r"^spare_(.+)_([a-z0-9]+)_(\d+)$")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}

# Read cell sizes, classes and pin directions
sizes = {}
spacers = set()
directions = defaultdict(dict)
for path in args.lef:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
            elif macro and fields[0] == "CLASS" and "SPACER" in fields:
                spacers.add(macro)
            elif macro and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields[0] == "PIN":
                pin = fields[1]
            elif macro and pin and fields[0] == "DIRECTION":
                directions[macro][pin] = fields[1]
if not sizes:
    sys.exit(f"spare report: no cells in {args.lef}")


# Read the components and nets of the DEF
def entries(lines, section):
    start = next((n for n, line in enumerate(lines) if re.match(rf"{section} \d+ ;", line)), None)
    if start is None:
        sys.exit(f"spare report: no {section} section in {args.def_file}")
    text = []
    for line in lines[start + 1:]:
        if line.strip() == f"END {section}":
            break
        text.append(line)
    else:
        sys.exit(f"spare report: unfinished {section} section in {args.def_file}")
    return [entry.strip() for entry in " ".join(text).split(";") if entry.strip()]


with open(args.def_file) as file:
    lines = file.readlines()
units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
design = next((line.split()[1] for line in lines if line.startswith("DESIGN ")), None)
if not units or not design:
    sys.exit(f"spare report: no design or units in {args.def_file}")

cells = {}
for entry in entries(lines, "COMPONENTS"):
    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not match:
        if re.match(r"- \S+ \S+", entry) and "+ UNPLACED" not in entry:
            sys.exit(f"spare report: unreadable component: {entry[:80]}")
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells[name.replace("\\", "")] = (master, int(x) / units + width / 2, int(y) / units + height / 2)

nets = {}
for entry in entries(lines, "NETS"):
    match = re.match(r"- (\S+)", entry)
    if not match:
        sys.exit(f"spare report: unreadable net: {entry[:80]}")
    head = entry.split(" + ")[0]
    nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]

# Sort the cells into spares by group, and the standard cells that they serve
groups = defaultdict(list)
standard = []
for name, (master, x, y) in cells.items():
    match = SPARE.match(name)
    if name.startswith("spare_"):
        if not match:
            sys.exit(f"spare report: {name} does not read as spare_<group>_<cell>_<number>")
        groups[match.group(1)].append((name, master, x, y))
    elif master not in spacers:
        standard.append((name, x, y))
if not groups:
    sys.exit(f"spare report: no spare cells in {args.def_file}")

# Check every spare's pins: inputs on tie nets of spare tie cells, outputs open but the tie cells' own
faults = []
tie_nets = {}
pin_net = {}
for net, pins in nets.items():
    for inst, pin in pins:
        pin_net[(inst, pin)] = net
    drivers = [(inst, pin) for inst, pin in pins if inst in cells and cells[inst][0] in TIE_MASTERS and inst.startswith("spare_")]
    if drivers:
        tie_nets[net] = len(pins) - len(drivers)
        if len(drivers) > 1:
            faults.append(f"net {net} has {len(drivers)} tie drivers")
        if tie_nets[net] > args.fanout:
            faults.append(f"tie net {net} drives {tie_nets[net]} pins, more than {args.fanout}")
for group, members in groups.items():
    for name, master, x, y in members:
        for pin, direction in directions[master].items():
            if pin in ("VDD", "VSS") or direction == "INOUT":
                continue
            net = pin_net.get((name, pin))
            if direction == "INPUT" and net not in tie_nets:
                faults.append(f"{name}/{pin} is on {net or 'no net'}, not a tie net")
            if direction == "OUTPUT" and net is not None and master not in TIE_MASTERS:
                faults.append(f"{name}/{pin} drives {net}")
            if direction == "OUTPUT" and master in TIE_MASTERS and net not in tie_nets:
                faults.append(f"tie cell {name} drives no load")
for net in tie_nets:
    for inst, pin in nets[net]:
        if not inst.startswith("spare_"):
            faults.append(f"tie net {net} reaches {inst}/{pin}, which is not a spare")

# Find the nearest spare of every standard cell, by centre to centre
spare_names = [(group, name) for group, members in groups.items() for name, *rest in members]
spare_points = np.array([(x, y) for members in groups.values() for name, master, x, y in members])
points = np.array([(x, y) for name, x, y in standard])
worst = (0.0, None, None)
for start in range(0, len(points), 2000):
    chunk = points[start:start + 2000]
    distance = np.hypot(chunk[:, None, 0] - spare_points[None, :, 0], chunk[:, None, 1] - spare_points[None, :, 1])
    nearest = distance.min(axis=1)
    position = int(nearest.argmax())
    if nearest[position] > worst[0]:
        spare = int(distance[position].argmin())
        worst = (float(nearest[position]), standard[start + position][0], spare_names[spare])
if worst[0] > args.limit:
    faults.append(f"{worst[1]} is {worst[0]:.1f} um from its nearest spare, more than {args.limit:g} um")

# Write the report
spare_count = sum(len(members) for members in groups.values())
with open(args.out, "w") as out:
    out.write(f"Spare cells of {design}\n")
    out.write(f"Generated by flow/eco2/spare_report.py from {args.def_file}. Distances run from a cell's centre to the\n")
    out.write("nearest spare cell's centre, in um; a group's location is the centre of its cells' bounding box.\n\n")
    out.write("A group's span is the largest distance from its location to one of its cells.\n\n")
    out.write(f"{'group':<14} {'x':>8} {'y':>8} {'span':>6} {'cells':>5}  content\n")
    for group in sorted(groups, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        members = groups[group]
        xs = [x for name, master, x, y in members]
        ys = [y for name, master, x, y in members]
        content = defaultdict(int)
        for name, master, x, y in members:
            content[master.replace("sg13g2_", "")] += 1
        listing = " ".join(f"{count}x{master}" if count > 1 else master for master, count in sorted(content.items()))
        cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        span = max(math.hypot(x - cx, y - cy) for x, y in zip(xs, ys))
        out.write(f"{group:<14} {cx:8.1f} {cy:8.1f} {span:6.1f} {len(members):5d}  {listing}\n")
    out.write(f"\ntie nets {len(tie_nets)}, most pins on one {max(tie_nets.values()) if tie_nets else 0}\n")
    out.write(f"worst distance {worst[0]:.1f} um, from {worst[1]} to {worst[2][1]} of group {worst[2][0]}\n")
    for fault in faults:
        out.write(f"FAULT {fault}\n")
    out.write(f"summary: {len(groups)} groups, {spare_count} spare cells, {len(standard)} standard cells served, "
              f"worst distance {worst[0]:.1f} um, {len(faults)} faults\n")

print(f"spare report of {design}: {len(groups)} groups, {spare_count} spare cells, worst distance {worst[0]:.1f} um "
      f"({worst[1]} to group {worst[2][0]}), {len(faults)} faults, written to {args.out}")
for fault in faults[:10]:
    print(f"  {fault}")
sys.exit(1 if faults else 0)
