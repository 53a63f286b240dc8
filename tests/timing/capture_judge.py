#!/usr/bin/env python3
# Scan capture timing verdict

import argparse
import sys

from spare_count import FIELDS as SPARE_FIELDS, spare_text

DOMAINS = {0: "cclk", 1: "pclk", 2: "rxclk0", 3: "rxclk1", 4: "rxclk2", 5: "rxclk3"}
CHANNELS = [f"u_channel{index}" for index in range(4)]
FIELDS = {
    "corner": ["name"],
    "input": ["kind", "path"],
    "annotation": ["unannotated", "loaded"],
    "domain": ["clock", "pins"],
    "capture": ["enable", "domain", "bits", "source", "clocked", "inside", "outside", "missing"],
    "outside": ["enable", "pin", "domain"],
    "missing": ["enable", "pin"],
    "slack": ["enable", "kind", "paths"],
    "miss": ["enable", "kind", "slack", "start", "end"],
    "end": ["enables"],
    "spares": SPARE_FIELDS,
    "unmapped": ["pin"],
}
OPTIONAL = {"input": ["instance"], "slack": ["worst", "failing", "start", "end"]}
INTEGERS = {"pins", "clocked", "inside", "outside", "missing", "enable", "paths", "failing", "enables", "loaded",
            "unannotated"} | set(SPARE_FIELDS)
FLOATS = {"worst", "slack"}


def parse(path, problems):
    records = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return records
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        values = dict(field.split("=", 1) for field in fields[1:] if "=" in field)
        required = set(FIELDS.get(kind, []))
        allowed = required | set(OPTIONAL.get(kind, []))
        bad = kind not in FIELDS or len(values) != len(fields) - 1 or not required <= set(values) \
            or not set(values) <= allowed
        if not bad:
            try:
                for key in values:
                    if key in INTEGERS:
                        values[key] = int(values[key])
                    elif key in FLOATS:
                        values[key] = float(values[key])
            except ValueError:
                bad = True
        if bad:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        values["record"] = kind
        records.append(values)
    return records


def select(records, record_kind, **keys):
    return [record for record in records if record["record"] == record_kind
            and all(record.get(key) == value for key, value in keys.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="CORNER=REPORT whose setup is judged")
    parser.add_argument("--hold", required=True, help="CORNER=REPORT whose hold is judged")
    parser.add_argument("--enables", default="0,1,2,3,4,5")
    parser.add_argument("--label", default="")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    enables = [int(text) for text in args.enables.split(",")]

    problems = []
    reports = []
    for judged, pair in (("setup", args.setup), ("hold", args.hold)):
        corner, path = pair.split("=", 1)
        print(f"capture timing: reading the {corner} corner from {path}, judging {judged}")
        records = parse(path, problems)
        reports.append((judged, corner, records))
        names = [record["name"] for record in select(records, "corner")]
        if names != [corner]:
            problems.append(f"{corner}: report names corner {names}")
        spefs = sorted(record.get("instance", "") for record in select(records, "input", kind="channel_spef"))
        if spefs != CHANNELS:
            problems.append(f"{corner}: channel parasitics read for {spefs}")
        annotation = select(records, "annotation")
        if len(annotation) != 1 or annotation[0]["loaded"] != 0:
            problems.append(f"{corner}: loaded nets without parasitics")
        if select(records, "domain", clock="none"):
            names = [record["pin"] for record in select(records, "unmapped")]
            problems.append(f"{corner}: clock pins without one functional clock: {select(records, 'domain', clock='none')[0]['pins']}"
                            f" ({', '.join(names)})")
        spares = select(records, "spares")
        if len(spares) != 1:
            problems.append(f"{corner}: unused spares not counted")
        ends = select(records, "end")
        if len(ends) != 1 or ends[0]["enables"] != len(enables):
            problems.append(f"{corner}: the report does not close with {len(enables)} enables")

    counts = [select(records, "spares")[:1] for _, _, records in reports]
    if counts[0] != counts[1]:
        problems.append(f"{reports[1][1]}: unused spares differ from the {reports[0][1]} corner's")
    spares = counts[0][0] if counts[0] else None

    out = [f"Scan capture timing by enable {args.label}".rstrip(),
           spare_text(spares) + ", their clock pins left out of the domains.",
           "Clock at the enabled gate's output alone, no crossing exceptions; setup judged at "
           f"{reports[0][1]}, hold at {reports[1][1]}.", "",
           f"{'verdict':8} {'enable':6} {'domain':7} {'corner':6} {'clocked':>8} {'outside':>8} {'missing':>8} "
           f"{'check':6} {'worst':>8} {'failing':>8}"]
    failed = 0
    details = []
    for enable in enables:
        domain = DOMAINS[enable]
        for judged, corner, records in reports:
            captures = select(records, "capture", enable=enable)
            slacks = select(records, "slack", enable=enable, kind=judged)
            if len(captures) != 1 or len(slacks) != 1:
                problems.append(f"{corner}: enable {enable} has {len(captures)} capture and {len(slacks)} {judged} records")
                continue
            capture, slack = captures[0], slacks[0]
            pins = select(records, "domain", clock=domain)
            if capture["domain"] != domain:
                problems.append(f"{corner}: enable {enable} names domain {capture['domain']}, not {domain}")
            if not pins or capture["inside"] != pins[0]["pins"]:
                problems.append(f"{corner}: enable {enable} clocks {capture['inside']} of the {domain} pins")
            worst = slack.get("worst")
            if slack["paths"] == 0 or worst is None:
                problems.append(f"{corner}: enable {enable} has no {judged} path")
            bad = capture["outside"] > 0 or capture["missing"] > 0 or capture["clocked"] == 0 \
                or worst is None or worst < 0
            failed += bad
            worst_text = "none" if worst is None else f"{worst:+.3f}"
            out.append(f"{'FAIL' if bad else 'PASS':8} {enable:<6} {domain:7} {corner:6} {capture['clocked']:>8} "
                       f"{capture['outside']:>8} {capture['missing']:>8} {judged:6} {worst_text:>8} "
                       f"{slack.get('failing', 0):>8}")
            for record in select(records, "outside", enable=enable):
                details.append(f"  enable {enable} {corner}: {record['pin']} of {record['domain']} is clocked")
            for record in select(records, "missing", enable=enable):
                details.append(f"  enable {enable} {corner}: {record['pin']} of {domain} is not clocked")
            for record in select(records, "miss", enable=enable, kind=judged):
                details.append(f"  enable {enable} {corner} {judged} {record['slack']:+.3f}: "
                               f"{record['start']} -> {record['end']}")

    if details:
        out.append("")
        out.append("Pins clocked outside the domain, domain pins left out, and failing paths")
        out.extend(details)
    out.append("")
    for problem in problems:
        out.append(f"PROBLEM  {problem}")
    if failed or problems:
        out.append(f"CAPTURE TIMING FAIL: {failed} enable checks failed, {len(problems)} problems")
    else:
        out.append("CAPTURE TIMING PASS")
    text = "\n".join(out) + "\n"
    with open(args.summary, "w") as writer:
        writer.write(text)
    sys.stdout.write(text)
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
