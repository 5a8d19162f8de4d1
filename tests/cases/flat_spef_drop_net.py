#!/usr/bin/env python3
# ============================================================================
# flat_spef_drop_net.py  SPEF copy with one net's parasitics removed
# ============================================================================
# usage: tests/cases/flat_spef_drop_net.py SPEF OUTPUT [NET]

import re
import sys

# Without a name, the first net whose name holds clk is dropped, so that a
# clock net loses its wire as well as its annotation.
if len(sys.argv) not in (3, 4):
    sys.exit("usage: tests/cases/flat_spef_drop_net.py SPEF OUTPUT [NET]")
source, output = sys.argv[1:3]
wanted = sys.argv[3] if len(sys.argv) == 4 else None

names = {}
dropped = None
skipping = False
with open(source) as spef, open(output, "w") as copy:
    for line in spef:
        mapped = re.match(r"^(\*\d+) (\S+)$", line)
        if mapped:
            names[mapped.group(1)] = mapped.group(2)
        start = re.match(r"^\*D_NET (\S+) ", line)
        if start and dropped is None:
            name = names.get(start.group(1), start.group(1))
            if name == wanted or (wanted is None and "clk" in name):
                dropped = name
                skipping = True
        if not skipping:
            copy.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

if dropped is None:
    sys.exit(f"no net {wanted or 'with clk in its name'} in {source}")
print(f"dropped {dropped}")
