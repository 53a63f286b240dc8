#!/usr/bin/env python3
"""Count the markers of a KLayout report database and hold them to an expected count.

The rule must be declared in the report, so that a run which never reached it cannot pass, and
every marker of another rule fails too.

    markers.py --report top.lyrdb --rule TM2.bR --expect 0
"""

import argparse
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="KLayout report database (.lyrdb)")
    parser.add_argument("--rule", required=True, help="rule that the report must declare")
    parser.add_argument("--expect", type=int, required=True, help="markers that the rule must have")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"markers: cannot read {args.report}: {error}")
        return 1

    declared = [name.text.strip("'") for name in root.iter("name") if name.text]
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category")
        if category is None:
            print(f"markers: an item of {args.report} names no rule")
            return 1
        counts[category.strip("'")] = counts.get(category.strip("'"), 0) + 1

    if args.rule not in declared:
        print(f"markers: {args.report} does not declare {args.rule}; the rule did not run")
        return 1
    found = counts.get(args.rule, 0)
    others = {rule: count for rule, count in counts.items() if rule != args.rule}
    first = [item.findtext("values/value") for item in root.iter("item")][:3]
    print(f"markers: {args.rule} {found} in {args.report} (expected {args.expect})")
    for value in first:
        print(f"  {value}")
    if others:
        print("markers: other rules " + ", ".join(f"{rule} {count}" for rule, count in sorted(others.items())))
        return 1
    return 0 if found == args.expect else 1


if __name__ == "__main__":
    sys.exit(main())
