#!/usr/bin/env python3
# Bad netlists and DEF files with a spare wired into the logic

import argparse
import re
import sys

CELL = re.compile(r"^(\s*)(sg13g2_\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(text):
    sys.exit(f"spare_bad: {text}")


def netlist_cells(text):
    """Cells of a written netlist: (match, master, name, pins)"""
    for match in CELL.finditer(text):
        pins = dict(CONNECTION.findall(match.group(4)))
        yield match, match.group(2), match.group(3), pins


def first_spare(cells, master_pattern):
    for cell in cells:
        if cell[2].startswith("spare_") and re.match(master_pattern, cell[1]):
            return cell
    fail(f"no spare of master {master_pattern}")


def first_register(cells):
    for cell in cells:
        if not cell[2].startswith("spare_") and cell[1].startswith("sg13g2_sdfrbpq_") and cell[3].get("Q"):
            return cell
    fail("no functional register with a connected output")


def move_in_netlist(args):
    """Move one pin of the first spare of a master onto the net of a functional register's pin"""
    text = open(args.input).read()
    cells = list(netlist_cells(text))
    match, master, name, pins = first_spare(cells, args.master)
    register = first_register(cells)
    net = register[3].get(args.onto)
    if not net:
        fail(f"{register[2]} has no net on {args.onto}")
    if args.pin not in pins:
        fail(f"{name} has no connection on {args.pin}")
    if net.startswith("\\"):
        net += " "
    body = re.sub(r"\.%s\(\s*[^()]*?\s*\)" % args.pin, lambda _: f".{args.pin}({net})", match.group(4), count=1)
    text = text[:match.start(4)] + body + text[match.end(4):]
    open(args.output, "w").write(text)
    print(f"{name} ({master}): {args.pin} moved from {pins[args.pin]} onto {net}, the {args.onto} net of {register[2]}")
    print(f"spare {name}")


def def_components(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    return [tuple(statement.split()[1:3]) for statement in section.split(";") if statement.split()[:1] == ["-"]]


def load_in_def(args):
    """Give the output of the first spare of a master a load: a functional register's pin, taken off its net"""
    text = open(args.input).read()
    components = def_components(text)
    spare = next((name for name, master in components if name.startswith("spare_") and re.match(args.master, master)), None)
    if spare is None:
        fail(f"no spare of master {args.master}")
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    statements = nets.group(2).split(";")
    registers = {name for name, master in components
                 if not name.startswith("spare_") and master.startswith("sg13g2_sdfrbpq_")}
    load = None
    for index, statement in enumerate(statements):
        words = statement.split()
        head = words[:words.index("+")] if "+" in words else words
        found = re.search(r"\( (\S+) %s \)" % re.escape(args.load_pin), " ".join(head))
        if found and found.group(1) in registers:
            load = found.group(1)
            statements[index] = statement.replace(f"( {load} {args.load_pin} )", "", 1)
            old = words[1]
            break
    if load is None:
        fail(f"no functional register with a net on {args.load_pin}")
    if re.search(r"\( %s %s \)" % (re.escape(spare), args.pin), nets.group(2)):
        fail(f"{spare} {args.pin} is already on a net")
    statements.insert(-1, f"\n    - spare_bad_load ( {spare} {args.pin} ) ( {load} {args.load_pin} ) + USE SIGNAL ")
    body = ";".join(statements)
    text = text[:nets.start()] + f"NETS {int(nets.group(1)) + 1} ;" + body + text[nets.end(2):]
    open(args.output, "w").write(text)
    print(f"{spare}: {args.pin} now drives {load} {args.load_pin}, taken off net {old}")
    print(f"spare {spare}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    move = commands.add_parser("move", help="move a spare input onto a functional net in a netlist")
    move.add_argument("--master", required=True, help="master of the spare, a regular expression")
    move.add_argument("--pin", required=True)
    move.add_argument("--onto", required=True, help="pin of the first functional register whose net is taken")
    load = commands.add_parser("load", help="give a spare output a load in a DEF")
    load.add_argument("--master", required=True, help="master of the spare, a regular expression")
    load.add_argument("--pin", required=True)
    load.add_argument("--load-pin", required=True, help="pin of the first functional register that becomes the load")
    for command in (move, load):
        command.add_argument("input")
        command.add_argument("output")
    args = parser.parse_args()
    if args.command == "move":
        move_in_netlist(args)
    else:
        load_in_def(args)


if __name__ == "__main__":
    main()
