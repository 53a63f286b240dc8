"""Slack under the standalone constraints against the project's own"""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pair", action="append", nargs=4, required=True, metavar=("LABEL", "PROJECT", "STANDALONE", "ARRIVALS"),
                    help="slack files of one level, mode and corner, and the clock arrivals measured there")
parser.add_argument("--tolerance", type=float, default=0.010, help="difference allowed beyond the reference's spread, in ns")
parser.add_argument("--summary", required=True)
args = parser.parse_args()

FIGURES = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]


def read(path):
    figures = {}
    try:
        with open(path) as source:
            for line in source:
                name, value = line.split()
                figures[name] = None if value == "none" else float(value)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        return None, f"{path} has no {', '.join(missing)}"
    return figures, None


def spread(path):
    # The spread between early and late arrival, the most by which a number at the mean can be
    # stricter than the project's reference register with its shared clock path
    widest = 0.0
    with open(path) as source:
        for line in source:
            fields = line.split("\t")
            if fields[0] == "arrival":
                widest = max(widest, float(fields[3]) - float(fields[2]))
    return widest


lines = []
problems = 0
misses = 0
for label, project_path, standalone_path, arrivals_path in args.pair:
    project, error = read(project_path)
    standalone, other = read(standalone_path)
    if error or other:
        lines.append(f"PROBLEM {label}: {error or other}")
        problems += 1
        continue
    try:
        allowed = args.tolerance + spread(arrivals_path)
    except (OSError, ValueError, IndexError) as error:
        lines.append(f"PROBLEM {label}: cannot read {arrivals_path}: {error}")
        problems += 1
        continue
    for name in FIGURES:
        ours, theirs = standalone[name], project[name]
        if ours is None or theirs is None:
            verdict = "PASS" if ours is None and theirs is None else "FAIL"
            text = f"{'none' if theirs is None else f'{theirs:+.4f}'} / {'none' if ours is None else f'{ours:+.4f}'}"
        else:
            # The standalone constraints may be stricter by the reference's spread, and looser by the tolerance alone
            verdict = "PASS" if -allowed <= ours - theirs <= args.tolerance else "FAIL"
            text = f"{theirs:+.4f} / {ours:+.4f} ns, difference {ours - theirs:+.4f}, allowed -{allowed:.3f} to +{args.tolerance:.3f}"
        misses += verdict == "FAIL"
        lines.append(f"{verdict}  {label:28s} {name:13s} {text}")
status = "PASS" if not misses and not problems else "FAIL"
lines.append(f"STANDALONE SDC {status}: {misses} figures differ by more than allowed, {problems} problems "
             "(project / standalone)")
with open(args.summary, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if status == "PASS" else 1)
