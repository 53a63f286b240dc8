"""Power and IR-drop summary of a level from its sign-off report"""

import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True, help="report.json of a sign-off run that holds the power and ir checks")
parser.add_argument("--def", dest="def_file", required=True, help="the final DEF handed off, which the run must have read")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"signoff_summary: {text}")


if not os.path.exists(args.report):
    fail(f"no sign-off report {args.report}")
with open(args.report) as source:
    report = json.load(source)

# Check that the run judged the layout that is handed off
with open(args.def_file, "rb") as layout:
    digest = hashlib.sha256(layout.read()).hexdigest()
judged = report.get("inputs", {}).get(args.def_file)
if judged is None:
    fail(f"{args.report} does not list {args.def_file} among its inputs")
if judged != digest:
    fail(f"{args.report} judged another {args.def_file} (sha256 {judged[:12]}, now {digest[:12]}); "
         "run the power and ir checks on this layout")

lines = [f"Power and static IR drop of {args.level}",
         f"From {args.report}, sign-off {report.get('version', '?')}, verdict {report.get('verdict', '?')},",
         f"on {args.def_file} (sha256 {digest[:12]}).", ""]
for name in ("power", "ir"):
    check = report.get("checks", {}).get(name)
    if not check or not isinstance(check.get("items"), list) or not check["items"]:
        fail(f"{args.report} has no items of the {name} check")
    if check.get("status") != "pass":
        reasons = "; ".join(f"{item['name']}: {item['text']}" for item in check["items"] if item.get("status") != "pass")
        fail(f"the {name} check of {args.report} did not pass ({check.get('status')}): {reasons}")
    lines.append(f"{name}: {check['status']}")
    for item in check["items"]:
        lines.append(f"  {item['status']:5s} {item['name']}: {item['text']}")
    for note in check.get("notes", []) if isinstance(check.get("notes"), list) else []:
        lines.append(f"  note: {note}")
    figures = check.get("figures", {})
    for key in sorted(figures):
        lines.append(f"  {key} = {figures[key]['value']:.4g}")
    lines.append("")
with open(args.out, "w") as out:
    out.write("\n".join(lines))
print(f"wrote {args.out} from {args.report}")
