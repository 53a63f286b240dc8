"""Standalone constraints of one level and mode"""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="the project's constraints of the level and mode")
parser.add_argument("--arrivals", action="append", default=[], metavar="CORNER=FILE",
                    help="clock arrivals measured on the routed level at one corner")
parser.add_argument("--run", required=True, help="the layout run whose database gave the arrivals")
parser.add_argument("--out", required=True)
args = parser.parse_args()

SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"


def fail(text):
    sys.exit(f"standalone_sdc: {text}")


# Read the arrivals of every corner
arrivals = {}
scan_ends = {}
for entry in args.arrivals:
    corner, _, path = entry.partition("=")
    arrivals[corner] = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "arrival" and len(fields) == 4:
                arrivals[corner][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] in ("scan_in", "scan_out") and len(fields) == 4:
                found = scan_ends.setdefault((fields[0], fields[1]), (fields[2], fields[3]))
                if found != (fields[2], fields[3]):
                    fail(f"{path}:{number}: {fields[1]} ends on {fields[2]} {fields[3]}, another corner says {found}")
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
clocks = sorted(arrivals[next(iter(arrivals))]) if arrivals else []
for corner, table in arrivals.items():
    if sorted(table) != clocks:
        fail(f"the {corner} corner has clocks {sorted(table)}, not {clocks}")
print(f"read arrivals of {len(clocks)} clocks at {len(arrivals)} corners and the chain ends of {len(scan_ends)} scan ports")

outside = {}
delay = re.compile(r"^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)((?:\s+-clock_fall)?)\s+-(max|min)\s+)([-0-9.]+)(\s.*)$")


def arrival_block():
    if not arrivals:
        fail(f"{args.sdc} counts from clock arrivals, and none were given")
    lines = ["# Time the built clock trees",
             "set_propagated_clock [all_clocks]",
             "",
             f"# Early and late clock arrival at the registers of each clock, in ns: the means, widened to the",
             f"# register nearest the mean, measured on the routed level of run {args.run}. Set corner to",
             "# slow, typ or fast before reading this file. It is slow when unset.",
             "if {![info exists corner]} { set corner slow }"]
    for index, kind in enumerate(("early", "late")):
        lines.append(f"array set {kind} [dict get {{")
        for corner, table in arrivals.items():
            lines.append(f"    {corner} {{" + " ".join(f"{clock} {table[clock][index]:.4f}" for clock in clocks) + "}")
        lines.append("} $corner]")
    return lines


def shifted(kind, bound, clock, value):
    # Take the arrival that makes each check harder, as a reference register at the mean would give
    # without the credit of the clock path that it shares with the launching register
    if kind == "input":
        side = "late" if bound == "max" else "early"
        return f"[expr {{${side}({clock}) + {value}}}]"
    side = "early" if bound == "max" else "late"
    return f"[expr {{{value} - ${side}({clock})}}]"


def scan_block():
    lines = [f"# Chain ends of run {args.run}"]
    if not scan_ends:
        fail("the constraints look up scan chain ends, and no arrivals file lists any")
    by_index = sorted(scan_ends.items(), key=lambda item: (item[0][0], int(re.sub(r"\D", "", item[0][1]) or 0)))
    for (kind, port), (clock, edge) in by_index:
        command = "set_input_delay" if kind == "scan_in" else "set_output_delay"
        prefix = "scan_input" if kind == "scan_in" else "scan_output"
        fall = " -clock_fall" if edge == "fall" else ""
        for bound in ("max", "min"):
            value = shifted("input" if kind == "scan_in" else "output", bound, clock, f"${prefix}_{bound}")
            lines.append(f"{command} -clock {clock}{fall} -{bound} {value} [get_ports {{{port}}}]")
    return lines


def expand(path, depth=0):
    if depth > 4:
        fail(f"{path} is sourced too deep")
    result = []
    with open(path) as source:
        lines = source.read().splitlines()
    if depth:
        # Drop the sourced file's title
        while lines and (lines[0].startswith("#") or not lines[0].strip()):
            if not lines[0].strip():
                lines.pop(0)
                break
            lines.pop(0)
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if words[:1] == ["source"]:
            target = words[1]
            if target == SIGNOFF_HELPER:
                result.extend(arrival_block())
            elif target.endswith("_scan.sdc"):
                result.extend(scan_block())
            elif os.path.exists(target):
                result.extend(expand(target, depth + 1))
            else:
                fail(f"{where}: sources {target}, which is not in the project")
            continue
        found = re.match(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", line)
        if found:
            indent, name, clock = found.groups()
            if clock not in clocks:
                fail(f"{where}: no arrival was measured for {clock}")
            outside[name] = clock
            result.append(f"{indent}set {name} {{-clock {clock}}}")
            continue
        found = delay.match(line)
        if found and found.group(3) in outside:
            head, kind, name, _, bound, value, tail = found.groups()
            result.append(f"{head}{shifted(kind, bound, outside[name], value)}{tail}")
            continue
        if any(f"$" + name in line for name in outside):
            fail(f"{where}: cannot add the arrival to '{line.strip()}'")
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            fail(f"{where}: cannot turn '{line.strip()}' into numbers")
        result.append(line)
    return result


body = expand(args.sdc)
title = body[0] if body and body[0].startswith("#") else "# Constraints"
header = [f"{title}, standalone", f"# Written by flow/handoff/standalone_sdc.py from {args.sdc}."]
if outside:
    header += [f"# The clock arrivals of run {args.run} stand as numbers. Input delays add the arrival and output",
               "# delays subtract it, so each budget counts from the mean clock arrival at the registers, as in",
               "# the project's own constraints, which take it from the register nearest the mean. Each check",
               "# takes the early or late mean that makes it harder, so these constraints are never looser."]
text = "\n".join(header + body[1:]) + "\n"
for word in ("source ", "at_mean_arrival", "mean_clock_arrival"):
    if re.search(rf"^\s*{word}|\[{word}", text, re.M):
        fail(f"'{word.strip()}' is left in the output")
with open(args.out, "w") as out:
    out.write(text)
print(f"wrote {args.out} from {args.sdc}")
