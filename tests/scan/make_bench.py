#!/usr/bin/env python3
"""Scan shift testbench: ports and chains of one level"""

import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"chain (\d+): (\d+) flops on (\S+)")
FIXED_INPUTS = ("scan_in", "sclk", "test_mode", "scan_en", "rst_n")
CAPTURE_ENABLE = "scan_cap_en"


def fail(message):
    print(f"scan bench: {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(1), re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = high - low + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    return ports


def read_chains(path):
    if not Path(path).is_file():
        fail(f"no chain report {path}")
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.search(line)
        if match:
            index = int(match.group(1))
            if index in lengths:
                fail(f"{path} reports chain {index} twice")
            lengths[index] = (int(match.group(2)), match.group(3))
    if not lengths:
        fail(f"{path} reports no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist that holds the level's module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chain report of the level")
    parser.add_argument("--block-chains", help="chain report of the hardened block")
    parser.add_argument("--blocks", type=int, default=0, help="block instances, on the first scan ports in order")
    parser.add_argument("--sclk-ports", default="", help="clock ports that the level above feeds with sclk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    for name in FIXED_INPUTS + ("scan_out",):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    width = ports["scan_in"][1]

    # Collect the length of every chain as the flow reports it
    lengths = {}
    if args.block_chains:
        block = read_chains(args.block_chains)
        for instance in range(args.blocks):
            for index, entry in block.items():
                lengths[instance * len(block) + index] = entry
    if args.chains:
        for index, entry in read_chains(args.chains).items():
            if index in lengths:
                fail(f"chain {index} is reported by the block and by the level")
            lengths[index] = entry
    missing = [index for index in range(width) if index not in lengths]
    if missing:
        fail(f"no reported length for chains {missing}")
    extra = [index for index in lengths if index >= width]
    if extra:
        fail(f"chains {extra} are reported, but the netlist has {width} scan ports")

    # Sort the other inputs by the way the testbench drives them
    sclk_ports = [name for name in args.sclk_ports.split(",") if name]
    clocks = {}
    resets = []
    inputs = []
    for name, (direction, size) in ports.items():
        if direction != "input" or name in FIXED_INPUTS or name == CAPTURE_ENABLE or name in sclk_ports:
            continue
        if re.fullmatch(r"rxclk\d*|cclk|pclk", name):
            clocks[name] = 20.0 if name == "pclk" else 6.4
        elif re.fullmatch(r"rx\d*_rst_n|presetn", name):
            resets.append(name)
        else:
            inputs.append((name, size))

    out = []
    out.append(f"// {args.top} in the scan shift testbench, written by tests/scan/make_bench.py")
    out.append("")
    out.append(f"localparam string LEVEL = \"{args.top}\";")
    out.append(f"localparam int CHAINS = {width};")
    out.append(f"localparam int LONGEST = {max(length for length, _ in lengths.values())};")
    out.append("int lengths [CHAINS] = '{" + ", ".join(str(lengths[i][0]) for i in range(width)) + "};")
    out.append("string roots [CHAINS] = '{" + ", ".join(f'"{lengths[i][1]}"' for i in range(width)) + "};")
    out.append("")
    out.append(f"logic [{width - 1}:0] scan_in = '0;")
    out.append(f"wire [{width - 1}:0] scan_out;")
    for name in clocks:
        out.append(f"logic {name} = 1'b0;")
    if CAPTURE_ENABLE in ports:
        out.append(f"logic [{ports[CAPTURE_ENABLE][1] - 1}:0] {CAPTURE_ENABLE} = '0;")

    # Feed each sclk port through a model of the capture gate that the level above puts in its leg
    for name in sclk_ports:
        out.append(f"logic {name}_capture = 1'b0;")
        out.append(f"logic {name}_open = 1'b1;")
        out.append(f"always_latch if (!sclk) {name}_open = scan_en | {name}_capture;")
        out.append(f"wire {name} = sclk & {name}_open;")
    for name in resets:
        out.append(f"logic {name} = 1'b0;")
    for name, size in inputs:
        out.append(f"logic [{size - 1}:0] {name} = '0;")
    for name, (direction, size) in ports.items():
        if direction == "output" and name != "scan_out":
            out.append(f"wire [{size - 1}:0] {name};")
    out.append("")
    out.append(f"{args.top} dut (")
    out.append(",\n".join(f"  .{name}({name})" for name in ports))
    out.append(");")
    out.append("")
    for number, (name, period) in enumerate(clocks.items()):
        out.append(f"initial begin #({1.3 + 0.7 * number:.1f}); forever #({period / 2.0}) {name} = ~{name}; end")
    out.append("")
    out.append("task automatic drive_functional(input bit toggle_resets);")
    for name, size in inputs:
        words = (size + 31) // 32
        out.append(f"  {name} = {size}'({{" + ", ".join(["$urandom()"] * words) + "});")
    for name in resets:
        out.append(f"  {name} = toggle_resets ? 1'($urandom() % 2) : 1'b0;")
    out.append("endtask")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"scan bench: {args.top}, {width} chains of {min(l for l, _ in lengths.values())} to "
          f"{max(l for l, _ in lengths.values())} flops, {len(clocks)} free clocks, {len(resets)} resets held")


if __name__ == "__main__":
    main()
