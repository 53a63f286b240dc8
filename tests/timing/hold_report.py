#!/usr/bin/env python3
"""Hold report by cause"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from spare_count import KINDS as SPARE_KINDS, spare_text

CAUSES = ["port", "crossing", "SRAM pin", "scan", "same domain"]
PRIORITY = ["port", "SRAM pin", "scan", "same domain", "crossing"]
BUDGET = 2.0
STAGES = ["taps", "repair", "shift_hold", "route", "final"]
FIELDS = {"database": 2, "master": 5, "cell": 4, "driver": (3, 4, 5), "sink": 9, "end": 2, "inst": 3, "spare": 5}


class CheckError(Exception):
    pass


def read_lines(path, tags):
    """Read a walk or stage list, refusing any line it does not know and a list cut short"""
    if not Path(path).is_file():
        raise CheckError(f"missing input {path}")
    records = []
    ended = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        tag = fields[0]
        expected = FIELDS.get(tag)
        if tag not in tags or len(fields) not in (expected if isinstance(expected, tuple) else (expected,)):
            raise CheckError(f"unparsed line {number} of {path}: {line[:120]}")
        if tag == "end":
            ended = int(fields[1])
            continue
        if ended is not None:
            raise CheckError(f"line {number} of {path} stands after its end line")
        records.append(fields)
    if ended is None:
        raise CheckError(f"{path} has no end line, so the walk did not finish")
    return records, ended


def read_walk(path):
    records, ended = read_lines(path, {"database", "master", "cell", "driver", "sink", "end", "spare"})
    database = None
    masters = {}
    cells = {}
    spares = {}
    for fields in records:
        tag = fields[0]
        if tag == "database":
            database = fields[1]
        elif tag == "spare":
            _, name, master, area, kind = fields
            if kind not in dict(SPARE_KINDS):
                raise CheckError(f"{path}: spare {name} of unknown kind {kind}")
            spares[name] = (master, float(area), kind)
        elif tag == "master":
            _, name, kind, area, count = fields
            masters[name] = (kind, float(area), int(count))
        elif tag == "cell":
            _, name, master, area = fields
            cells[name] = {"name": name, "master": master, "area": float(area), "driver": None, "sinks": []}
        else:
            cell = cells.get(fields[1])
            if cell is None:
                raise CheckError(f"{path}: {tag} line for unknown cell {fields[1]}")
            if tag == "driver":
                cell["driver"] = fields[2:]
            else:
                kind, target, pin, master, capture, launch = fields[2:8]
                cell["sinks"].append({"kind": kind, "target": target, "pin": pin, "master": master,
                                      "capture": set(capture.split(",")) - {"", "-"},
                                      "launch": set(launch.split(",")) - {"", "-"}})
    if ended != len(cells):
        raise CheckError(f"{path} ends at {ended} cells but lists {len(cells)}")
    if database is None or not masters:
        raise CheckError(f"{path} names no database or no masters")
    return database, masters, cells, spares


def read_stage(path):
    records, ended = read_lines(path, {"inst", "end"})
    if ended != len(records):
        raise CheckError(f"{path} ends at {ended} cells but lists {len(records)}")
    return {name: master for _, name, master in records}


def is_delay(master):
    return master.startswith("sg13g2_dlygate")


def standard_area(masters, path):
    """Add up the standard cells, without macros, fill and decap cells"""
    area = 0.0
    for name, (kind, size, count) in masters.items():
        if kind == "BLOCK":
            continue
        if kind == "CORE_SPACER":
            if not re.match(r"sg13g2_(fill|decap)_", name):
                raise CheckError(f"{path}: spacer {name} is neither fill nor decap")
            continue
        if not kind.startswith("CORE"):
            raise CheckError(f"{path}: master {name} has class {kind}, which the area rule does not cover")
        area += size * count
    return area


def origin_of(cell, stages, hold_names=r"hold\d+"):
    """Tell why a cell counts and the stage that made it, or None for a delay cell of the clock scripts"""
    name = cell["name"]
    if re.fullmatch(r"sclk_leg_delay\d+", name):
        return "sclk leg", "shift_hold"
    previous = None
    for stage, found in stages:
        master = found.get(name)
        label = "after route" if stage == "final" else stage
        if re.fullmatch(hold_names, name):
            if master is not None:
                return "hold repair", label
            continue
        if master is not None and is_delay(master):
            if stage == stages[0][0]:
                return None, stage
            if previous is None:
                return "made as delay cell", label
            return f"resized to a delay cell from {previous}", label
        previous = master
    if re.fullmatch(hold_names, name):
        return "hold repair", "after final"
    raise CheckError(f"delay cell {name} appears in no stage database")


def sink_kind(sink, block):
    """Tell the kind of one end, or None where no rule fits"""
    if sink["kind"] == "port":
        return "scan" if sink["target"].startswith("scan_out") else "port"
    if sink["kind"] != "pin":
        return None
    pin = sink["pin"]
    if sink["master"].startswith("RM_IHPSG13_"):
        return "SRAM pin"
    if sink["master"] == block:
        if pin.startswith("scan_in"):
            return "scan"
        if pin.startswith("rx_"):
            return "port"
        capture = {"cclk"}
    else:
        capture = sink["capture"]
    if pin in ("SCD", "SCE"):
        return "scan"
    if not capture or not sink["launch"] or pin == "CLK":
        return None
    if capture & sink["launch"]:
        return "same domain"
    return "crossing"


def at_output(cell, cause, kinds, witness):
    """Count a hold cell that an ECO placed at an output under 'port', whatever the port carries"""
    if cause is None:
        return cause, kinds, witness
    outputs = sorted(family(sink["target"]) for sink in cell["sinks"] if sink["kind"] == "port")
    if not outputs:
        return None, kinds + ["not at an output"], "-"
    return "port", sorted(set(kinds) | {"port"}, key=PRIORITY.index), f"output {outputs[0]}"


def family(name):
    return re.sub(r"\\?\[\d+\\?\]", "", name)


def classify(cell, block):
    """Give a counted cell its cause, the kinds of all its ends and the end that decided"""
    ends = []
    driver = cell["driver"]
    if driver is None or driver[0] == "none":
        return None, ["no driver"], "-"
    if driver[0] == "port":
        ends.append(("scan" if driver[1].startswith("scan_in") else "port", f"input {family(driver[1])}"))
    if not cell["sinks"]:
        return None, [kind for kind, _ in ends] + ["no sink"], "-"
    for sink in cell["sinks"]:
        kind = sink_kind(sink, block)
        if kind is None:
            return None, [f"unknown sink {sink['target']}/{sink['pin']}"], "-"
        if sink["kind"] == "port":
            ends.append((kind, f"output {family(sink['target'])}"))
        elif sink["master"] == block:
            ends.append((kind, f"{block} {family(sink['pin'])}"))
        else:
            ends.append((kind, family(sink["pin"])))
    cause, witness = min(ends, key=lambda end: PRIORITY.index(end[0]))
    return cause, sorted({kind for kind, _ in ends}, key=PRIORITY.index), witness


def percent(part, whole):
    return 100.0 * part / whole if whole else float("inf")


def cause_table(title, figures, verdict):
    share = percent(figures["area"], figures["std"])
    lines = [title, f"  standard-cell area {figures['std']:,.1f} um2, without fill and decap cells",
             f"  {'cause':<12} {'cells':>6} {'area um2':>10} {'share':>7}"]
    for cause in CAUSES:
        cells, area = figures["causes"][cause]
        lines.append(f"  {cause:<12} {cells:>6} {area:>10,.1f} {percent(area, figures['std']):>6.2f}%")
    lines.append(f"  {'all':<12} {figures['count']:>6} {figures['area']:>10,.1f} {share:>6.2f}%"
                 f"  budget {BUDGET:.2f}%  {verdict}")
    return lines


def write_outputs(report, table, lines, rows):
    Path(report).write_text("\n".join(lines) + "\n")
    fields = ["level", "cell", "master", "area_um2", "origin", "stage", "cause", "decided_by", "end_kinds",
              "driver", "sinks"]
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    print("\n".join(lines))
    print(f"report in {report}, cells in {table}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--walk", nargs=2, action="append", metavar=("LEVEL", "FILE"), required=True)
    parser.add_argument("--stage", nargs=3, action="append", metavar=("LEVEL", "STAGE", "FILE"), default=[])
    parser.add_argument("--eco-stage", nargs=3, action="append", metavar=("LEVEL", "STAGE", "FILE"), default=[],
                        help="stage of an ECO on the level's final database, after the level's own stages")
    parser.add_argument("--hold-names", default=r"hold\d+", help="names of the cells that hold repair adds")
    parser.add_argument("--port-cells", help="names of the hold cells that an ECO placed at the outputs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--placements", type=int, default=4)
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    heading = [f"Hold cells by cause, from commit {args.commit}", ""]

    # Read the walks and the stage lists
    levels = {}
    try:
        for level, path in args.walk:
            print(f"reading the walk of {level} from {path}")
            database, masters, cells, spares = read_walk(path)
            stages = [(stage, read_stage(file)) for name, stage, file in args.stage if name == level]
            if [stage for stage, _ in stages] != STAGES:
                raise CheckError(f"{level} needs the stage lists {', '.join(STAGES)} in that order")
            stages += [(stage, read_stage(file)) for name, stage, file in args.eco_stage if name == level]
            # Keep unused spares out of the standard-cell area as well as out of the hold cells
            spare_area = sum(area for _, area, _ in spares.values())
            levels[level] = {"database": database, "masters": masters, "cells": cells, "stages": stages,
                             "area": standard_area(masters, path) - spare_area, "spares": spares}
        for level in (args.top, args.block):
            if level not in levels:
                raise CheckError(f"no walk of {level}")
    except CheckError as error:
        write_outputs(args.report, args.csv, heading + [f"FAIL {error}", "HOLD FAIL"], [])
        return 1

    # Classify every counted cell of each level
    failures = []
    rows = []
    summary = {}
    uncounted = defaultdict(lambda: [0, 0.0])
    for level, data in levels.items():
        print(f"classifying {len(data['cells'])} cells of {level}")
        by_cause = {cause: [0, 0.0] for cause in CAUSES}
        by_end = defaultdict(lambda: [0, 0.0])
        mixed = 0
        for cell in sorted(data["cells"].values(), key=lambda item: item["name"]):
            try:
                origin, stage = origin_of(cell, data["stages"], args.hold_names)
            except CheckError as error:
                failures.append(f"{level}: {error}")
                continue
            if origin is None:
                uncounted[(level, stage)][0] += 1
                uncounted[(level, stage)][1] += cell["area"]
                continue
            if origin == "sclk leg":
                cause, kinds, witness = "scan", ["scan"], "sclk leg"
            else:
                cause, kinds, witness = classify(cell, args.block)
                if args.port_cells and re.fullmatch(args.port_cells, cell["name"]):
                    cause, kinds, witness = at_output(cell, cause, kinds, witness)
            if cause is None:
                failures.append(f"{level}: unclassified cell {cell['name']} ({', '.join(kinds)})")
                cause = "unclassified"
            else:
                by_cause[cause][0] += 1
                by_cause[cause][1] += cell["area"]
                by_end[(cause, witness)][0] += 1
                by_end[(cause, witness)][1] += cell["area"]
                mixed += len(kinds) > 1
            driver = cell["driver"] or ["none", "-"]
            rows.append({"level": level, "cell": cell["name"], "master": cell["master"],
                         "area_um2": f"{cell['area']:.2f}", "origin": origin, "stage": stage, "cause": cause,
                         "decided_by": witness, "end_kinds": " ".join(kind.replace(" ", "_") for kind in kinds),
                         "driver": driver[1], "sinks": len(cell["sinks"])})
        count = sum(value[0] for value in by_cause.values())
        area = sum(value[1] for value in by_cause.values())
        summary[level] = {"causes": by_cause, "count": count, "area": area, "std": data["area"],
                          "mixed": mixed, "ends": by_end}
        print(f"{level}: {count} hold cells, {area:.1f} um2 of {data['area']:.1f} um2 "
              f"({percent(area, data['area']):.2f}%)")

    # Add the top to its placements of the block
    top, block, copies = args.top, args.block, args.placements
    total = {"causes": {cause: [summary[top]["causes"][cause][index] + copies * summary[block]["causes"][cause][index]
                                for index in (0, 1)] for cause in CAUSES}}
    for key in ("count", "area", "std"):
        total[key] = summary[top][key] + copies * summary[block][key]

    # Hold each level and the total to the budget
    verdicts = {}
    for name, figures in [(block, summary[block]), (top, summary[top]), ("total", total)]:
        share = percent(figures["area"], figures["std"])
        verdicts[name] = "PASS" if share <= BUDGET else "FAIL"
        if share > BUDGET:
            failures.append(f"{name}: hold cells take {share:.2f}% of standard-cell area, over {BUDGET:.0f}%")

    # Write the tables
    lines = list(heading)
    for level in (block, top):
        lines += cause_table(f"{level} ({levels[level]['database']})", summary[level], verdicts[level])
        lines.append(f"  cells whose ends are of more than one kind: {summary[level]['mixed']}")
        counts = {"unused": len(levels[level]["spares"])}
        for key, _ in SPARE_KINDS:
            counts[key] = sum(kind == key for _, _, kind in levels[level]["spares"].values())
        lines.append(f"  {spare_text(counts)}, out of the hold cells and the standard-cell area")
        lines.append("")
    lines += cause_table(f"total ({top} and {copies} x {block})", total, verdicts["total"])
    lines.append("")

    lines.append("Cells by cause and the end that decided it")
    for level in (block, top):
        for (cause, witness), (cells, area) in sorted(summary[level]["ends"].items(),
                                                      key=lambda item: (CAUSES.index(item[0][0]), item[0][1])):
            lines.append(f"  {level:<12} {cause:<12} {witness:<24} {cells:>5} {area:>10,.1f} um2")
    lines.append("")

    origins = defaultdict(lambda: [0, 0.0])
    for row in rows:
        key = (row["level"], row["origin"].split(" from ")[0], row["stage"])
        origins[key][0] += 1
        origins[key][1] += float(row["area_um2"])
    lines.append("Counted cells by origin and stage")
    for (level, kind, stage), (cells, area) in sorted(origins.items()):
        lines.append(f"  {level:<12} {kind:<26} {stage:<11} {cells:>5} {area:>10,.1f} um2")
    lines.append("")
    lines.append("Delay cells of the clock scripts, not counted")
    for (level, stage), (cells, area) in sorted(uncounted.items()):
        lines.append(f"  {level:<12} placed by the {stage} stage {cells:>5} {area:>10,.1f} um2")
    if not uncounted:
        lines.append("  none")
    lines.append("")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"HOLD {'FAIL' if failures else 'PASS'}")
    write_outputs(args.report, args.csv, lines, rows)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
