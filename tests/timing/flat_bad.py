#!/usr/bin/env python3
# Clock tree with heavier wires

import argparse
import re
import sys

PASSING = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)")
OUTPUTS = {"X", "Y", "GCLK"}


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_instances(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = []
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        instances.append((match.group(1), plain(match.group(2)), pins))
    return instances


def tree_nets(instances, root_instance):
    # Find the root net on the output of the named cell
    root = None
    for master, name, pins in instances:
        if name == root_instance:
            root = next((net for pin, net in pins.items() if pin in OUTPUTS), None)
    if root is None:
        sys.exit(f"flat_bad: no output net on {root_instance}")

    # Follow the net through buffers, inverters, delay cells and clock gates
    loads = {}
    for master, name, pins in instances:
        if not PASSING.match(master):
            continue
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append(pins)
    nets = {root}
    pending = [root]
    while pending:
        net = pending.pop()
        for pins in loads.get(net, []):
            for pin, out in pins.items():
                if pin in OUTPUTS and out and out not in nets:
                    nets.add(out)
                    pending.append(out)
    return root, nets


def scale_spef(source, target, nets, factor):
    names = {}
    scaled = 0
    before = after = 0.0
    in_names = False
    in_net = False
    in_caps = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and fields and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = plain(fields[1])
            elif in_names and fields:
                in_names = False
            if line.startswith("*D_NET"):
                in_net = names.get(fields[1], plain(fields[1])) in nets
                in_caps = False
                if in_net:
                    total = float(fields[2])
                    before += total
                    after += total * factor
                    scaled += 1
                    line = f"*D_NET {fields[1]} {total * factor:g}\n"
            elif in_net and line.startswith("*CAP"):
                in_caps = True
            elif in_net and line.startswith("*"):
                in_caps = False
            elif in_caps and len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                line = " ".join(fields) + "\n"
            writer.write(line)
    return scaled, before, after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--root-instance", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("spef")
    parser.add_argument("output")
    args = parser.parse_args()

    print(f"flat_bad: tracing the tree from {args.root_instance} in {args.netlist}")
    root, nets = tree_nets(read_instances(args.netlist), args.root_instance)
    print(f"flat_bad: {len(nets)} tree nets below {root}")
    scaled, before, after = scale_spef(args.spef, args.output, nets, args.factor)
    if scaled != len(nets):
        sys.exit(f"flat_bad: found {scaled} of the {len(nets)} tree nets in {args.spef}")
    print(f"flat_bad: wire capacitance of {scaled} nets scaled by {args.factor:g}, "
          f"{before * 1000:.1f} fF to {after * 1000:.1f} fF, written to {args.output}")


if __name__ == "__main__":
    main()
