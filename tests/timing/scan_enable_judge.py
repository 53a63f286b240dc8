#!/usr/bin/env python3
# Scan enable timing verdict

import argparse
import sys

from spare_count import FIELDS as SPARE_FIELDS, spare_text

CATEGORIES = ["scan_enable_rise", "scan_enable_fall", "capture_gate", "functional_gate", "reset", "other",
              "scan_enable_unclocked"]
REQUIRED = CATEGORIES[:4]
CAPTURE_GATES = 6
CHANNELS = [f"u_channel{index}" for index in range(4)]
LISTED_MISSES = 20


def number(text):
    return None if text == "none" else float(text)


def parse(path, problems):
    report = {"corner": None, "delay": None, "channels": [], "annotation": None, "gates": [], "pins": [],
              "end": None, "spares": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return report
    for index, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        values = dict(field.split("=", 1) for field in fields[1:] if "=" in field)
        try:
            if len(values) != len(fields) - 1:
                raise ValueError("field without a value")
            kind = fields[0]
            if kind == "corner":
                report["corner"] = values["name"]
            elif kind == "input":
                if values["kind"] == "channel_spef":
                    report["channels"].append(values["instance"])
            elif kind == "change":
                report["delay"] = float(values["after_fall"])
            elif kind == "annotation":
                report["annotation"] = int(values["loaded"])
            elif kind == "gate":
                report["gates"].append((values["name"], values["kind"]))
            elif kind == "pin":
                if values["category"] not in CATEGORIES:
                    raise ValueError(f"category {values['category']}")
                report["pins"].append({"category": values["category"], "name": values["name"],
                                       "setup": number(values["setup"]), "hold": number(values["hold"]),
                                       "setup_start": values.get("setup_start", "-"),
                                       "hold_start": values.get("hold_start", "-")})
            elif kind == "end":
                report["end"] = int(values["pins"])
            elif kind == "spares":
                if set(values) != set(SPARE_FIELDS):
                    raise ValueError("spare counts")
                report["spares"] = {key: int(value) for key, value in values.items()}
            else:
                raise ValueError(f"record {kind}")
        except (KeyError, ValueError) as error:
            problems.append(f"{path}:{index}: unparsed line ({error}): {line}")
    return report


def check_complete(corner, delay, report, problems):
    if report["corner"] != corner:
        problems.append(f"{corner}: report names corner {report['corner']}")
    if report["delay"] != delay:
        problems.append(f"{corner}: the change was placed {report['delay']} ns after the fall, not {delay}")
    if sorted(report["channels"]) != CHANNELS:
        problems.append(f"{corner}: channel parasitics read for {sorted(report['channels'])}")
    if report["annotation"] != 0:
        problems.append(f"{corner}: loaded nets without parasitics: {report['annotation']}")
    if report["end"] is None or report["end"] != len(report["pins"]):
        problems.append(f"{corner}: the report ends after {len(report['pins'])} pins, not at its closing count")
    captures = [name for name, kind in report["gates"] if kind == "capture_gate"]
    if len(captures) != CAPTURE_GATES:
        problems.append(f"{corner}: {len(captures)} capture gates found, not {CAPTURE_GATES}")
    if report["spares"] is None:
        problems.append(f"{corner}: unused spares not counted")
    for pin in report["pins"]:
        if pin["category"] == "scan_enable_unclocked":
            problems.append(f"{corner}: sclk does not reach the register of scan enable pin {pin['name']}")
    for category in REQUIRED:
        if not any(pin["category"] == category for pin in report["pins"]):
            problems.append(f"{corner}: no pin of category {category}")
    for pin in report["pins"]:
        for check in ("setup", "hold"):
            if pin[check] is None and pin["category"] in REQUIRED:
                problems.append(f"{corner}: no {check} path from the test controls to {pin['name']} ({pin['category']})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="CORNER=REPORT")
    parser.add_argument("--delay", type=float, required=True, help="change after sclk's fall, ns")
    parser.add_argument("--label", default="")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    problems = []
    corners = []
    for pair in args.reports:
        corner, path = pair.split("=", 1)
        print(f"scan enable timing: reading the {corner} corner from {path}")
        report = parse(path, problems)
        check_complete(corner, args.delay, report, problems)
        corners.append((corner, report))
    spares = corners[0][1]["spares"]
    for corner, report in corners[1:]:
        if report["spares"] != spares:
            problems.append(f"{corner}: unused spares differ from the {corners[0][0]} corner's")

    out = [f"Scan enable timing {args.label}".rstrip(),
           spare_text(spares) + ", their scan enable pins not required.",
           f"scan_en and scan_cap_en change {args.delay:g} ns after sclk's fall ({args.delay + 20:g} ns after its rise).",
           "",
           f"{'verdict':8} {'pins':20} {'corner':6} {'count':>6} {'setup':>8} {'hold':>8} {'failing':>8}"]
    misses = []
    for category in CATEGORIES:
        for corner, report in corners:
            pins = [pin for pin in report["pins"] if pin["category"] == category]
            if not pins and category not in REQUIRED:
                continue
            failing = 0
            worst = {}
            for check in ("setup", "hold"):
                values = [pin[check] for pin in pins if pin[check] is not None]
                worst[check] = f"{min(values):+.3f}" if values else "none"
                for pin in pins:
                    if pin[check] is not None and pin[check] < 0:
                        failing += 1
                        misses.append((pin[check], corner, check, pin))
            verdict = "FAIL" if failing or not pins else "PASS"
            out.append(f"{verdict:8} {category:20} {corner:6} {len(pins):>6} {worst['setup']:>8} {worst['hold']:>8} {failing:>8}")

    out.append("")
    out.append("Capture gates (worst setup and hold over GATE and SCE, ns)")
    for corner, report in corners:
        for name, kind in report["gates"]:
            if kind != "capture_gate":
                continue
            pins = [pin for pin in report["pins"] if pin["name"].startswith(name + "/")]
            setup = [pin["setup"] for pin in pins if pin["setup"] is not None]
            hold = [pin["hold"] for pin in pins if pin["hold"] is not None]
            out.append(f"  {corner:6} {name:40} setup {min(setup) if setup else float('nan'):+.3f}"
                       f"  hold {min(hold) if hold else float('nan'):+.3f}")

    if misses:
        out.append("")
        out.append("Failing pins, worst first")
        misses.sort(key=lambda miss: miss[0])
        for slack, corner, check, pin in misses[:LISTED_MISSES]:
            out.append(f"  {corner:6} {check:5} {slack:+.3f}  {pin[check + '_start']} -> {pin['name']} ({pin['category']})")
        if len(misses) > LISTED_MISSES:
            out.append(f"  and {len(misses) - LISTED_MISSES} more")

    out.append("")
    for problem in problems:
        out.append(f"PROBLEM  {problem}")
    if misses or problems:
        out.append(f"SCAN ENABLE TIMING FAIL: {len(misses)} checks missed, {len(problems)} problems")
    else:
        out.append("SCAN ENABLE TIMING PASS")
    text = "\n".join(out) + "\n"
    with open(args.summary, "w") as writer:
        writer.write(text)
    sys.stdout.write(text)
    return 1 if misses or problems else 0


if __name__ == "__main__":
    sys.exit(main())
