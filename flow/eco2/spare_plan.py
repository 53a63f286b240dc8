"""Spare cell plan"""

import argparse
import bisect
import math
import sys
from collections import defaultdict

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="layout summary written by the spares stage")
parser.add_argument("--plan", required=True, help="cells, nets and pins to create")
parser.add_argument("--radius", type=float, default=150.0, help="largest distance from a cell to its nearest spare, um")
parser.add_argument("--cover", type=float, default=148.0, help="radius that the group centres cover, um")
args = parser.parse_args()

# Group content: cell kind, master, count, pins tied low, pins tied high
GROUP = [
    ("nand2", "sg13g2_nand2_1", 2, ["A", "B"], []),
    ("nor2", "sg13g2_nor2_1", 2, ["A", "B"], []),
    ("inv", "sg13g2_inv_1", 2, ["A"], []),
    ("a21oi", "sg13g2_a21oi_1", 1, ["A1", "A2", "B1"], []),
    ("o21ai", "sg13g2_o21ai_1", 1, ["A1", "A2", "B1"], []),
    ("mux2", "sg13g2_mux2_1", 1, ["A0", "A1", "S"], []),
    ("xor2", "sg13g2_xor2_1", 1, ["A", "B"], []),
    ("buffer", "sg13g2_buf_16", 1, ["A"], []),
    ("delay", "sg13g2_dlygate4sd3_1", 1, ["A"], []),
    ("flop", "sg13g2_sdfrbpq_1", 2, ["D", "SCD", "SCE", "CLK"], ["RESET_B"]),
    ("diode", "sg13g2_antennanp", 1, ["A"], []),
]
OUTPUT_EXTRA = [("outdelay", "sg13g2_dlygate4sd1_1", 1, ["A"], []), ("outdelay", "sg13g2_dlygate4sd2_1", 1, ["A"], [])]
BUS_EXTRA = [("mux2", "sg13g2_mux2_1", 2, ["A0", "A1", "S"], [])]
TIE_LOW = ("tielo", "sg13g2_tielo", "L_LO")
TIE_HIGH = ("tiehi", "sg13g2_tiehi", "L_HI")
TIE_FANOUT = 8

# Modules of the top that get a group beside them, and how many
MODULE_GROUPS = {"shaula_eom": {"u_apb": 2, "u_seq": 1, "u_fit": 1, "u_ddj": 1}}
BUS_MODULE = "u_apb"


def log(text):
    print(f"spare plan: {text}", flush=True)


# Read the layout summary
design = None
dbu = None
rows = []
cells = []
macros = []
blockages = []
outputs = []
wires = []
pin_boxes = defaultdict(list)
widths = {}
with open(args.layout) as layout:
    for number, line in enumerate(layout, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "design":
            design = fields[1]
        elif kind == "dbu":
            dbu = int(fields[1])
        elif kind == "die":
            die = [int(value) for value in fields[1:5]]
        elif kind == "row":
            rows.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]), fields[6]))
        elif kind == "cell":
            cells.append((fields[1].strip("{}"), *[int(value) for value in fields[2:6]]))
        elif kind == "macro":
            macros.append((fields[1], fields[2], *[int(value) for value in fields[3:7]]))
        elif kind == "blockage":
            blockages.append([int(value) for value in fields[1:5]])
        elif kind == "wire":
            wires.append((fields[1], fields[2], *[int(value) for value in fields[3:7]]))
        elif kind == "pin":
            pin_boxes[fields[1]].append((fields[2], int(fields[3]), int(fields[4])))
        elif kind == "output":
            outputs.append((fields[1], int(fields[2]), int(fields[3])))
        elif kind == "master":
            widths[fields[1]] = int(fields[2])
        else:
            sys.exit(f"spare plan: unreadable line {number} of {args.layout}: {line.strip()}")
if not design or not dbu or not rows or not cells:
    sys.exit(f"spare plan: no design, units, rows or cells in {args.layout}")
for entry in GROUP + OUTPUT_EXTRA + [(TIE_LOW[0], TIE_LOW[1]), (TIE_HIGH[0], TIE_HIGH[1])]:
    if entry[1] not in widths:
        sys.exit(f"spare plan: no width for {entry[1]}")
log(f"{design}: {len(cells)} cells, {len(rows)} rows, {len(macros)} macros")

# Mark the free sites on one raster of rows and sites
# Rows cut round macros share the site grid of the core, so each is a stretch of one raster line.
site_width = rows[0][2]
row_height = rows[0][4]
origin_x = min(row[0] for row in rows)
row_ys = sorted({row[1] for row in rows})
level_of = {y: level for level, y in enumerate(row_ys)}
columns = max((row[0] - origin_x) // site_width + row[3] for row in rows)
free = np.zeros((len(row_ys), columns), dtype=bool)
orient_of = {}
for x, y, step, count, height, orient in rows:
    if step != site_width or height != row_height or (x - origin_x) % step:
        sys.exit(f"spare plan: row at ({x}, {y}) is off the common site grid")
    first = (x - origin_x) // step
    free[level_of[y], first:first + count] = True
    orient_of[y] = orient


def mark(x0, y0, x1, y1, raster=None):
    raster = free if raster is None else raster
    for level in range(max(0, bisect.bisect_right(row_ys, y0 - row_height)), len(row_ys)):
        y = row_ys[level]
        if y >= y1:
            break
        if y + row_height <= y0:
            continue
        first = max(0, (x0 - origin_x) // site_width)
        last = min(columns, -(-(x1 - origin_x) // site_width))
        if last > first:
            raster[level, first:last] = False


for name, *box in cells:
    mark(*box)
for box in blockages:
    mark(*box)
log(f"{int(free.sum())} free sites of {site_width / dbu:g} um in {len(row_ys)} rows")

# Keep spares from under wires and vias on Metal1, which would short them, and their pins from under
# clock wires on Metal2, which would bar access to them: the route of the tie nets moves no clock wire.
# Other nets' Metal2 over a pin only costs, since the route may release such a net.
clock_free = free.copy()
metal2_free = free.copy()
for kind, layer, x0, y0, x1, y1 in wires:
    if layer == "Metal1":
        mark(x0, y0, x1, y1)
    widened = (x0 - site_width // 2, y0, x1 + site_width // 2, y1)
    mark(*widened, metal2_free)
    if kind == "clock":
        mark(*widened, clock_free)
log(f"{int(free.sum())} of them clear of wires on Metal1")


# Columns of each pin, from the cell's west edge
def pin_columns(master):
    columns = defaultdict(set)
    for pin, x0, x1 in pin_boxes[master]:
        columns[pin].update(range(x0 // site_width, -(-x1 // site_width)))
    return [sorted(value) for value in columns.values()]


centres = np.array([((x0 + x1) / 2, (y0 + y1) / 2) for name, x0, y0, x1, y1 in cells]) / dbu
# Name the region of a point from the macros
# The channel's regions lie round its SRAM stack, with a register band between each two SRAM rows.
# The top's lie round its row of channels.
def stack_of(level_macros):
    x0 = min(macro[2] for macro in level_macros)
    y0 = min(macro[3] for macro in level_macros)
    x1 = max(macro[4] for macro in level_macros)
    y1 = max(macro[5] for macro in level_macros)
    return x0, y0, x1, y1


if design == "eom_channel":
    stack_macros = macros
else:
    stack_macros = [macro for macro in macros if macro[1] == "eom_channel"]
if not stack_macros:
    sys.exit("spare plan: no macros to lay the regions round")
stack = stack_of(stack_macros)

# Bands: gaps between macro rows inside the stack, south to north
row_spans = sorted({(macro[3], macro[5]) for macro in stack_macros})
bands = []
top_edge = None
for bottom, top in row_spans:
    if top_edge is not None and bottom > top_edge:
        bands.append((top_edge, bottom))
    top_edge = top if top_edge is None else max(top_edge, top)

# Corridors of the top: gaps between channels, west to east
column_spans = sorted({(macro[2], macro[4]) for macro in stack_macros})
gaps = []
east_edge = None
for west, east in column_spans:
    if east_edge is not None and west > east_edge:
        gaps.append((east_edge, west))
    east_edge = east if east_edge is None else max(east_edge, east)


def region(x, y):
    x0, y0, x1, y1 = stack
    x, y = x * dbu, y * dbu
    if y >= y1:
        return "north"
    if y < y0:
        return "south"
    if x < x0:
        return "west"
    if x >= x1:
        return "east"
    for number, (bottom, top) in enumerate(bands, 1):
        if bottom <= y < top:
            return f"band{number}"
    for number, (west, east) in enumerate(gaps, 1):
        if west <= x < east:
            return f"corridor{number}"
    return "stack"


# Candidate group centres: free sites with room for a group close by
# A group is some 85 um of sites wide. In the channel's north region about one site in eight is free and
# clear of wires, so a candidate needs three quarters of that free within 60 um and four rows, which keeps a group
# compact.
group_width = sum(widths[master] * count for kind, master, count, low, high in GROUP) / dbu + 5 * widths[TIE_LOW[1]] / dbu
half = int(round(60.0 * dbu / site_width))
table = np.zeros((free.shape[0] + 1, free.shape[1] + 1))
table[1:, 1:] = free.cumsum(axis=0).cumsum(axis=1)
levels, sites = np.nonzero(free)
keep = sites % max(1, int(round(10.0 * dbu / site_width))) == 0
levels, sites = levels[keep], sites[keep]
bottom = np.clip(levels - 4, 0, free.shape[0])
top = np.clip(levels + 5, 0, free.shape[0])
west = np.clip(sites - half, 0, free.shape[1])
east = np.clip(sites + half, 0, free.shape[1])
room = (table[top, east] - table[bottom, east] - table[top, west] + table[bottom, west]) * site_width / dbu
usable = room >= 0.75 * group_width


points = np.column_stack(((origin_x + sites[usable] * site_width) / dbu,
                          (np.array(row_ys)[levels[usable]] + row_height / 2) / dbu))
log(f"{len(points)} candidate centres with room for a group")
if not len(points):
    sys.exit("spare plan: no room for a group anywhere")

# Cover the cells, binned to 4 um, from the candidates
binned = defaultdict(int)
for x, y in centres:
    binned[(int(x // 4), int(y // 4))] += 1
bins = np.array([((bx + 0.5) * 4, (by + 0.5) * 4) for bx, by in binned])
weights = np.array(list(binned.values()))


def within(a, b, radius):
    """Boolean matrix of points of a within radius of points of b"""
    result = np.zeros((len(a), len(b)), dtype=bool)
    for start in range(0, len(a), 2000):
        chunk = a[start:start + 2000]
        distance = np.hypot(chunk[:, None, 0] - b[None, :, 0], chunk[:, None, 1] - b[None, :, 1])
        result[start:start + 2000] = distance <= radius
    return result


# Fixed centres beside modules of the top, at the candidate nearest each module's median cell
anchors = []
names = [name for name, *box in cells]
for module, count in MODULE_GROUPS.get(design, {}).items():
    members = np.array([centres[i] for i, name in enumerate(names) if name.split(".")[0] == module])
    if not len(members):
        sys.exit(f"spare plan: no cells of {module}")
    median = np.median(members, axis=0)
    order = np.argsort(np.hypot(points[:, 0] - median[0], points[:, 1] - median[1]))
    placed = 0
    for candidate in order:
        point = points[candidate]
        if all(math.hypot(point[0] - anchor[0], point[1] - anchor[1]) >= 40 for anchor in anchors):
            anchors.append((point[0], point[1], module))
            placed += 1
            if placed == count:
                break
    log(f"{module}: median cell at ({median[0]:.0f}, {median[1]:.0f}) um, {placed} groups beside it")

# Start from a greedy cover: the candidate that reaches the most uncovered cells, until none is left
covers = within(points, bins, args.cover)
uncovered = np.ones(len(bins), dtype=bool)
for x, y, module in anchors:
    uncovered &= np.hypot(bins[:, 0] - x, bins[:, 1] - y) > args.cover
while uncovered.any():
    gain = covers[:, uncovered] @ weights[uncovered]
    best = int(np.argmax(gain))
    if gain[best] == 0:
        x, y = bins[uncovered][0]
        sys.exit(f"spare plan: {int(weights[uncovered].sum())} cells out of reach of every candidate, one at ({x:.0f}, {y:.0f}) um")
    anchors.append((points[best][0], points[best][1], None))
    uncovered &= ~covers[best]
del covers
log(f"greedy cover: {len(anchors)} groups reach every cell within {args.cover:g} um of a group centre")


def nearest(centre_points):
    distance = np.hypot(bins[:, None, 0] - centre_points[None, :, 0], bins[:, None, 1] - centre_points[None, :, 1])
    owner = distance.argmin(axis=1)
    return owner, distance[np.arange(len(bins)), owner]


# Move each free centre to the candidate that minimizes the farthest of its own cells, a few rounds
def refine(centre_points, fixed, rounds=6):
    centre_points = centre_points.copy()
    for _ in range(rounds):
        owner, reach = nearest(centre_points)
        moved = False
        for number in range(len(centre_points)):
            if fixed[number]:
                continue
            own = bins[owner == number]
            if not len(own):
                continue
            near = points[np.hypot(points[:, 0] - centre_points[number, 0], points[:, 1] - centre_points[number, 1]) <= 80]
            if not len(near):
                continue
            farthest = np.hypot(near[:, None, 0] - own[None, :, 0], near[:, None, 1] - own[None, :, 1]).max(axis=1)
            best = near[int(farthest.argmin())]
            if farthest.min() < np.hypot(own[:, 0] - centre_points[number, 0], own[:, 1] - centre_points[number, 1]).max() - 0.5:
                centre_points[number] = best
                moved = True
        if not moved:
            break
    return centre_points, nearest(centre_points)[1].max()


# Take out groups one at a time while the others, moved, still reach every cell
centre_points = np.array([(x, y) for x, y, module in anchors])
fixed = np.array([module is not None for x, y, module in anchors])
modules = [module for x, y, module in anchors]
centre_points, reach = refine(centre_points, fixed)
removed = True
while removed:
    removed = False
    owner, distance = nearest(centre_points)
    load = np.bincount(owner, weights=weights[np.arange(len(bins))], minlength=len(centre_points))
    for number in np.argsort(load):
        if fixed[number]:
            continue
        keep = np.arange(len(centre_points)) != number
        trial, trial_reach = refine(centre_points[keep], fixed[keep])
        if trial_reach <= args.cover:
            centre_points, fixed = trial, fixed[keep]
            modules = [module for position, module in enumerate(modules) if keep[position]]
            removed = True
            break
anchors = [(x, y, module) for (x, y), module in zip(centre_points, modules)]
log(f"{len(anchors)} groups after taking out those that others can stand in for")

# Name the groups by region, west to east, and those beside modules by the module
by_key = defaultdict(list)
for x, y, module in anchors:
    by_key[module[2:] if module else region(x, y)].append((x, y, module))
groups = []
for key in sorted(by_key):
    members = sorted(by_key[key])
    for number, (x, y, module) in enumerate(members, 1):
        groups.append({"name": f"{key}_{number}" if len(members) > 1 else key, "region": region(x, y),
                       "module": module, "x": x, "y": y})

# Extra delay cells in the group nearest each output on the south or north edge
output_groups = set()
for name, x, y in outputs:
    if y > die[1] + (die[3] - die[1]) * 0.05 and y < die[3] - (die[3] - die[1]) * 0.05:
        continue
    distance = [math.hypot(group["x"] - x / dbu, group["y"] - y / dbu) for group in groups]
    output_groups.add(int(np.argmin(distance)))


# Place one cell at the free sites nearest the group centre
def place(master, gx, gy, reach_limit):
    width = widths[master]
    sites = -(-width // site_width)
    access = pin_columns(master)
    best = None
    for level, y in enumerate(row_ys):
        dy = (y + row_height / 2) / dbu - gy
        if abs(dy) > reach_limit:
            continue
        runs = np.convolve(free[level].astype(int), np.ones(sites, dtype=int), "valid") == sites
        blocked = np.zeros(len(runs))
        for pin in access:
            reach = np.zeros(len(runs), dtype=bool)
            clear = np.zeros(len(runs), dtype=bool)
            for column in pin:
                reach |= clock_free[level, column:column + len(runs)]
                clear |= metal2_free[level, column:column + len(runs)]
            runs &= reach
            blocked += ~clear
        starts = np.nonzero(runs)[0]
        if not len(starts):
            continue
        # A pin under another net's Metal2 counts as 10 um further
        distance = np.hypot((origin_x + starts * site_width + width / 2) / dbu - gx, dy) + 10.0 * blocked[starts]
        pick = int(np.argmin(distance))
        if distance[pick] > reach_limit:
            continue
        if best is None or distance[pick] < best[0]:
            best = (distance[pick], level, int(starts[pick]))
    if best is None:
        return None
    distance, level, start = best
    free[level, start:start + sites] = False
    y = row_ys[level]
    return origin_x + start * site_width, y, orient_of[y], distance


plan_cells = []
plan_nets = []
spare_centres = []
group_of_spare = []
for number, group in enumerate(groups):
    content = list(GROUP)
    if number in output_groups:
        content += OUTPUT_EXTRA
    if group["module"] == BUS_MODULE:
        content += BUS_EXTRA
    members = []
    counts = defaultdict(int)
    for kind, master, count, low, high in content:
        for _ in range(count):
            counts[kind] += 1
            members.append((f"spare_{group['name']}_{kind}_{counts[kind]}", master, low, high))
    low_pins = sum(len(low) for name, master, low, high in members)
    high_pins = sum(len(high) for name, master, low, high in members)
    ties = []
    for tie, pins in ((TIE_LOW, low_pins), (TIE_HIGH, high_pins)):
        for tie_number in range(1, -(-pins // TIE_FANOUT) + 1):
            ties.append((f"spare_{group['name']}_{tie[0]}_{tie_number}", tie[1], tie))
    group["extra"] = [kind for kind, *rest in content[len(GROUP):]]

    # Place the widest cells first, nearest the centre, and the tie cells last among them
    # Each cell must stand within 40 um of the centre. Where one does not fit, the group moves to the
    # next candidate centre within 30 um, and failing those it spreads to 80 um and then 250 um: the
    # channel's north-west holds no free run long enough for a flip-flop within 160 um of some centres.
    order = sorted(members, key=lambda member: -widths[member[1]]) + [(name, master) for name, master, tie in ties]
    nearby = points[np.argsort(np.hypot(points[:, 0] - group["x"], points[:, 1] - group["y"]))]
    nearby = [tuple(point) for point in nearby if math.hypot(point[0] - group["x"], point[1] - group["y"]) <= 30]
    tries = [((group["x"], group["y"]), 40.0)] + [(point, 40.0) for point in nearby[:40]] + \
        [((group["x"], group["y"]), 80.0), ((group["x"], group["y"]), 250.0)]
    for (gx, gy), reach_limit in tries:
        saved = free.copy()
        spots = []
        for name, master, *rest in order:
            spot = place(master, gx, gy, reach_limit)
            if spot is None:
                failed = master
                break
            spots.append((name, master, spot))
        if len(spots) == len(order):
            break
        free[:] = saved
    else:
        sys.exit(f"spare plan: no room for group {group['name']} near ({group['x']:.0f}, {group['y']:.0f}) um, "
                 f"none for {failed} within 250 um")
    if (gx, gy) != (group["x"], group["y"]) or reach_limit > 40:
        log(f"group {group['name']} moved from ({group['x']:.0f}, {group['y']:.0f}) to ({gx:.0f}, {gy:.0f}) um, cells within {reach_limit:g} um")
        group["x"], group["y"] = gx, gy
    located = {}
    for name, master, (x, y, orient, distance) in spots:
        located[name] = (master, x, y, orient)
        plan_cells.append((name, master, x, y, orient))
        spare_centres.append(((x + widths[master] / 2) / dbu, (y + row_height / 2) / dbu))
        group_of_spare.append(number)

    # Tie each input to the nearest tie cell of its kind with pins left
    load = defaultdict(int)
    tie_pins = defaultdict(list)
    for name, master, low, high in members:
        mx = located[name][1] + widths[master] / 2
        my = located[name][2]
        for pins, tie in ((low, TIE_LOW), (high, TIE_HIGH)):
            for pin in pins:
                options = [(abs(located[tie_name][1] - mx) + abs(located[tie_name][2] - my), tie_name)
                           for tie_name, tie_master, kind in ties if kind is tie and load[tie_name] < TIE_FANOUT]
                chosen = min(options)[1]
                load[chosen] += 1
                tie_pins[chosen].append((name, pin))
    for tie_name, tie_master, tie in ties:
        if not tie_pins[tie_name]:
            sys.exit(f"spare plan: {tie_name} drives nothing")
        net = tie_name.replace(f"_{tie[0]}_", "_low_" if tie is TIE_LOW else "_high_")
        plan_nets.append((net, tie_name, tie[2], tie_pins[tie_name]))
    group["cells"] = len(members) + len(ties)

# Check the distance from every cell to its nearest spare
spare_centres = np.array(spare_centres)
worst = 0.0
worst_cell = None
for start in range(0, len(centres), 2000):
    chunk = centres[start:start + 2000]
    distance = np.hypot(chunk[:, None, 0] - spare_centres[None, :, 0], chunk[:, None, 1] - spare_centres[None, :, 1])
    nearest = distance.min(axis=1)
    position = int(np.argmax(nearest))
    if nearest[position] > worst:
        worst = float(nearest[position])
        worst_cell = (names[start + position], group_of_spare[int(np.argmin(distance[position]))])

with open(args.plan, "w") as plan:
    for group in groups:
        plan.write(f"group {group['name']} {group['region']} {group['x']:.2f} {group['y']:.2f} {group['cells']} {' '.join(group['extra'])}\n")
    for name, master, x, y, orient in plan_cells:
        plan.write(f"cell {name} {master} {x} {y} {orient}\n")
    for net, driver, pin, loads in plan_nets:
        plan.write(f"net {net} {driver} {pin} {' '.join(f'{inst}/{load}' for inst, load in loads)}\n")
    plan.write(f"worst {worst:.2f} {worst_cell[0]} {groups[worst_cell[1]]['name']}\n")

for group in groups:
    log(f"group {group['name']} in {group['region']} at ({group['x']:.0f}, {group['y']:.0f}) um, {group['cells']} cells"
        + (f", extra {' '.join(group['extra'])}" if group["extra"] else ""))
log(f"{len(groups)} groups, {len(plan_cells)} cells, {len(plan_nets)} tie nets")
log(f"worst distance {worst:.1f} um from {worst_cell[0]} to group {groups[worst_cell[1]]['name']}")
if worst > args.radius:
    sys.exit(f"spare plan: worst distance {worst:.1f} um exceeds {args.radius:g} um")
