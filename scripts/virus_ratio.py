#!/usr/bin/env python3
"""Standard-cell power of the power virus against the sustained workload, from two sign-off reports."""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("virus", help="report.json of the sign-off run on the power virus")
parser.add_argument("workload", help="report.json of the sign-off run on the sustained workload")
parser.add_argument("--least", type=float, default=1.3, help="smallest ratio of virus to workload")
args = parser.parse_args()


def cell_power(path):
    """Total power less the macros', in mW."""
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit(f"virus_ratio: {path} has no power_mw and macro_power_mw figures")
    cells = figures["power_mw"] - figures["macro_power_mw"]
    if cells <= 0:
        sys.exit(f"virus_ratio: {path} gives no standard-cell power ({cells} mW)")
    return cells


virus = cell_power(args.virus)
workload = cell_power(args.workload)
ratio = virus / workload
print(f"virus_ratio: standard cells {virus:.3f} mW under the virus, {workload:.3f} mW under the workload, ratio {ratio:.3f}")
if ratio < args.least:
    sys.exit(f"virus_ratio: FAIL, the virus draws less than {args.least:g} times the workload's cell power")
print(f"virus_ratio: PASS (at least {args.least:g})")
