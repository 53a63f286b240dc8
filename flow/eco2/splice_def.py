"""Tie routes spliced into a DEF"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF whose other nets stay as they are")
parser.add_argument("--routed", required=True, help="DEF that holds the routed tie nets")
parser.add_argument("--prefix", default="spare_", help="names of the nets to take from the routed DEF")
parser.add_argument("--release", help="file of other nets that the routed DEF rerouted, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


# Split a DEF into the text before NETS, its net entries by name, and the text after
def read_def(path):
    with open(path) as file:
        lines = file.readlines()
    start = next((n for n, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((n for n, line in enumerate(lines) if line.strip() == "END NETS"), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice: no NETS section in {path}")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                sys.exit(f"splice: unreadable line in the NETS section of {path}: {line.strip()}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        sys.exit(f"splice: unfinished net {current[0]} in {path}")
    return lines[:start + 1], entries, lines[end:]


def pins(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


released = set()
if args.release:
    with open(args.release) as file:
        released = {line.strip() for line in file if line.strip()}

head, base, tail = read_def(args.base)
routed = {name: entry for name, entry in read_def(args.routed)[1] if name.startswith(args.prefix) or name in released}
if not any(name.startswith(args.prefix) for name in routed):
    sys.exit(f"splice: no nets named {args.prefix}* in {args.routed}")
if released - set(routed):
    sys.exit(f"splice: released nets missing from {args.routed}: {sorted(released - set(routed))[:5]}")

spliced = 0
out = []
for name, entry in base:
    if name in released:
        if pins(entry) != pins(routed[name]) or "ROUTED" not in routed[name]:
            sys.exit(f"splice: released net {name} has other pins or no wire in {args.routed}")
        entry = routed.pop(name)
    elif name.startswith(args.prefix):
        if name not in routed:
            sys.exit(f"splice: {name} is not in {args.routed}")
        if "ROUTED" in entry:
            sys.exit(f"splice: {name} is already routed in {args.base}")
        if pins(entry) != pins(routed[name]):
            sys.exit(f"splice: {name} has other pins in {args.routed}")
        if "ROUTED" not in routed[name]:
            sys.exit(f"splice: {name} has no wire in {args.routed}")
        entry = routed.pop(name)
        spliced += 1
    out.append(entry)
if routed:
    sys.exit(f"splice: {len(routed)} routed nets missing from {args.base}: {sorted(routed)[:5]}")

with open(args.out, "w") as file:
    file.writelines(head)
    file.write("".join(out))
    file.writelines(tail)
print(f"splice: {spliced} tie nets and {len(released)} released nets from {args.routed} into {args.out}, "
      f"{len(base) - spliced - len(released)} other nets as in {args.base}")
