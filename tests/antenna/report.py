#!/usr/bin/env python3
"""Antenna report"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="Count the antenna deck's markers by rule")
parser.add_argument("report")
parser.add_argument("--expect", choices=("clean", "markers"), default="clean")
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"antenna: cannot read {args.report}: {error}")
rules = [category.findtext("name") for category in root.iterfind("categories/category")]
if not rules:
    sys.exit(f"antenna: {args.report} names no rule, so the deck did not run")
markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
total = sum(markers.values())
for rule, count in sorted(markers.items()):
    print(f"  {rule:20s} {count}")
print(f"antenna: {total} markers from {len(rules)} rules in {args.report}")
if (args.expect == "clean") != (total == 0):
    sys.exit(f"antenna: FAIL, expected {'no markers' if args.expect == 'clean' else 'markers'}")
print("antenna: PASS")
