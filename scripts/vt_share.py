#!/usr/bin/env python3
"""Share of super-low-threshold (SLVT) cells in the final netlist or DEF."""

import argparse
import collections
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
args = parser.parse_args()

text = Path(args.layout).read_text()
if args.layout.endswith(".def"):
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M)
else:
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)

# Taps and fillers carry no logic and are left out, as are the SRAMs.
flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
counts = collections.Counter()
for master in masters:
    found = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
    if found and not re.match(r"(TAPCELL|FILLER|DECAP)", found[1]):
        counts[flavour[found[2]]] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"vt_share: no standard cell found in {args.layout}")
share = 100.0 * counts["SLVT"] / total
print(f"vt_share: {total} cells, " + ", ".join(f"{name} {100.0 * counts[name] / total:.1f}%" for name in ("LVT", "RVT", "SLVT")))
if share > args.limit:
    sys.exit(f"vt_share: FAIL, SLVT share {share:.1f}% is over {args.limit:g}%")
print(f"vt_share: PASS, SLVT share {share:.1f}% (limit {args.limit:g}%)")
