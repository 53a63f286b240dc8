#!/usr/bin/env python3
# Register bits of the reference and the netlist

import argparse
import collections
import re
import sys

REGISTER = re.compile(r"\\\$(a?dff)\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);", re.S)
WIDTH = re.compile(r"WIDTH\(32'd(\d+)\)")
OUTPUT = re.compile(r"\.Q\(\s*(\\?\S+)\s*\)")
BIT = re.compile(r"(.*)\[(\d+)\]$")


def reference_registers(text):
    registers = {}
    for _, parameters, _, pins in REGISTER.findall(text):
        width = int(WIDTH.search(parameters).group(1))
        name = OUTPUT.search(pins).group(1).lstrip("\\")
        registers[name] = width
    return registers


def netlist_bits(text, flop):
    # Take the register name from the instance, without the suffix that names its kind
    pattern = re.compile(r"^\s*" + re.escape(flop) + r"\w*\s+(\S+)\s", re.M)
    return [match.group(1).lstrip("\\").split("$")[0] for match in pattern.finditer(text)]


def count_cells(text, cell):
    return len(re.findall(r"^\s*" + re.escape(cell) + r"\s", text, re.M))


def bit_span(bits, width):
    if len(bits) == width:
        return "all bits"
    if bits[-1] - bits[0] + 1 == len(bits):
        return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"
    return "bits " + " ".join(str(bit) for bit in bits)


def group_name(name):
    # Fold the rows of an array into one group
    match = BIT.match(name)
    return match.group(1) + "[*]" if match else name


parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--flop", default="sg13g2_sdfrbpq_", help="name prefix of the netlist's flip-flops")
parser.add_argument("--gate", default="sg13g2_slgcp_1", help="clock gate cell, which holds a latch")
args = parser.parse_args()

with open(args.reference) as source:
    reference_text = source.read()
with open(args.netlist) as source:
    netlist_text = source.read()

registers = reference_registers(reference_text)
flops = netlist_bits(netlist_text, args.flop)

# Pair each flop with its reference register, by whole name or by name and bit
present = collections.defaultdict(set)
unpaired = []
for name in flops:
    if name in registers:
        present[name].add(0)
        continue
    match = BIT.match(name)
    if match and match.group(1) in registers:
        present[match.group(1)].add(int(match.group(2)))
    else:
        unpaired.append(name)

# Sum the missing bits by register group
groups = collections.OrderedDict()
for name in sorted(registers):
    width = registers[name]
    missing = [bit for bit in range(width) if bit not in present[name]] if width > 1 else \
        ([] if present[name] else [0])
    if missing:
        entry = groups.setdefault(group_name(name), {"registers": 0, "width": width, "missing": 0, "bits": set()})
        entry["registers"] += 1
        entry["missing"] += len(missing)
        entry["bits"].update(missing)

gates = (count_cells(reference_text, args.gate), count_cells(netlist_text, args.gate))
reference_total = sum(registers.values())
print(f"reference: {reference_total} register bits in {len(registers)} registers, {gates[0]} clock gates")
print(f"netlist:   {len(flops)} flip-flops, {gates[1]} clock gates")
print(f"missing:   {sum(entry['missing'] for entry in groups.values())} bits")
for name, entry in groups.items():
    span = bit_span(sorted(entry["bits"]), entry["width"])
    print(f"  {name:48s} {entry['registers']:3d} x {entry['width']:3d} bits, {entry['missing']:4d} missing, {span}")
if unpaired:
    print(f"flip-flops without a reference register: {len(unpaired)}")
    for name in unpaired[:20]:
        print(f"  {name}")
    sys.exit(1)
