#!/usr/bin/env python3
# Netlist copies for the equivalence check

import argparse
import re
import sys


def read_top(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"netlist_copy: no module {top}")
    return match


def drop_ports(text, top, ports):
    match = read_top(text, top)
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"netlist_copy: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    body = text[match.end():]

    # Keep each dropped output as an inner wire, so that its drivers still connect
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"netlist_copy: {port} is not declared as an output of {top}")
        print(f"netlist_copy: output {port} of {top} is now an inner wire")
    return text[:match.start()] + header + body


def change_gate(text, cell, other, record):
    # Take the first instance of the cell and give it the other function on the same pins
    pattern = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+)(\S+)(\s*\()", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"netlist_copy: no instance of {cell}")
    print(f"netlist_copy: instance {match.group(3)} changed from {cell} to {other}")
    if record:
        with open(record, "w") as target:
            target.write(match.group(3) + "\n")
    return text[:match.start()] + match.group(1) + other + match.group(2) + match.group(3) \
        + match.group(4) + text[match.end():]


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--drop-port", action="append", default=[])
parser.add_argument("--change-gate", nargs=2, metavar=("CELL", "OTHER"))
parser.add_argument("--record", help="file that gets the name of the changed instance")
parser.add_argument("netlist")
parser.add_argument("copy")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()
if args.drop_port:
    text = drop_ports(text, args.top, args.drop_port)
if args.change_gate:
    text = change_gate(text, *args.change_gate, args.record)
with open(args.copy, "w") as target:
    target.write(text)
print(f"netlist_copy: wrote {args.copy}")
