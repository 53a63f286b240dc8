#!/usr/bin/env python3
"""Bad inputs for the scan shift check"""

import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"(chain \d+: )(\d+)( flops on \S+)")


def cut_chain(source, target):
    text = Path(source).read_text()

    # Take the scan flop halfway down the file whose scan input comes from another flop
    flops = []
    for match in re.finditer(r"sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.S):
        scan = re.search(r"\.SCD\(([^()]*)\)", match.group(2))
        if scan and "scan_in" not in scan.group(1):
            flops.append(match)
    if not flops:
        sys.exit("bad inputs: no scan flop fed by another flop")
    victim = flops[len(flops) // 2]
    pins = victim.group(2)
    data = re.search(r"\.D\(([^()]*)\)", pins).group(1)
    scan = re.search(r"\.SCD\(([^()]*)\)", pins).group(1)

    # Feed its scan input from its own data input, as if stitching had missed it
    broken = pins.replace(f".SCD({scan})", f".SCD({data})", 1)
    start, end = victim.span(2)
    Path(target).write_text(text[:start] + broken + text[end:])
    print(f"bad inputs: scan input of {victim.group(1)} moved from {scan.strip()} to {data.strip()}")


def short_report(source, target):
    lines = Path(source).read_text().splitlines()
    for number, line in enumerate(lines):
        match = CHAIN_LINE.search(line)
        if match:
            lines[number] = CHAIN_LINE.sub(lambda m: f"{m.group(1)}{int(m.group(2)) - 1}{m.group(3)}", line, 1)
            print(f"bad inputs: {match.group(0)} reported one flop short")
            Path(target).write_text("\n".join(lines) + "\n")
            return
    sys.exit(f"bad inputs: {source} reports no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cut", "short"], help="cut a chain in a netlist, or shorten one in a report")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.kind == "cut":
        cut_chain(args.source, args.target)
    else:
        short_report(args.source, args.target)


if __name__ == "__main__":
    main()
