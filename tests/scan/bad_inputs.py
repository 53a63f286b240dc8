#!/usr/bin/env python3
"""Bad inputs for the scan shift and capture checks"""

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


def tie_pin(source, target, instance, pin):
    text = Path(source).read_text()

    # Tie one pin of the named instance high, as if its input were shorted to the supply
    match = re.search(rf"^\s*\S+\s+\\?{re.escape(instance)}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"bad inputs: no instance {instance} in {source}")
    pins = match.group(1)
    connection = re.search(rf"\.{re.escape(pin)}\(([^()]*)\)", pins)
    if not connection:
        sys.exit(f"bad inputs: {instance} has no pin {pin}")
    start, end = match.span(1)
    Path(target).write_text(text[:start] + pins.replace(connection.group(0), f".{pin}(1'b1)", 1) + text[end:])
    print(f"bad inputs: {pin} of {instance} tied high, away from {connection.group(1).strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cut", "short", "tie"],
                        help="cut a chain in a netlist, shorten one in a report, or tie a pin high in a netlist")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", help="instance whose pin is tied")
    parser.add_argument("--pin", help="pin that is tied")
    args = parser.parse_args()
    if args.kind == "cut":
        cut_chain(args.source, args.target)
    elif args.kind == "tie":
        if not args.instance or not args.pin:
            sys.exit("bad inputs: tie needs --instance and --pin")
        tie_pin(args.source, args.target, args.instance, args.pin)
    else:
        short_report(args.source, args.target)


if __name__ == "__main__":
    main()
