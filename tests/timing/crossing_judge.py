#!/usr/bin/env python3
"""Crossing bounds: every bound applied and met."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
parser.add_argument("--summary", required=True)
args = parser.parse_args()

lines = []
problems = []
missed = 0
total = 0
for name in args.reports:
    try:
        text = open(name).read().splitlines()
    except OSError as error:
        problems.append(f"missing report {name}: {error}")
        continue
    if not text or not text[0].startswith("level ") or not text[-1].startswith("bounds "):
        problems.append(f"{name}: no header or no closing count")
        continue
    header = text[0]
    rows = text[1:-1]
    if int(text[-1].split()[1]) != len(rows):
        problems.append(f"{name}: {len(rows)} rows for {text[-1]}")
    lines.append(header)
    for row in rows:
        fields = row.split("\t")
        if len(fields) != 6 or not fields[0].startswith("bound "):
            problems.append(f"{name}: unparsed line: {row}")
            continue
        label, limit, start, end, count, worst = fields
        if worst == "none":
            lines.append(f"  none  {label:9s} {float(limit):5.1f} ns  {start} -> {end}: no path in this mode")
            continue
        else:
            total += 1
            verdict = "PASS" if float(worst) >= 0 else "FAIL"
            missed += verdict == "FAIL"
            note = f"{count} endpoints, worst slack {float(worst):+.3f} ns"
        lines.append(f"  {verdict}  {label:9s} {float(limit):5.1f} ns  {start} -> {end}: {note}")

if total == 0:
    problems.append("no bound was timed")
for problem in problems:
    lines.append(f"PROBLEM {problem}")
if missed or problems:
    lines.append(f"CROSSINGS FAIL: {missed} of {total} bounds missed, {len(problems)} problems")
    status = 1
else:
    lines.append(f"CROSSINGS PASS: {total} bounds applied and met")
    status = 0
open(args.summary, "w").write("\n".join(lines) + "\n")
print("\n".join(lines[-3:]))
sys.exit(status)
