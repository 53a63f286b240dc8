"""Scan description of a routed level for test generation"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["eom_channel", "shaula_eom"])
parser.add_argument("--chains", required=True, help="chains traced from the level's final database")
parser.add_argument("--block-chains", help="chains of the channel, for the segments that pass through it")
parser.add_argument("--run", required=True, help="the layout run of the database")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"scan_description: {text}")


# Clock domain of each tree root, and the capture enable that opens it
DOMAINS = {
    "u_rxclk_mux.u_cell": "rxclk",
    "cclk": "cclk",
    "u_cclk_mux.u_cell": "cclk",
    "u_pclk_mux.u_cell": "pclk",
}


def read_chains(path):
    chains = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "chain" and len(fields) == 4:
                chains[int(fields[1])] = {"in": fields[2], "out": fields[3], "elements": []}
            elif fields[0] == "flop" and len(fields) == 8:
                _, index, _, name, cell, edge, root, inverted = fields
                if root not in DOMAINS:
                    fail(f"{path}:{number}: {name} is clocked from {root}, which is no known tree root")
                chains[int(index)]["elements"].append(("flop", name, cell, edge, DOMAINS[root], inverted))
            elif fields[0] == "block" and len(fields) == 6:
                _, index, _, instance, inner, inverted = fields
                chains[int(index)]["elements"].append(("block", instance, int(inner), inverted))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        fail(f"{path} lists no chain")
    return chains


chains = read_chains(args.chains)
inner_chains = read_chains(args.block_chains) if args.block_chains else {}


# Expand every chain into its flops in shift order, with hierarchical names
def flops_of(chain, prefix=""):
    result = []
    for element in chain["elements"]:
        if element[0] == "flop":
            _, name, cell, edge, domain, inverted = element
            result.append((prefix + name.replace("\\", ""), cell, edge, domain, inverted, prefix))
        else:
            _, instance, inner, inverted = element
            if inner not in inner_chains:
                fail(f"{instance} chain {inner} is not in the channel's chains")
            for name, cell, edge, domain, inner_inverted, _ in flops_of(inner_chains[inner], instance + "/"):
                result.append((name, cell, edge, domain, str(int(inverted) ^ int(inner_inverted)), instance))
    return result


def capture_bit(domain, instance):
    if args.level == "eom_channel":
        return "scan_cap_en" if domain == "rxclk" else "none (the top's bit 0 gates cclk)"
    if domain == "cclk":
        return "scan_cap_en[0]"
    if domain == "pclk":
        return "scan_cap_en[1]"
    found = re.match(r"u_channel(\d)/?$", instance)
    if not found:
        fail(f"an rxclk flop outside a channel at the top ({instance})")
    return f"scan_cap_en[{2 + int(found.group(1))}]"


def domain_name(domain, instance):
    found = re.match(r"u_channel(\d)/?$", instance)
    if args.level == "shaula_eom" and domain == "rxclk" and found:
        return f"rxclk{found.group(1)}"
    return domain


summary = []
orders = []
for index in sorted(chains):
    chain = chains[index]
    flops = flops_of(chain)
    if not flops:
        fail(f"chain {index} holds no flop")
    domains = sorted({(domain_name(flop[3], flop[5]), capture_bit(flop[3], flop[5])) for flop in flops})
    if len(domains) != 1:
        fail(f"chain {index} runs through several domains: {domains}")
    domain, bit = domains[0]
    falling = sum(1 for flop in flops if flop[2] == "fall")
    edges = f"{falling} falling, then {len(flops) - falling} rising" if falling else f"{len(flops)} rising"
    if any(flop[2] == "fall" for flop in flops[falling:]):
        fail(f"chain {index} has a falling-edge flop after a rising-edge one")
    summary.append((index, chain["in"], chain["out"], len(flops), domain, bit, edges))
    orders.append((index, flops))

lines = [
    f"Scan description of {args.level}",
    f"Written by flow/handoff/scan_description.py from the chains traced in the routed level of run {args.run}.",
    "",
    "Test set-up",
    "",
    "  The test cycle is 40 ns. sclk rises at 0 ns and falls at 20 ns at the pin.",
    "  test_mode is 1 for the whole test. Every clock root then takes sclk, and every domain takes its reset",
    "  from rst_n.",
    "  rst_n is 1 while shifting and capturing. While scan_en is 1 every reset is held inactive.",
    "  The functional clocks, presetn and the front-end resets reach no flop in test mode. Hold them still.",
    "  scan_en and scan_cap_en change only 30 ns into a cycle, 10 ns after the sclk fall.",
    "",
    "Pattern",
    "",
    "  1. Shift with scan_en = 1. Every domain shifts, whatever scan_cap_en holds.",
    "  2. At 30 ns into the cycle of the last shift edge, set exactly one bit of scan_cap_en and drive scan_en to 0.",
    "  3. The next sclk rise captures, in the enabled domain only. Every other domain holds its loaded values.",
    "  4. At 30 ns into the capture cycle, drive scan_en to 1. Clear the scan_cap_en bit then or later.",
    "  5. Shift out with scan_en = 1, which may overlap the next shift in.",
    "  With no bit set no domain captures. With several bits set the captured values are undefined.",
    "",
    "Capture enables",
    "",
]
if args.level == "shaula_eom":
    lines += ["  scan_cap_en[0]  cclk, the top and the control side of every channel",
              "  scan_cap_en[1]  pclk",
              "  scan_cap_en[2]  to scan_cap_en[5]: rxclk0 to rxclk3, the sample side of u_channel0 to u_channel3"]
else:
    lines += ["  scan_cap_en     rxclk, the sample side",
              "  The cclk flops capture when the top's scan_cap_en[0] gates the top's cclk tree, which drives the cclk port."]
lines += ["", "Chains", "",
          "  Length counts flops. Position 0 is the flop whose scan input is the scan-in port, and the bit shifted",
          "  in first ends in the last position. Falling-edge flops stand at the head of their chain. An",
          "  inverted flop holds the complement of the bit that entered at the scan-in port.", ""]
header = ("chain", "scan in", "scan out", "length", "domain", "capture enable", "edges")
widths = [max(len(str(row[column])) for row in summary + [header]) for column in range(len(header))]
for row in [header] + summary:
    lines.append("  " + "  ".join(str(value).ljust(widths[column]) for column, value in enumerate(row)).rstrip())
lines += ["", "Order", ""]
for index, flops in orders:
    lines.append(f"  chain {index}")
    for position, (name, cell, edge, domain, inverted, _) in enumerate(flops):
        mark = "  inverted" if inverted == "1" else ""
        lines.append(f"    {position:4d}  {name}  {cell}  {edge}{mark}")
    lines.append("")

with open(args.out, "w") as out:
    out.write("\n".join(lines))
total = sum(row[3] for row in summary)
print(f"wrote {args.out}: {len(summary)} chains, {total} flops, longest {max(row[3] for row in summary)}")
