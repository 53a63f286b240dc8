#!/usr/bin/env python3
"""Stricter antenna deck"""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--kit-deck", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

# Credit a diode only to its own net. The kit's deck passes any gate whose net, joined up to the top
# metal, reaches a diode, so a driver that only a higher metal joins hides a long lower-metal
# antenna. The copy is written at run time and never kept in the repository.
text = args.kit_deck.read_text()
changes = [
    # Give no gate the blanket pass of a diode somewhere on its joined net
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # Hand each ratio the diode layer of the same net, and drop the ratio where a diode is present
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda found: "area(d) > 0.16 ? 0 : " + found.group(0)),
    # Read the rule files beside the kit's deck, wherever the copy is written
    (r"^ *script_dir = .*$", f"script_dir = '{args.kit_deck.parent}'"),
]
for pattern, replacement in changes:
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        sys.exit(f"strict_deck: expected one match of {pattern!r} in {args.kit_deck}, found {count}")
args.out.write_text(text)
print(f"strict_deck: wrote {args.out} from {args.kit_deck}")
