#!/usr/bin/env python3
# Flat clock timing verdict

import argparse
import sys

from spare_count import FIELDS as SPARE_FIELDS, spare_text

# Records of the flat timing report, with the fields each must carry
NUMBERS = {
    "annotation": ["unannotated", "loaded"],
    "registers": ["total", "clocked", "unclocked"],
    "latency": ["registers", "late_min", "late_max", "late_skew", "early_min", "early_max", "early_skew"],
    "ports": ["registers", "late_min", "late_max", "late_skew", "early_min", "early_max", "early_skew"],
    "sram": ["pins", "arrival_min", "arrival_max", "register_mean", "offset_min", "offset_max",
             "flat_mean", "flat_offset_min", "flat_offset_max"],
    "slack": ["paths"],
    "miss": ["slack"],
    "reference": ["registers", "mean"],
    "spares": SPARE_FIELDS,
}
NAMES = {
    "corner": ["name"],
    "mode": ["name"],
    "miss": ["kind", "start", "end"],
    "input": ["kind", "path"],
    "latency": ["clock", "group", "earliest", "latest"],
    "ports": ["clock", "group", "earliest", "latest"],
    "sram": ["clock", "group"],
    "slack": ["kind", "scope"],
    "reference": ["clock", "register"],
    "unclocked": ["register"],
}
OPTIONAL = {"input": ["instance"], "slack": ["worst", "failing", "start", "end"]}

CHANNELS = [f"u_channel{index}" for index in range(4)]
CLOCKS = ["cclk", "pclk"] + [f"rxclk{index}" for index in range(4)]
MODE_CLOCKS = {"func": CLOCKS, "shift": ["sclk"]}

# Clocks whose port budgets count from a register of the top
REFERENCE_CLOCKS = {"func": ["cclk", "pclk"], "shift": ["sclk"]}
LISTED_MISSES = 20

# Spread of sclk at the registers on port paths in shift mode, 2% of the sclk period
PORT_SPREAD = 0.8

# Targets at the slow corner, from the specification's timing budget
TARGETS = [("cclk insertion", "cclk", "all", "late_max", 5.1),
           ("cclk skew", "cclk", "all", "late_skew", 0.8)]
for index in range(4):
    TARGETS.append((f"rxclk{index} insertion", f"rxclk{index}", f"u_channel{index}", "late_max", 2.7))
    TARGETS.append((f"rxclk{index} skew", f"rxclk{index}", f"u_channel{index}", "late_skew", 0.5))
TARGETS.append(("pclk insertion", "pclk", "all", "late_max", 2.7))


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
        allowed = set(NUMBERS.get(kind, []) + NAMES.get(kind, []) + OPTIONAL.get(kind, []))
        required = set(NUMBERS.get(kind, []) + NAMES.get(kind, []))
        bad = (kind not in NUMBERS and kind not in NAMES) or len(values) != len(fields) - 1 \
            or not required <= set(values) or not set(values) <= allowed
        if not bad:
            try:
                for key in NUMBERS.get(kind, []) + ["worst", "failing"]:
                    if key in values:
                        values[key] = float(values[key])
            except ValueError:
                bad = True
        if bad:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        values["record"] = kind
        records.append(values)
    return records


def find(records, record_kind, **keys):
    found = [record for record in records if record["record"] == record_kind
             and all(record.get(key) == value for key, value in keys.items())]
    return found[0] if len(found) == 1 else None


def check_complete(corner, mode, records, problems):
    corners = [record["name"] for record in records if record["record"] == "corner"]
    if corners != [corner]:
        problems.append(f"{corner}: report names corner {corners}")
    modes = [record["name"] for record in records if record["record"] == "mode"]
    if modes != [mode]:
        problems.append(f"{corner}: report names mode {modes}, not {mode}")
    crossings = sorted(record.get("instance", "") for record in records
                       if record["record"] == "input" and record["kind"] == "channel_crossings")
    if crossings != CHANNELS:
        problems.append(f"{corner}: channel crossing exceptions read for {crossings}")
    channel_spefs = sorted(record.get("instance", "") for record in records
                           if record["record"] == "input" and record["kind"] == "channel_spef")
    if channel_spefs != CHANNELS:
        problems.append(f"{corner}: channel parasitics read for {channel_spefs}")
    annotation = find(records, "annotation")
    if annotation is None or annotation["loaded"] != 0:
        problems.append(f"{corner}: loaded nets without parasitics: {annotation and annotation['loaded']}")
    if find(records, "spares") is None:
        problems.append(f"{corner}: unused spares not counted")
    registers = find(records, "registers")
    if registers is None or registers["total"] <= 0 or registers["unclocked"] != 0:
        names = [record["register"] for record in records if record["record"] == "unclocked"]
        listed = f" ({', '.join(names[:LISTED_MISSES])}{', ...' if len(names) > LISTED_MISSES else ''})" if names else ""
        problems.append(f"{corner}: register clock pins without a clock: {registers and registers['unclocked']}{listed}")

    # Each port budget must count from a register of the top
    for clock in REFERENCE_CLOCKS[mode]:
        reference = find(records, "reference", clock=clock)
        if reference is None or reference["registers"] <= 0 or reference["register"].startswith("u_channel"):
            problems.append(f"{corner}: port budgets of {clock} count from no register of the top")

    # Every figure of the report must be there
    for kind in ("setup", "hold"):
        for scope in ["all"] + MODE_CLOCKS[mode]:
            record = find(records, "slack", kind=kind, scope=scope)
            if record is None or record["paths"] != 1 or "worst" not in record or "failing" not in record:
                problems.append(f"{corner}: missing figure: worst {kind} slack over {scope}")
        record = find(records, "slack", kind=kind, scope="all")
        listed = len([miss for miss in records if miss["record"] == "miss" and miss["kind"] == kind])
        if record is not None and "failing" in record and listed != record["failing"]:
            problems.append(f"{corner}: {listed} {kind} misses listed for {record['failing']:.0f} failing")
    if mode != "func":
        for group in ("all", "top", "channels"):
            if find(records, "ports", clock="sclk", group=group) is None:
                problems.append(f"{corner}: missing figure: sclk at the port registers of {group}")
        return
    wanted = [("latency", "cclk", group) for group in ["all", "top", "channels"] + CHANNELS]
    wanted += [("latency", "pclk", "all")]
    wanted += [("latency", f"rxclk{index}", group) for index in range(4) for group in ("all", f"u_channel{index}")]
    wanted += [("sram", "cclk", group) for group in ["top"] + CHANNELS]
    wanted += [("sram", f"rxclk{index}", f"u_channel{index}") for index in range(4)]
    for kind, clock, group in wanted:
        if find(records, kind, clock=clock, group=group) is None:
            problems.append(f"{corner}: missing figure: {kind} of {clock} over {group}")

    # Each rxclk must stay inside its own channel
    for index in range(4):
        whole = find(records, "latency", clock=f"rxclk{index}", group="all")
        own = find(records, "latency", clock=f"rxclk{index}", group=f"u_channel{index}")
        if whole and own and whole["registers"] != own["registers"]:
            problems.append(f"{corner}: rxclk{index} clocks registers outside u_channel{index}")


def read_pending(path):
    if path is None:
        return set()
    keys = set()
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


def figure(records, record_kind, field, **keys):
    record = find(records, record_kind, **keys)
    return None if record is None else record.get(field)


def text(value):
    return "missing" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--judged", required=True, help="CORNER=REPORT held to the targets")
    parser.add_argument("--reported", action="append", default=[], help="CORNER=REPORT shown beside")
    parser.add_argument("--mode", choices=sorted(MODE_CLOCKS), default="func")
    parser.add_argument("--label", default="")
    parser.add_argument("--pending", help="open items; a row flat_MODE_setup, flat_MODE_hold or flat_shift_ports lists that miss")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    clocks = MODE_CLOCKS[args.mode]
    pending = read_pending(args.pending)

    problems = []
    corners = []
    for pair in [args.judged] + args.reported:
        corner, path = pair.split("=", 1)
        print(f"flat timing: reading the {corner} corner of {args.mode} mode from {path}")
        records = parse(path, problems)
        check_complete(corner, args.mode, records, problems)
        corners.append((corner, records))
    judged_corner, judged = corners[0]
    spares = find(judged, "spares")
    for corner, records in corners[1:]:
        if find(records, "spares") != spares:
            problems.append(f"{corner}: unused spares differ from the {judged_corner} corner's")

    out = []
    out.append(f"Flat timing in {args.mode} mode {args.label}".rstrip())
    out.append(spare_text(spares) + ", not counted as registers.")
    failed = 0
    if args.mode == "func":
        beside = ", ".join(corner for corner, _ in corners[1:])
        out.append(f"Clock targets judged at the {judged_corner} corner" + (f", {beside} shown beside." if beside else "."))
        out.append("")
        header = f"{'verdict':8} {'target':20} {'limit':>7} " + " ".join(f"{corner:>8}" for corner, _ in corners)
        out.append(header)
        for name, clock, group, field, limit in TARGETS:
            values = [figure(records, "latency", field, clock=clock, group=group) for _, records in corners]
            verdict = "PASS" if values[0] is not None and values[0] <= limit else "FAIL"
            failed += verdict == "FAIL"
            out.append(f"{verdict:8} {name:20} {limit:7.3f} " + " ".join(f"{text(value):>8}" for value in values))

        out.append("")
        out.append("cclk per level (late latency min, max and spread, ns)")
        for group in ["top", "channels"] + CHANNELS:
            cells = []
            for corner, records in corners:
                cells.append(f"{corner} " + "/".join(text(figure(records, "latency", field, clock="cclk", group=group))
                                                     for field in ("late_min", "late_max", "late_skew")))
            out.append(f"  {group:10} " + "   ".join(cells))

        out.append("")
        out.append("SRAM clock pins ahead of the mean register arrival of their clock in their partition (ns)")
        for clock in CLOCKS:
            for group in ["top"] + CHANNELS:
                if find(judged, "sram", clock=clock, group=group) is None:
                    continue
                cells = []
                for corner, records in corners:
                    cells.append(f"{corner} " + " to ".join(text(figure(records, "sram", field, clock=clock, group=group))
                                                            for field in ("offset_min", "offset_max")))
                out.append(f"  {clock:7} {group:10} " + "   ".join(cells))
        out.append("")
    else:
        # sclk at the registers on port paths, over both levels
        key = f"flat_{args.mode}_ports"
        spread = figure(judged, "ports", "late_skew", clock="sclk", group="all")
        verdict = "PASS" if spread is not None and spread <= PORT_SPREAD else "FAIL"
        if verdict == "FAIL" and spread is not None and key in pending:
            verdict = "LISTED"
        if key in pending and verdict == "PASS":
            problems.append(f"{args.pending} lists {key}, but the spread is met")
        failed += verdict == "FAIL"
        listed_ports = verdict == "LISTED"
        out.append(f"sclk at the registers on port paths, late latency (ns), judged at the {judged_corner} corner")
        out.append(f"{verdict:8} {'spread, both levels':20} {PORT_SPREAD:7.3f} "
                   + " ".join(f"{text(figure(records, 'ports', 'late_skew', clock='sclk', group='all')):>8}"
                              for _, records in corners))
        for group in ("top", "channels"):
            cells = [f"{corner} " + "/".join(text(figure(records, "ports", field, clock="sclk", group=group))
                                             for field in ("late_min", "late_max"))
                     for corner, records in corners]
            out.append(f"  {group:10} " + "   ".join(cells))
        out.append("")

    # Reference of the port budgets
    out.append("Port budgets count from the register nearest the mean arrival of the top's registers (ns)")
    for clock in REFERENCE_CLOCKS[args.mode]:
        cells = [f"{corner} {text(figure(records, 'reference', 'mean', clock=clock))}" for corner, records in corners]
        register = figure(judged, "reference", "register", clock=clock) or "missing"
        out.append(f"  {clock:7} {register}   mean " + "   ".join(cells))
    out.append("")

    # Setup and hold over all paths, judged at every corner
    out.append("Worst slack with the top's constraints and each channel's crossing exceptions (ns)")
    listed = 1 if args.mode != "func" and listed_ports else 0
    for kind in ("setup", "hold"):
        key = f"flat_{args.mode}_{kind}"
        missed = False
        for corner, records in corners:
            worst = figure(records, "slack", "worst", kind=kind, scope="all")
            count = figure(records, "slack", "failing", kind=kind, scope="all") or 0
            verdict = "PASS" if worst is not None and worst >= 0 else "FAIL"
            if verdict == "FAIL" and worst is not None and key in pending:
                verdict = "LISTED"
            missed |= verdict != "PASS"
            failed += verdict == "FAIL"
            listed += verdict == "LISTED"
            out.append(f"{verdict:8} {kind:5} {'all paths':16} {corner:5} {text(worst):>8} ({count:.0f} failing)")
        for scope in clocks:
            cells = [f"{corner} {text(figure(records, 'slack', 'worst', kind=kind, scope=scope)):>7}"
                     f" ({figure(records, 'slack', 'failing', kind=kind, scope=scope) or 0:.0f} failing)"
                     for corner, records in corners]
            out.append(f"  {'':6} {kind:5} {scope + ' to ' + scope:16} " + "   ".join(cells))
        if key in pending and not missed:
            problems.append(f"{args.pending} lists {key}, but no {kind} path misses")

    # Failing endpoints, worst first
    for corner, records in corners:
        misses = sorted((miss for miss in records if miss["record"] == "miss"), key=lambda miss: miss["slack"])
        if not misses:
            continue
        out.append("")
        out.append(f"Failing endpoints at the {corner} corner, worst first")
        for miss in misses[:LISTED_MISSES]:
            out.append(f"  {miss['kind']:5} {miss['slack']:+.3f}  {miss['start']} -> {miss['end']}")
        if len(misses) > LISTED_MISSES:
            out.append(f"  and {len(misses) - LISTED_MISSES} more")

    out.append("")
    for problem in problems:
        out.append(f"FAIL     {problem}")
    if failed or problems:
        out.append(f"FLAT TIMING FAIL: {failed} targets missed, {len(problems)} problems")
    elif listed:
        out.append(f"FLAT TIMING OPEN: {listed} checks missed, each listed in {args.pending}")
    else:
        out.append("FLAT TIMING PASS")

    report = "\n".join(out) + "\n"
    with open(args.summary, "w") as writer:
        writer.write(report)
    sys.stdout.write(report)
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
