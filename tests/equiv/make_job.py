#!/usr/bin/env python3
# Job file of an equivalence run

import argparse
import os
import string
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--template", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--library", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
parser.add_argument("--hints", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("job")
args = parser.parse_args()

# Check that the inputs lie one folder below the job, as the checker asks
folder = os.path.dirname(os.path.abspath(args.job))
for path in [args.reference, args.netlist, *args.hints]:
    inside = os.path.join(folder, path)
    if os.path.isabs(path) or os.path.dirname(path) in ("", ".") or not os.path.exists(inside):
        sys.exit(f"make_job: {path} must be an existing path below {folder}")
    if os.path.realpath(inside) != os.path.abspath(inside):
        sys.exit(f"make_job: {path} passes through a symbolic link")
# Name each library by its real path, since the job runs in another folder
libraries = []
for library in args.library:
    if not os.path.isfile(library):
        sys.exit(f"make_job: no library {library}")
    libraries.append(os.path.realpath(library))
if not args.clock:
    sys.exit("make_job: no clock given")

held = []
for item in args.hold:
    port, _, value = item.partition("=")
    if value not in ("0", "1"):
        sys.exit(f"make_job: {item} must read PORT=0 or PORT=1")
    held.append(f"{port}: {value}")

quoted = lambda names: ", ".join(f"'{name}'" for name in names)
with open(args.template) as source:
    template = string.Template(source.read())
text = template.substitute(
    reference=args.reference,
    boxes=args.reference + ".boxes",
    netlist=args.netlist,
    top=args.top,
    libraries=quoted(libraries),
    clocks=quoted(args.clock),
    constants=", ".join(held),
    hints=quoted(args.hints),
    threads=args.threads,
    budget=args.budget,
    report=args.report,
    log=args.log,
)
with open(args.job, "w") as target:
    target.write(text)
print(f"make_job: wrote {args.job} with clocks {' '.join(args.clock)}")
