#!/usr/bin/env python3
"""Capture domain of every scan chain, read from the netlist"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from make_bench import read_chains  # noqa: E402
from netlist import Design, NetlistError, is_constant  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+|dlyb\w*)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
MULTIPLEXER = re.compile(r"sg13g2_mux2_\d+")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+")
MEMORY = re.compile(r"RM_IHPSG13_([12])P_(\d+)x(\d+)_\w+")
MEMORY_ARRAYS = {"1": ("i_SRAM_1P_behavioral_bm_bist", "memory", ("dr_r",)),
                 "2": ("i_SRAM_2P_behavioral_bm_bist", "mem_arr", ("dr_a_r", "dr_b_r"))}


def fail(message):
    print(f"capture map: {message}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return f"{name} " if name.startswith("\\") else name


class Tracer:
    def __init__(self, design, enable_port, test_port):
        self.design = design
        self.enable_port = enable_port
        self.test_port = test_port
        self.roots = {}

    def module(self, context):
        name = self.design.top
        for instance in context:
            name = self.design.modules[name].instances[instance].cell
        return self.design.modules[name]

    def is_flop(self, cell):
        pins = self.design.cells.get(cell, {})
        return "SCD" in pins and "CLK" in pins and "Q" in pins

    def path(self, context, instance):
        return ".".join(name.lstrip("\\") for name in context + (instance,))

    def source(self, context, net):
        """Follow a net up through buffers, inverters, assigns and block pins to the cell or port that drives it"""
        parity = 0
        for _ in range(10000):
            if net is None:
                raise NetlistError(f"an open pin stands on the driver path in {self.module(context).name}")
            if is_constant(net):
                return context, ("constant", net), parity
            module = self.module(context)
            if net not in module.drivers:
                raise NetlistError(f"net {net} in {module.name} has no driver")
            kind, pin = module.drivers[net]
            if kind == "port":
                if not context:
                    return context, ("port", pin), parity
                parent = context[:-1]
                net = self.design.net_of(self.module(parent), context[-1], pin)
                if net is None:
                    raise NetlistError(f"pin {pin} of {self.path(parent, context[-1])} is open")
                context = parent
                continue
            if kind == "assign":
                net = pin
                continue
            instance = module.instances[kind]
            if instance.cell in self.design.modules:
                context, net = context + (kind,), pin
                continue
            if BUFFER.fullmatch(instance.cell) or INVERTER.fullmatch(instance.cell):
                parity ^= 1 if INVERTER.fullmatch(instance.cell) else 0
                net = self.design.net_of(module, kind, "A")
                continue
            return context, ("cell", kind, pin), parity
        raise NetlistError(f"no end to the driver path of {net}")

    def port_source(self, context, net):
        _, found, parity = self.source(context, net)
        if found[0] != "port":
            return None, parity
        return found[1], parity

    def clock_root(self, context, net):
        """Root port, capture enables and functional clock on the test path of one clock net"""
        key = (context, net)
        if key in self.roots:
            return self.roots[key]
        parity = 0
        enables = []
        functional = None
        for _ in range(1000):
            context, found, step = self.source(context, net)
            parity ^= step
            if found[0] == "port":
                root = (found[1], tuple(enables), functional, parity)
                self.roots[key] = root
                return root
            if found[0] == "constant":
                raise NetlistError(f"clock net {net} is tied to {found[1]}")
            module = self.module(context)
            instance = module.instances[found[1]]
            where = self.path(context, found[1])
            if CLOCK_GATE.fullmatch(instance.cell):
                port, _ = self.port_source(context, self.design.net_of(module, found[1], "GATE"))
                if port is not None and port.split("[")[0] == self.enable_port:
                    enables.append((port, where))
                net = self.design.net_of(module, found[1], "CLK")
            elif MULTIPLEXER.fullmatch(instance.cell):
                port, select = self.port_source(context, self.design.net_of(module, found[1], "S"))
                if port != self.test_port:
                    raise NetlistError(f"clock multiplexer {where} is selected by {port or 'logic'}, not {self.test_port}")
                leg, other = ("A1", "A0") if select == 0 else ("A0", "A1")
                functional, _ = self.port_source(context, self.design.net_of(module, found[1], other))
                net = self.design.net_of(module, found[1], leg)
            else:
                raise NetlistError(f"clock path runs through {instance.cell} {where}, which the map does not follow")
        raise NetlistError(f"no end to the clock path of {net}")

    def scan_ends(self, context, net):
        """Scan inputs of flops and top scan outputs that a net reaches through buffers and block pins"""
        ends = []
        stack = [(context, net, 0)]
        seen = set()
        while stack:
            context, net, parity = stack.pop()
            if (context, net) in seen:
                continue
            seen.add((context, net))
            module = self.module(context)
            for kind, pin in module.loads.get(net, []):
                if kind == "port":
                    if not context:
                        if pin.startswith("scan_out["):
                            ends.append(("out", pin, parity))
                    else:
                        parent = context[:-1]
                        outer = self.design.net_of(self.module(parent), context[-1], pin)
                        if outer is not None:
                            stack.append((parent, outer, parity))
                    continue
                if kind == "assign":
                    stack.append((context, pin, parity))
                    continue
                instance = module.instances[kind]
                if instance.cell in self.design.modules:
                    stack.append((context + (kind,), pin, parity))
                elif BUFFER.fullmatch(instance.cell):
                    stack.append((context, self.design.net_of(module, kind, "X"), parity))
                elif INVERTER.fullmatch(instance.cell):
                    stack.append((context, self.design.net_of(module, kind, "Y"), parity ^ 1))
                elif pin == "SCD" and self.is_flop(instance.cell):
                    ends.append(("flop", (context, kind), parity))
        return ends

    def walk_chain(self, index):
        """Flops of one chain in shift order, from scan_in to scan_out"""
        context = ()
        net = f"scan_in[{index}]"
        flops = []
        visited = set()
        while True:
            ends = self.scan_ends(context, net)
            if len(ends) != 1:
                names = ", ".join(end[1] if end[0] == "out" else self.path(*end[1]) for end in ends) or "nothing"
                raise NetlistError(f"chain {index}: {net} reaches {len(ends)} scan inputs or outputs ({names})")
            kind, target, parity = ends[0]
            if parity:
                raise NetlistError(f"chain {index}: an inverter stands on the scan path into {target}")
            if kind == "out":
                if target != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index} comes out at {target}")
                return flops
            if target in visited:
                raise NetlistError(f"chain {index} loops at {self.path(*target)}")
            visited.add(target)
            flops.append(target)
            context, instance = target
            net = self.design.net_of(self.module(context), instance, "Q")

    def all_flops(self, context=()):
        module = self.module(context)
        for name, instance in module.instances.items():
            if instance.cell in self.design.modules:
                yield from self.all_flops(context + (name,))
            elif self.is_flop(instance.cell):
                yield context, name

    def memories(self, context=()):
        module = self.module(context)
        for name, instance in module.instances.items():
            if instance.cell in self.design.modules:
                yield from self.memories(context + (name,))
            elif MEMORY.fullmatch(instance.cell):
                yield context, name, instance.cell


def reported_lengths(args):
    lengths = {}
    if args.block_chains:
        block = read_chains(args.block_chains)
        for instance in range(args.blocks):
            for index, entry in block.items():
                lengths[instance * len(block) + index] = entry[0]
    if args.chains:
        for index, entry in read_chains(args.chains).items():
            lengths[index] = entry[0]
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files of the level and its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", required=True, help="simulation models of the kit's cells and macros")
    parser.add_argument("--chains", help="chain report of the level")
    parser.add_argument("--block-chains", help="chain report of the hardened block")
    parser.add_argument("--blocks", type=int, default=0)
    parser.add_argument("--enable-port", default="scan_cap_en")
    parser.add_argument("--test-port", default="test_mode")
    parser.add_argument("--scan-clock", default="sclk")
    parser.add_argument("--sclk-ports", default="", help="clock ports that the testbench feeds from its own capture gate")
    parser.add_argument("--out", required=True, help="include file of the capture testbench")
    parser.add_argument("--table", required=True, help="chain table, one line a chain")
    parser.add_argument("--order", help="flops of every chain in shift order, the chain's first flop as 1")
    args = parser.parse_args()
    bench_gated = [name for name in args.sclk_ports.split(",") if name]

    print(f"capture map: reading {', '.join(args.netlist)}", flush=True)
    try:
        design = Design(args.netlist, args.cells, args.top)
        tracer = Tracer(design, args.enable_port, args.test_port)
        top = design.modules[args.top]
        if "scan_in" not in top.widths:
            fail(f"{args.top} has no scan_in bus")
        chains = len(top.bits("scan_in"))
        lengths = reported_lengths(args)

        # Walk every chain and trace the clock of each of its flops to its root
        rows = []
        order = []
        enables = {}
        for index in range(chains):
            flops = tracer.walk_chain(index)
            if index not in lengths:
                fail(f"no reported length for chain {index}")
            if lengths[index] != len(flops):
                fail(f"chain {index} holds {len(flops)} flops in the netlist, but {lengths[index]} are reported")
            domains = {}
            falling = 0
            for context, instance in flops:
                module = tracer.module(context)
                root, gates, functional, parity = tracer.clock_root(context, design.net_of(module, instance, "CLK"))
                falling += parity
                domains.setdefault((root, gates, functional), []).append(tracer.path(context, instance))
            if len(domains) != 1:
                described = "; ".join(f"{len(names)} on {root} through {[gate for _, gate in gates]}"
                                      for (root, gates, _), names in domains.items())
                fail(f"chain {index} mixes clock domains: {described}")
            (root, gates, functional), _ = domains.popitem()
            if len(gates) > 1:
                fail(f"chain {index} passes {len(gates)} capture gates: {[gate for _, gate in gates]}")
            if gates:
                if root != args.scan_clock:
                    fail(f"chain {index} has a capture gate but its test clock comes from {root}")
                enable, gate = gates[0]
                drive = f"{enable} = value;"
                label = functional or root
            elif root in bench_gated:
                enable, gate, drive, label = f"{root} gate", "testbench", f"{root}_capture = value;", root
            else:
                fail(f"chain {index} is clocked from {root} with no capture gate")
            entry = enables.setdefault(enable, {"drive": drive, "label": label, "gates": set(), "chains": []})
            if entry["label"] != label:
                fail(f"enable {enable} gates both {entry['label']} and {label}")
            entry["gates"].add(gate)
            entry["chains"].append(index)
            rows.append((index, len(flops), falling, enable, label, gate))
            order += [f"{index} {position} {tracer.path(*flop)}" for position, flop in enumerate(flops, 1)]
            print(f"capture map: chain {index}: {len(flops)} flops ({falling} on the falling edge), "
                  f"{label} through {gate}, enable {enable}", flush=True)

        chained = sum(row[1] for row in rows)
        total = sum(1 for _ in tracer.all_flops())
        memories = list(tracer.memories())
    except NetlistError as error:
        fail(str(error))

    # Order the enables by port bit, with the testbench's own gates last
    def rank(name):
        match = re.fullmatch(rf"{re.escape(args.enable_port)}(?:\[(\d+)\])?", name)
        return (0, int(match.group(1) or 0)) if match else (1, name)
    names = sorted(enables, key=rank)

    out = [f"// Capture domains of {args.top}, written by tests/scan/capture_map.py", ""]
    out.append(f"localparam int ENABLES = {len(names)};")
    out.append("string enable_names [ENABLES] = '{" + ", ".join(f'"{name} ({enables[name]["label"]})"' for name in names) + "};")
    out.append("int chain_enable [CHAINS] = '{" + ", ".join(str(names.index(row[3])) for row in rows) + "};")
    out.append("")
    out.append("task automatic set_capture(input int enable, input bit value);")
    out.append("  case (enable)")
    for number, name in enumerate(names):
        out.append(f"    {number}: {enables[name]['drive']}")
    out.append("    default: $fatal(1, \"no capture enable %0d\", enable);")
    out.append("  endcase")
    out.append("endtask")
    out.append("")

    # Fill the memories at random, so that a capture of their outputs is known
    out.append("task automatic fill_memories();")
    for context, instance, cell in memories:
        ports, words, width = MEMORY.fullmatch(cell).groups()
        core, array, outputs = MEMORY_ARRAYS[ports]
        path = "dut." + "".join(escaped(name) + "." for name in context) + escaped(instance) + "." + core
        out.append(f"  for (int address = 0; address < {words}; address++)")
        out.append(f"    {path}.{array}[address] = {width}'({{$urandom(), $urandom()}});")
        for register in outputs:
            out.append(f"  {path}.{register} = {width}'({{$urandom(), $urandom()}});")
    out.append("endtask")
    Path(args.out).write_text("\n".join(out) + "\n")

    table = [f"{'chain':>5} {'flops':>5} {'falling':>7}  {'enable':<18} {'domain':<10} gate"]
    table += [f"{index:>5} {length:>5} {falling:>7}  {enable:<18} {label:<10} {gate}"
              for index, length, falling, enable, label, gate in rows]
    Path(args.table).write_text("\n".join(table) + "\n")
    if args.order:
        Path(args.order).write_text("\n".join(order) + "\n")
    for name in names:
        entry = enables[name]
        bits = sum(rows[index][1] for index in entry["chains"])
        print(f"capture map: enable {name} ({entry['label']}): {len(entry['chains'])} chains, {bits} flops, "
              f"gates {', '.join(sorted(entry['gates']))}")
    print(f"capture map: {chains} chains hold {chained} of {total} scan flops, {len(memories)} memories filled at random")


if __name__ == "__main__":
    main()
