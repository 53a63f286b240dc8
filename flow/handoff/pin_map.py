"""Pin map of a level's abstract as a table of the integration notes"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the level's hand-off abstract")
parser.add_argument("--doc", required=True, help="the document whose pin map is replaced")
args = parser.parse_args()

BEGIN = ".. Pin map, written by flow/handoff/pin_map.py from the top's abstract. Do not edit it by hand."
END = ".. End of the pin map."


def fail(text):
    sys.exit(f"pin_map: {text}")


# Read each pin's direction, use, layers and rectangles
with open(args.lef) as source:
    text = source.read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
if not size:
    fail(f"no SIZE in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))
pins = []
for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
    name, body = match.groups()
    direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    use = re.search(r"USE (\w+)", body).group(1).lower()
    layers = sorted(set(re.findall(r"LAYER (\S+) ;", body)) - {""})
    rects = [[float(value) for value in rect] for rect in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)]
    if not rects:
        fail(f"pin {name} has no shape")
    pins.append((name, direction, use, layers, rects))
print(f"read {len(pins)} pins of {args.lef}, {width} x {height} um")


def edge(rects):
    left = min(rect[0] for rect in rects)
    bottom = min(rect[1] for rect in rects)
    right = max(rect[2] for rect in rects)
    top = max(rect[3] for rect in rects)
    if top >= height - 1e-3 and bottom <= 1e-3:
        return "north and south"
    if top >= height - 1e-3:
        return "north"
    if bottom <= 1e-3:
        return "south"
    if left <= 1e-3:
        return "west"
    if right >= width - 1e-3:
        return "east"
    return "inside"


# Group the bits of each bus, keeping the order of first appearance along its edge
groups = {}
for name, direction, use, layers, rects in pins:
    bus = re.sub(r"\[\d+\]$", "", name)
    index = re.search(r"\[(\d+)\]$", name)
    entry = groups.setdefault(bus, {"direction": direction, "use": use, "layers": set(), "edges": set(),
                                    "indices": [], "x": []})
    entry["layers"].update(layers)
    entry["edges"].add(edge(rects) if use == "signal" else "straps")
    if index:
        entry["indices"].append(int(index.group(1)))
    entry["x"] += [rect[0] for rect in rects] + [rect[2] for rect in rects]

rows = []
for bus, entry in groups.items():
    label = f"{bus}[{max(entry['indices'])}:{min(entry['indices'])}]" if entry["indices"] else bus
    if len(entry["edges"]) != 1:
        fail(f"{bus} lies on several edges: {sorted(entry['edges'])}")
    where = next(iter(entry["edges"]))
    span = f"{min(entry['x']):.2f} to {max(entry['x']):.2f}"
    order = {"north": 0, "south": 1, "west": 2, "east": 3, "straps": 4}.get(where, 5)
    rows.append((order, min(entry["x"]), label, entry["direction"] if entry["use"] == "signal" else entry["use"],
                 where, ", ".join(sorted(entry["layers"])), span))
rows.sort()

table = [BEGIN, "", ".. list-table::", "   :header-rows: 1", "   :widths: 28 10 14 14 34", "",
         "   * - Pins", "     - Direction", "     - Edge", "     - Layer", "     - x (um)"]
for _, _, label, direction, where, layers, span in rows:
    table += [f"   * - ``{label}``", f"     - {direction}", f"     - {where}", f"     - {layers}", f"     - {span}"]
table += ["", END]

# Replace the table between its markers
with open(args.doc) as source:
    document = source.read()
start = document.find(BEGIN)
stop = document.find(END)
if start < 0 or stop < start:
    fail(f"{args.doc} has no pin map markers")
document = document[:start] + "\n".join(table) + document[stop + len(END):]
with open(args.doc, "w") as out:
    out.write(document)
print(f"wrote the pin map of {len(rows)} groups into {args.doc}")
