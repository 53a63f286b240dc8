#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# Floorplan targets of the channel
CHANNEL = {
    "max_utilization_pct": 70.0,
    "min_halo_um": 5.0,
    "min_pin_channel_um": 90.0,
    "corridor_um": (95.0, 105.0),
    "corridor_balance_um": 1.0,
    "macro_orientation": "FS",
    "north_pins": r"^(rxclk|rx_rst_n|rx_samples\[\d+\]|rx_dwell|rx_threshold\[\d+\])$",
    "signal_pin_layers": {"Metal2", "Metal3", "Metal4", "Metal5"},
    "supply_pin_layers": {"TopMetal1"},
    "top_routing_layer": "Metal5",
    "max_chain_length": 600,
}


def statements(text, section):
    """Yield the statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_lef_sizes():
    """Sizes and pin directions of every cell in the kit's LEF files."""
    sizes = {}
    outputs = {}
    inputs = {}
    files = [os.path.join(PDK, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    files += glob.glob(os.path.join(PDK, "sg13g2_sram", "lef", "*.lef"))
    for path in files:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body))
            inputs[name] = set(re.findall(r"PIN (\S+)\s+DIRECTION INPUT", body))
    return sizes, outputs, inputs


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        self.rows = [(int(x), int(y), int(n), int(step)) for x, y, n, step in rows]

        self.components = {}
        for words in statements(text, "COMPONENTS"):
            name, master = words[0], words[1]
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", " ".join(words))
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[name] = (master, location)

        self.pins = {}
        for words in statements(text, "PINS"):
            line = " ".join(words)
            layers = set(re.findall(r"\+ LAYER (\S+)", line))
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", line)
            location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None
            self.pins[words[0]] = (layers, location, "SPECIAL" in words)

        self.blockages = []
        self.soft_blockages = []
        for words in statements(text, "BLOCKAGES"):
            line = " ".join(words)
            box = re.search(r"PLACEMENT.*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if box:
                target = self.soft_blockages if "+ SOFT" in line else self.blockages
                target.append([int(v) / self.dbu for v in box.groups()])

        # Take a net's connections from ahead of its first option, since routed wires follow as points
        self.nets = {}
        for words in statements(text, "NETS"):
            connections = words[1:words.index("+")] if "+" in words else words[1:]
            self.nets[words[0]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(connections))


def unused_spares(design, outputs, inputs):
    """Spares named spare_* with every input on a net that tie cells alone drive and no load on any output"""
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def is_tie_net(net):
        drivers = [(instance, pin) for instance, pin in design.nets.get(net, [])
                   if instance == "PIN" or pin in outputs.get(design.components[instance][0], ())]
        return bool(drivers) and all(instance != "PIN" and re.match(r"sg13g2_tie(lo|hi)$",
                                                                    design.components[instance][0])
                                     for instance, _ in drivers)

    spares = {}
    for name, (master, _) in design.components.items():
        if not name.startswith("spare_") or not inputs.get(master):
            continue
        tied = all(is_tie_net(net_of.get((name, pin))) for pin in inputs[master])
        loaded = any(len(design.nets.get(net_of.get((name, pin)), [])) > 1 for pin in outputs.get(master, ()))
        if tied and not loaded:
            spares[name] = master
    return spares


def spare_text(spares):
    kinds = [("flops", r"sg13g2_s?dfr"), ("delay cells", r"sg13g2_dlygate"), ("buffers", r"sg13g2_buf_"),
             ("antenna diodes", r"sg13g2_antenna")]
    counts = {kind: 0 for kind, _ in kinds}
    counts["logic cells"] = 0
    for master in spares.values():
        kind = next((kind for kind, pattern in kinds if re.match(pattern, master)), "logic cells")
        counts[kind] += 1
    order = ["flops", "delay cells", "buffers", "logic cells", "antenna diodes"]
    return f"{len(spares)} unused spares set aside: " + ", ".join(f"{counts[kind]} {kind}" for kind in order)


def box_of(design, sizes, name):
    master, (x, y, orient) = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def floorplan_targets(design, sizes, targets, flow, check):
    """Outline, SRAM rows, corridors, keep-outs, pins and routing layers of the channel"""
    die_x0, die_y0, die_x1, die_y1 = design.die

    # Utilization: cells and macros over the core
    row_height = 3.78
    core_x0 = min(x for x, _, _, _ in design.rows) / design.dbu
    core_y0 = min(y for _, y, _, _ in design.rows) / design.dbu
    core_x1 = max(x + n * step for x, _, n, step in design.rows) / design.dbu
    core_y1 = max(y for _, y, _, _ in design.rows) / design.dbu + row_height
    unplaced = [name for name, (_, location) in design.components.items() if location is None]
    check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    physical = re.compile(r"^sg13g2_(fill|decap|antenna)")
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in design.components.values()
               if not physical.match(master))
    macros = sorted(name for name, (master, _) in design.components.items() if master.startswith("RM_IHPSG13"))
    macro_area = sum(sizes[design.components[name][0]][0] * sizes[design.components[name][0]][1] for name in macros)
    utilization = 100.0 * area / ((core_x1 - core_x0) * (core_y1 - core_y0))
    check(utilization <= targets["max_utilization_pct"],
          f"partition utilization {utilization:.1f}% (cells {area - macro_area:.0f} um2, SRAM {macro_area:.0f} um2) "
          f"at most {targets['max_utilization_pct']}%")
    check(len(macros) == 6, f"six SRAMs ({len(macros)} found)")

    # Macro orientation, pin channels and corridors
    halo = targets["min_halo_um"]
    boxes = {name: box_of(design, sizes, name) for name in macros}
    for name in macros:
        orient = design.components[name][1][2]
        check(orient == targets["macro_orientation"], f"{name} faces north ({orient})")
    rows = {}
    for name, box in boxes.items():
        rows.setdefault(round(box[3], 1), []).append(name)
    check(len(rows) == 3, f"three SRAM rows by pin edge ({len(rows)} found)")
    edges = sorted(rows)
    for lower, upper in zip(edges, edges[1:]):
        bottom = min(boxes[name][1] for name in rows[upper])
        check(bottom - lower >= targets["min_pin_channel_um"],
              f"pin channel above the row at {lower:.1f} um is {bottom - lower:.1f} um deep")
    west = min(box[0] for box in boxes.values()) - die_x0
    east = die_x1 - max(box[2] for box in boxes.values())
    low, high = targets["corridor_um"]
    check(low <= west <= high and low <= east <= high, f"corridors of {west:.1f} and {east:.1f} um")
    check(abs(west - east) <= targets["corridor_balance_um"], "SRAM stack centered")
    stack_south = min(box[1] for box in boxes.values())
    stack_north = max(box[3] for box in boxes.values())
    stack_west = min(box[0] for box in boxes.values())
    stack_east = max(box[2] for box in boxes.values())
    for side, (x0, x1) in (("west", (core_x0, stack_west)), ("east", (stack_east, core_x1))):
        kept = any(b[0] <= x0 + halo + 0.01 and b[2] >= x1 - halo - 0.01 and b[1] <= stack_south and b[3] >= stack_north
                   for b in design.soft_blockages)
        check(kept, f"{side} corridor kept for routes by a soft blockage")

    # Keep-outs round every SRAM
    for name, box in boxes.items():
        covered = any(b[0] <= box[0] - halo + 0.01 and b[1] <= box[1] - halo + 0.01 and
                      b[2] >= box[2] + halo - 0.01 and b[3] >= box[3] + halo - 0.01 for b in design.blockages)
        check(covered, f"{name} has a keep-out of {halo} um")
    intruders = 0
    for name, (master, location) in design.components.items():
        if master.startswith("RM_IHPSG13") or location is None:
            continue
        width, height = sizes[master]
        x, y = location[0], location[1]
        for box in boxes.values():
            if x < box[2] + halo - 0.01 and x + width > box[0] - halo + 0.01 and \
                    y < box[3] + halo - 0.01 and y + height > box[1] - halo + 0.01:
                intruders += 1
    check(intruders == 0, f"no cell inside an SRAM keep-out ({intruders} found)")

    # Pin sides and layers
    north = re.compile(targets["north_pins"])
    wrong_side = []
    wrong_layer = []
    for name, (layers, location, special) in design.pins.items():
        if special:
            if not layers <= targets["supply_pin_layers"]:
                wrong_layer.append(name)
            continue
        if not layers <= targets["signal_pin_layers"]:
            wrong_layer.append(name)
        if location is None:
            wrong_side.append(name)
            continue
        edge = die_y1 if north.match(name) else die_y0
        if abs(location[1] - edge) > 1.0:
            wrong_side.append(name)
    check(not wrong_side, f"pins on their edge ({len(wrong_side)} off: {' '.join(wrong_side[:5])})")
    check(not wrong_layer, f"pins on their layers ({len(wrong_layer)} off: {' '.join(wrong_layer[:5])})")

    # Routing layers of the flow
    settings = open(os.path.join(flow, "floorplan.tcl")).read()
    layer = re.search(r"set_routing_layers -signal \S+-(\S+)", settings)
    check(layer is not None and layer.group(1) == targets["top_routing_layer"],
          f"signal routing stops at {targets['top_routing_layer']} ({layer.group(1) if layer else 'not set'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--scan-only", action="store_true",
                        help="check the scan chains alone, at a level without floorplan targets")
    parser.add_argument("--block", help="hardened block whose scan_in[N] leads to its scan_out[N] inside")
    args = parser.parse_args()
    if args.level != "eom_channel" and not args.scan_only:
        print(f"FAIL no floorplan targets are written for {args.level}")
        return 1

    targets = CHANNEL
    failures = []

    def check(ok, text):
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    print(f"reading {args.def_file}")
    sizes, outputs, inputs = read_lef_sizes()
    design = Design(args.def_file)
    if not args.scan_only:
        floorplan_targets(design, sizes, targets, args.flow, check)

    # Scan chains, once stitched
    scan_inputs = sorted(name for name in design.pins if name.startswith("scan_in["))
    flop_of_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if pin == "SCD":
                flop_of_net.setdefault(net, []).append(instance)
    net_of_q = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if pin in ("Q", "X", "Y"):
                net_of_q[instance] = net
    net_of_pin = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                net_of_pin[pin] = net
    driver_of = {}
    input_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                driver_of.setdefault(net, ("PIN", pin))
            elif pin in outputs.get(design.components[instance][0], ()):
                driver_of[net] = (instance, pin)
            else:
                input_of[(instance, pin)] = net

    def clock_root(flop):
        net = input_of.get((flop, "CLK"))
        inversions = 0
        for _ in range(64):
            instance, pin = driver_of.get(net, (None, None))
            if instance is None:
                return None, 0
            if instance == "PIN":
                return pin, inversions
            master = design.components[instance][0]
            if master.startswith("sg13g2_inv_"):
                inversions += 1
                net = input_of.get((instance, "A"))
            elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = input_of.get((instance, "A"))
            elif master.startswith("sg13g2_slgcp_"):
                net = input_of.get((instance, "CLK"))
            elif master.startswith("sg13g2_mux2_"):
                return instance, inversions
            else:
                return None, 0
        return None, 0

    # Follow a scan net through repair buffers, hold delay cells and inverter pairs to the scan inputs and ports
    # that it reaches
    # A chain that enters a hardened block at scan_in[N] goes on from its scan_out[N], and the block's own
    # flops are left to the block's check.
    block_outputs = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN" and design.components[instance][0] == args.block and pin.startswith("scan_out["):
                block_outputs[(instance, pin)] = net
    passed = {}

    def reached(net, port):
        flops, ports, nets = [], [], [net]
        while nets:
            current = nets.pop()
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        ports.append(pin)
                elif pin == "SCD":
                    flops.append(instance)
                elif pin == "A" and re.match(r"sg13g2_(buf_|inv_|dlygate)", design.components[instance][0]):
                    nets.append(net_of_q.get(instance))
                elif args.block and design.components[instance][0] == args.block and pin.startswith("scan_in["):
                    passed.setdefault(port, []).append(instance)
                    nets.append(block_outputs.get((instance, pin.replace("scan_in", "scan_out"))))
        return flops, ports

    lengths = []
    for port in scan_inputs:
        net = net_of_pin.get(port)
        chain = []
        ends_at_output = False
        while net is not None and len(chain) <= 10000:
            flops, ports = reached(net, port)
            if len(flops) != 1 or flops[0] in chain:
                ends_at_output = not flops and len(ports) == 1
                break
            chain.append(flops[0])
            net = net_of_q.get(flops[0])
        roots = [clock_root(flop) for flop in chain]
        trees = {root for root, _ in roots}
        edges = "".join("f" if inversions % 2 else "r" for _, inversions in roots)
        if chain:
            check(len(trees) == 1 and None not in trees, f"chain from {port} stays in the tree of {' '.join(map(str, trees))}")
            check("rf" not in edges, f"chain from {port} has its {edges.count('f')} falling-edge flops at its head")
        lengths.append((port, len(chain), ends_at_output))
    stitched = [entry for entry in lengths if entry[1] > 0]
    if stitched:
        for port, length, ends in lengths:
            blocks = passed.get(port, [])
            if blocks:
                check(len(blocks) == 1 and length <= targets["max_chain_length"] and ends,
                      f"chain from {port} holds {length} flops, passes through {' '.join(blocks)} and ends at a scan output")
                continue
            check(0 < length <= targets["max_chain_length"] and ends,
                  f"chain from {port} holds {length} flops and ends at a scan output")

        # Unused spare flops belong to no chain
        spares = unused_spares(design, outputs, inputs)
        print(spare_text(spares) + ", their flops not counted as scan flops")
        scan_flops = sum(1 for name, (master, _) in design.components.items()
                         if master.startswith("sg13g2_sdf") and name not in spares)
        chained = sum(length for _, length, _ in lengths)
        check(chained == scan_flops, f"every scan flop is in a chain ({chained} of {scan_flops})")
    else:
        check(False, "scan chains are stitched (none found)")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
