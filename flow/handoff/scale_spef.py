"""Parasitics of one corner from the level's extraction"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--setup", required=True, help="the flow's session set-up, which holds the scale of each corner")
parser.add_argument("--corner", required=True)
parser.add_argument("--spef", required=True, help="the final stage's extraction, in picofarads")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"scale_spef: {text}")


# Take the wire capacitance scale of the corner, as the flow and sign-off take it
with open(args.setup) as setup:
    found = re.search(r"^set wire_cap_scale \{([^}]*)\}", setup.read(), re.M)
if not found:
    fail(f"no wire_cap_scale in {args.setup}")
words = found.group(1).split()
scales = dict(zip(words[0::2], words[1::2]))
if args.corner not in scales:
    fail(f"no scale for the {args.corner} corner in {args.setup}")

# Scale through the capacitance unit, which the extraction gives as 1 PF
units = 0
with open(args.spef) as source, open(args.out, "w") as out:
    for line in source:
        if line.startswith("*C_UNIT"):
            if line.split()[1:] != ["1", "PF"]:
                fail(f"{args.spef} has '{line.strip()}', not 1 PF")
            line = f"*C_UNIT {scales[args.corner]} PF\n"
            units += 1
        out.write(line)
if units != 1:
    fail(f"{args.spef} has {units} capacitance units")
print(f"wrote {args.out}: {args.spef} with capacitance times {scales[args.corner]} for the {args.corner} corner")
