#!/usr/bin/env python3
# ============================================================================
# scan_swap_links.py  Netlist copy with two scan links swapped
# ============================================================================
# usage: tests/cases/scan_swap_links.py NETLIST OUTPUT [CHAIN_REPORT CHAIN]

import re
import sys

# The 100th and 400th flop of a chain, whose SI connections are exchanged.
# The chain then closes on itself between them and the rest grows shorter.
# Without a chain report the flops are those of the tile's chain 1.
POSITIONS = (100, 400)
TILE_FLOPS = (r"accumulators/accumulator\[9\].value\[14\]$_SDFF_PP0_",
              r"accumulators/accumulator\[14\].value\[16\]$_SDFF_PP0_")


def chain_flops(report, chain):
    flops = {}
    current = None
    for line in open(report):
        words = line.split()
        if line.startswith("chain "):
            current = words[1]
            flops[current] = []
        elif words and current is not None:
            flops[current].append(words[0])
    if chain not in flops or len(flops[chain]) < max(POSITIONS):
        sys.exit(f"chain {chain} of {report} has fewer than {max(POSITIONS)} flops")
    return [flops[chain][position - 1] for position in POSITIONS]


# Report names escape their brackets and the netlist escapes the whole name.
def netlist_name(report_name):
    return "\\" + re.sub(r"\\(.)", r"\1", report_name)


source, output = sys.argv[1:3]
names = chain_flops(*sys.argv[3:5]) if len(sys.argv) == 5 else TILE_FLOPS
text = open(source).read()
connections = []
for name in map(netlist_name, names):
    pattern = re.compile(r"(SDFHx\d_ASAP7_75t_\w+ " + re.escape(name) + r" +\(.*?\.SI\()([^)]*)\)",
                         re.DOTALL)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"no scan flop {name} in {source}")
    connections.append((match.start(2), match.end(2), match.group(2)))

first, second = sorted(connections)
text = (text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:])
open(output, "w").write(text)
print(f"swapped the SI links of {names[0]} and {names[1]}")
