#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of the final netlist, with the lengths of the flow's chain report."""

import argparse
import re
import sys
from pathlib import Path

from netlist_sim import MACRO_MODELS, cell_models, simulate

CHAINS = 48

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", nargs="+", help="netlist of pag with its scan chains stitched")
parser.add_argument("--chains", default="build/flow/reports/scan_chains.rpt",
                    help="chain report: a line 'chain LENGTH' for each chain, chain counted from 0")
parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
parser.add_argument("--work", default="build/flow/scan_shift", help="folder for models and logs")
args = parser.parse_args()

# Chain lengths: the first two whole numbers of a line that starts with one
# (or with the word chain) are the chain and its length.
lengths = {}
for line in Path(args.chains).read_text().splitlines():
    found = re.match(r"\s*(?:chain\s*)?(\d+)\s+(\d+)\b", line, re.I)
    if found:
        lengths[int(found[1])] = int(found[2])
if sorted(lengths) != list(range(CHAINS)) or min(lengths.values()) < 1:
    sys.exit(f"scan_shift: {args.chains} must give a length of at least 1 for each of chains 0 to {CHAINS - 1}")

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
values = ", ".join(str(lengths[chain]) for chain in range(CHAINS))
(work / "scan_lengths.svh").write_text(f"localparam int LENGTH [{CHAINS}] = '{{{values}}};\n")

files = cell_models(work / "models") + [Path(model) for model in MACRO_MODELS]
files += [Path(path) for path in args.netlist] + [Path(args.bench)]
log = work / "scan_shift.log"
code, output = simulate([f"+incdir+{work}"] + files, "scan_shift_tb", log)

print("\n".join(line for line in output.splitlines() if "SCAN" in line and ("FAIL" in line or "PASS" in line or "wrong" in line)))
if code != 0 or "SCAN PASS" not in output:
    sys.exit(f"scan_shift: FAIL ({log})")
print(f"scan_shift: PASS, {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops")
