#!/usr/bin/env python3
"""Control outputs of pag after the shortest resets, in a four-state run of a netlist started from all X."""

import re
from pathlib import Path

from netlist_sim import FLOW_BUILD, MACRO_MODELS, ROOT, Failure, cell_models, no_verdict, parser, require, run, simulate

NAME = "xprop"

arguments = parser(NAME, __doc__)
arguments.add_argument("netlist", nargs="+", help="netlist of pag (synthesized, placed or final)")
arguments.add_argument("--bench", default=str(ROOT / "tests/xprop_tb.sv"))
arguments.add_argument("--work", default=f"{FLOW_BUILD}/xprop", help="folder for models and logs")
arguments.add_argument("--timeout", type=float, default=600, help="seconds the simulation may take")
args = arguments.parse_args()


def check():
    require([args.bench, *args.netlist])
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = cell_models(work / "models") + MACRO_MODELS + [*args.netlist, args.bench]
    log = work / "xprop.log"
    code, output = simulate([], files, "xprop_tb", log, args.timeout)

    for line in output.splitlines():
        if line.startswith("XPROP"):
            print(line, flush=True)
    verdict = re.search(r"XPROP (PASS|FAIL): (.*)", output)
    if verdict and verdict[1] == "FAIL":
        raise Failure(f"{verdict[2]} ({log})")
    if code != 0 or not verdict or "XPROP start:" not in output:
        raise no_verdict(code, output, log)
    return verdict[2]


run(NAME, check)
