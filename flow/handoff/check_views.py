"""Completeness of the hand-off, and its manifest"""

import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="the hand-off folder")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--supply", nargs="+", required=True, metavar="LEVEL=LAYER", help="the layer of each level's supply pins")
parser.add_argument("--manifest", required=True)
args = parser.parse_args()


def head(path, size=4096):
    with open(path, "rb") as source:
        return source.read(size)


def tail(path, size=4096):
    with open(path, "rb") as source:
        source.seek(max(0, os.path.getsize(path) - size))
        return source.read()


def text_has(path, pattern, where=head):
    return re.search(pattern.encode(), where(path)) is not None


supply_layers = dict(entry.split("=", 1) for entry in args.supply)


def lef_ok(path, level):
    with open(path) as source:
        text = source.read()
    if f"MACRO {level}" not in text or "END LIBRARY" not in text:
        return "no macro or no end"
    for supply in ("VDD", "VSS"):
        found = re.search(rf"^\s*PIN {supply}\n(.*?)^\s*END {supply}\s*$", text, re.S | re.M)
        if not found:
            return f"no supply pin {supply}"
        layers = set(re.findall(r"LAYER (\S+) ;", found.group(1)))
        if layers != {supply_layers[level]}:
            return f"supply pin {supply} on {', '.join(sorted(layers))}, not on {supply_layers[level]}"
    signals = len(re.findall(r"USE SIGNAL", text))
    metal = len(re.findall(r"ANTENNAPARTIALMETALAREA", text))
    if signals != metal:
        return f"{signals} signal pins, {metal} with antenna data"
    return None


# Every view of each level, with what its start or end must hold
expected = []
for level in args.levels:
    folder = os.path.join(args.dir, level)
    expected.append((os.path.join(folder, f"{level}.gds"), lambda path: None if head(path, 4) == b"\x00\x06\x00\x02" else "no GDS header"))
    expected.append((os.path.join(folder, f"{level}.lef"), lambda path, level=level: lef_ok(path, level)))
    expected.append((os.path.join(folder, f"{level}.odb"), lambda path: None))
    expected.append((os.path.join(folder, f"{level}.def"), lambda path, level=level: None if text_has(path, rf"DESIGN {level} ;") else "no DESIGN line"))
    for name in (f"{level}.v", f"{level}_pg.v"):
        expected.append((os.path.join(folder, name), lambda path, level=level: None if text_has(path, rf"module {level}\b") else "no module"))
    for corner in args.corners:
        expected.append((os.path.join(folder, f"{level}_{corner}.lib"),
                         lambda path, level=level, corner=corner: None if text_has(path, rf"library \({level}_{corner}\)")
                         and text_has(path, r"\}\s*$", tail) else "no library header or no closing brace"))
        expected.append((os.path.join(folder, f"{level}_{corner}.spef"),
                         lambda path, level=level: None if text_has(path, r"\*SPEF") and text_has(path, rf"\*DESIGN \"?{level}") else "no SPEF header"))
    for mode in args.modes + ["views"]:
        expected.append((os.path.join(folder, f"{level}_{mode}.sdc"),
                         lambda path: "sources a file" if re.search(r"^\s*source\s", open(path).read(), re.M)
                         else None if "create_clock" in open(path).read() else "no clock"))
    expected.append((os.path.join(folder, f"{level}_scan.txt"), lambda path, level=level: None if text_has(path, rf"Scan description of {level}") else "no title"))
    expected.append((os.path.join(args.dir, "reports", f"{level}_power_ir.txt"), lambda path: None if text_has(path, r"ir: ") or text_has(path, r"ir: ", tail) else "no ir section"))
expected.append((os.path.join(args.dir, "reports", "hold_report.txt"), lambda path: None if text_has(path, r"HOLD PASS", tail) else "no HOLD PASS line"))
expected.append((os.path.join(args.dir, "reports", "crossings.txt"), lambda path: None if text_has(path, r"CROSSINGS PASS", tail) else "no CROSSINGS PASS line"))
expected.append((os.path.join(args.dir, "reports", "standalone_sdc.txt"), lambda path: None if text_has(path, r"STANDALONE SDC PASS", tail) else "no STANDALONE SDC PASS line"))

problems = []
for path, check in expected:
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
    elif os.path.getsize(path) == 0:
        problems.append(f"empty {path}")
    else:
        found = check(path)
        if found:
            problems.append(f"bad {path}: {found}")
        else:
            print(f"ok {path}")

# Every file in the folder must be an expected view
known = {os.path.normpath(path) for path, _ in expected}
manifest = os.path.normpath(args.manifest)
for root, _, files in os.walk(args.dir):
    for name in files:
        path = os.path.normpath(os.path.join(root, name))
        if path not in known and path != manifest:
            problems.append(f"unexpected {path}")

if problems:
    for problem in problems:
        print(f"ERROR {problem}")
    print(f"HANDOFF FAIL: {len(problems)} problems in {len(expected)} views")
    sys.exit(1)

# Write the manifest: size and sha256 of every view
with open(args.manifest, "w") as out:
    for path, _ in sorted(expected):
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        out.write(f"{os.path.getsize(path):12d}  {digest.hexdigest()}  {os.path.relpath(path, args.dir)}\n")
print(f"HANDOFF PASS: {len(expected)} views, manifest in {args.manifest}")
