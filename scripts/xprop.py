#!/usr/bin/env python3
"""Known control outputs after reset, on a gate-level netlist started from all X."""

import argparse
import sys
from pathlib import Path

from netlist_sim import MACRO_MODELS, cell_models, simulate

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", nargs="+", help="netlist of pag (synthesized or final)")
parser.add_argument("--bench", default="tests/xprop_tb.sv")
parser.add_argument("--work", default="build/flow/xprop", help="folder for models and logs")
args = parser.parse_args()

work = Path(args.work)
files = cell_models(work / "models") + [Path(model) for model in MACRO_MODELS]
files += [Path(path) for path in args.netlist] + [Path(args.bench)]
log = work / "xprop.log"
code, output = simulate(files, "xprop_tb", log)

print("\n".join(line for line in output.splitlines() if "XPROP" in line))
if code != 0 or "XPROP PASS" not in output:
    sys.exit(f"xprop: FAIL ({log})")
print("xprop: PASS")
