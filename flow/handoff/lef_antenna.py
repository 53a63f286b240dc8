"""Antenna data of a level's LEF abstract"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same level")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", action="append", required=True, help="LEF of the cells and macros placed in the level")
parser.add_argument("--supply-layer", required=True, help="the only layer kept in the supply pins")
parser.add_argument("--out", required=True)
parser.add_argument("--table", help="per-pin figures, ours beside the tool's, as tab-separated text")
args = parser.parse_args()


def fail(text):
    sys.exit(f"lef_antenna: {text}")


# Read default wire widths of the routing layers
widths = {}
layer = None
with open(args.tech_lef) as tech:
    for line in tech:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and len(words) >= 2 and layer not in widths:
            widths[layer] = float(words[1])
print(f"read wire widths of {len(widths)} layers from {args.tech_lef}")

# Read gate and diffusion areas of every cell pin
gate_area = {}
diff_area = {}
directions = {}
for path in args.cell_lef:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif pin and words[0] == "DIRECTION":
                directions[macro, pin] = words[1]
            elif pin and words[0] == "ANTENNAGATEAREA":
                gate_area[macro, pin] = gate_area.get((macro, pin), 0.0) + float(words[1])
            elif pin and words[0] == "ANTENNADIFFAREA":
                diff_area[macro, pin] = diff_area.get((macro, pin), 0.0) + float(words[1])
print(f"read antenna areas of {len(gate_area)} gate and {len(diff_area)} diffusion pins from {len(args.cell_lef)} LEF files")

# Read the abstract's pins, their shapes and the tool's own figures
pins = {}
order = []
with open(args.lef) as lef:
    lines = lef.read().splitlines()
name = None
for line in lines:
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "PIN":
        name = words[1]
        pins[name] = {"use": None, "direction": None, "layer": None, "rects": [], "tool": {}}
        order.append(name)
        layer = None
    elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
        name = None
    elif name and words[0] == "USE":
        pins[name]["use"] = words[1]
    elif name and words[0] == "DIRECTION":
        pins[name]["direction"] = words[1]
    elif name and words[0] == "LAYER":
        layer = words[1]
        if pins[name]["layer"] is None:
            pins[name]["layer"] = layer
    elif name and words[0] == "RECT":
        pins[name]["rects"].append((layer, [float(value) for value in words[1:5]]))
    elif name and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
        pins[name]["tool"][words[0]] = float(words[1])
signal_pins = [pin for pin in order if pins[pin]["use"] not in ("POWER", "GROUND")]
print(f"read {len(order)} pins of {args.lef}, {len(signal_pins)} of them signals")

# Read the components and the nets of the DEF, with the routed shapes of the nets on ports
with open(args.def_file) as source:
    text = source.read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail(f"no COMPONENTS in {args.def_file}")
masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M))
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not section:
    fail(f"no NETS in {args.def_file}")
nets_text = section.group(1)
del text
print(f"read {len(masters)} components of {args.def_file}")

net_of_pin = {}
net_sinks = {}
net_routes = {}
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
for statement in nets_text.split(";"):
    statement = statement.strip()
    if not statement.startswith("-"):
        continue
    head, _, routing = statement.partition("+")
    net = head.split()[1]
    terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    ports = [pin for inst, pin in terminals if inst == "PIN"]
    if not ports:
        continue
    for port in ports:
        net_of_pin[port] = net
    net_sinks[net] = [(inst, pin) for inst, pin in terminals if inst != "PIN"]

    # Keep the wire segments and patches of each layer, with the default width and half-width ends
    shapes = {}
    for part in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER", "+" + routing)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        width = widths.get(layer)
        if width is None:
            continue
        half = round(width * dbu / 2)
        region = shapes.setdefault(layer, db.Region())
        previous = None
        for match in point.finditer(part):
            x, y, extension = match.groups()
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                left, right = sorted((previous[0], x))
                bottom, top = sorted((previous[1], y))
                region.insert(db.Box(left - half, bottom - half, right + half, top + half))
            previous = (x, y)
        patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
        if patch and previous is not None:
            left, bottom, right, top = (int(value) for value in patch.groups())
            region.insert(db.Box(previous[0] + left, previous[1] + bottom, previous[0] + right, previous[1] + top))
    net_routes[net] = shapes
print(f"read {len(net_routes)} nets on ports")

# Work out the figures of every signal pin
table = []
for name in signal_pins:
    pin = pins[name]
    net = net_of_pin.get(name)
    if net is None:
        fail(f"pin {name} has no net in {args.def_file}")
    gates = 0.0
    diffusion = 0.0
    for inst, cell_pin in net_sinks[net]:
        master = masters.get(inst)
        if master is None:
            fail(f"net {net} names {inst}, which is not a component")
        if (master, cell_pin) not in directions:
            fail(f"no LEF pin {master}/{cell_pin} on net {net}")
        gates += gate_area.get((master, cell_pin), 0.0)
        diffusion += diff_area.get((master, cell_pin), 0.0)

    # Take all of the net's metal on the pin's layer, the pin shape included
    # Metal that joins the pin only through a higher layer is counted too, which errs on the safe side.
    layer = pin["layer"]
    pin_region = db.Region()
    for shape_layer, (left, bottom, right, top) in pin["rects"]:
        if shape_layer == layer:
            pin_region.insert(db.Box(round(left * dbu), round(bottom * dbu), round(right * dbu), round(top * dbu)))
    wires = net_routes[net].get(layer, db.Region()) + pin_region
    metal = wires.merged().area() / dbu / dbu

    if pin["direction"] == "INPUT" and gates == 0.0:
        fail(f"input {name} reaches no gate inside")
    if pin["direction"] == "OUTPUT" and diffusion == 0.0:
        fail(f"output {name} has no driver inside")
    pin["ours"] = {"ANTENNAGATEAREA": gates, "ANTENNADIFFAREA": diffusion, "ANTENNAPARTIALMETALAREA": metal}
    table.append((name, pin["direction"], layer, gates, pin["tool"].get("ANTENNAGATEAREA", 0.0), diffusion,
                  pin["tool"].get("ANTENNADIFFAREA", 0.0), metal, pin["tool"].get("ANTENNAPARTIALMETALAREA", 0.0)))

# Write the abstract with our antenna lines in place of the tool's, and the supply pins on one layer
out = []
name = None
use = None
kept = {}
port_lines = []
in_port = False
for line in lines:
    words = line.replace(";", " ").split()
    keyword = words[0] if words else ""
    if keyword == "PIN":
        name = words[1]
        use = pins[name]["use"]
    elif name and keyword == "END" and len(words) > 1 and words[1] == name:
        name = None
    if name and keyword.startswith("ANTENNA"):
        continue
    if name and use in ("POWER", "GROUND"):
        # Keep only the supply layer's rectangles
        if keyword == "PORT":
            in_port = True
            port_lines = [line]
            continue
        if in_port:
            if keyword == "END":
                in_port = False
                body = []
                current = None
                for port_line in port_lines[1:]:
                    port_words = port_line.split()
                    if port_words[0] == "LAYER":
                        current = port_words[1]
                        if current == args.supply_layer:
                            body.append(port_line)
                    elif current == args.supply_layer:
                        body.append(port_line)
                if len(body) > 1:
                    out.append(port_lines[0])
                    out.extend(body)
                    out.append(line)
                    kept[name] = kept.get(name, 0) + len(body) - 1
                continue
            port_lines.append(line)
            continue
    out.append(line)
    if name and keyword == "USE" and use not in ("POWER", "GROUND"):
        ours = pins[name]["ours"]
        layer = pins[name]["layer"]
        indent = line[: len(line) - len(line.lstrip())]
        out.append(f"{indent}ANTENNAPARTIALMETALAREA {ours['ANTENNAPARTIALMETALAREA']:.4f} LAYER {layer} ;")
        if ours["ANTENNADIFFAREA"] > 0:
            out.append(f"{indent}ANTENNADIFFAREA {ours['ANTENNADIFFAREA']:.4f} LAYER {layer} ;")
        if ours["ANTENNAGATEAREA"] > 0:
            out.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
            out.append(f"{indent}ANTENNAGATEAREA {ours['ANTENNAGATEAREA']:.4f} LAYER {layer} ;")

for name in order:
    if pins[name]["use"] in ("POWER", "GROUND") and not kept.get(name):
        fail(f"supply pin {name} has no shape on {args.supply_layer}")
with open(args.out, "w") as lef:
    lef.write("\n".join(out) + "\n")
supplies = ", ".join(f"{name} {count} rectangles" for name, count in kept.items())
print(f"wrote {args.out}: antenna data on {len(signal_pins)} signal pins, supplies on {args.supply_layer} ({supplies})")

# Compare with the tool's figures
if args.table:
    with open(args.table, "w") as out_table:
        out_table.write("pin\tdirection\tlayer\tgate\tgate_tool\tdiff\tdiff_tool\tmetal\tmetal_tool\n")
        for row in table:
            out_table.write("\t".join(row[:3]) + "\t" + "\t".join(f"{value:.4f}" for value in row[3:]) + "\n")
for column, label in ((3, "gate area"), (5, "diffusion area"), (7, "partial metal area")):
    ours = sum(row[column] for row in table)
    tool = sum(row[column + 1] for row in table)
    differ = sum(1 for row in table if abs(row[column] - row[column + 1]) > 0.01 + 0.05 * row[column + 1])
    print(f"{label}: ours {ours:.2f} um2, the tool's {tool:.2f} um2 over all pins, {differ} pins differ by over 5%")
