#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist of pag and checks what comes out."""

import re
from pathlib import Path

from netlist_sim import FLOW_BUILD, MACRO_MODELS, ROOT, Failure, cell_models, no_verdict, parser, require, run, simulate

NAME = "scan_shift"
CHAINS = 48
TCK_CHAIN = 47

arguments = parser(NAME, __doc__)
arguments.add_argument("netlist", nargs="+", help="netlist of pag with its scan chains stitched")
arguments.add_argument("--chains", default=f"{FLOW_BUILD}/reports/scan_chains.rpt",
                       help="the flow's chain report: chain, flops, clock and last flop of each chain")
arguments.add_argument("--bench", default=str(ROOT / "tests/scan_shift_tb.sv"))
arguments.add_argument("--work", default=f"{FLOW_BUILD}/scan_shift", help="folder for models and logs")
arguments.add_argument("--timeout", type=float, default=900, help="seconds the simulation may take")
args = arguments.parse_args()


def read_chains(path):
    """Returns (length, clock, last flop) for each chain of the report."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0].isdigit() and words[1].isdigit():
            # The flow writes instance names with [ and ] escaped.
            chains[int(words[0])] = (int(words[1]), words[2], re.sub(r"\\(.)", r"\1", words[3]))
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path} does not give chains 0 to {CHAINS - 1} exactly once")
    for chain, (length, clock, _) in chains.items():
        expected = "tck" if chain == TCK_CHAIN else "clk"
        if length < 1:
            raise Failure(f"chain {chain} has no flops in {path}")
        if clock != expected:
            raise Failure(f"chain {chain} is on {clock} in {path}, not on {expected}")
    return [chains[chain] for chain in range(CHAINS)]


def read_flops(netlists):
    """Returns the scan flops (name to cell) and the other flops and latches of a flat netlist."""
    scan, plain = {}, {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for netlist in netlists:
        for cell, name in instance.findall(Path(netlist).read_text()):
            name = name.removeprefix("\\")
            if re.match(r"SDF[HL]", cell):
                scan[name] = cell
            elif re.match(r"(ASYNC_)?DFF|DHL|DLL", cell):
                plain[name] = cell
    return scan, plain


def check():
    require([args.chains, args.bench, *args.netlist])
    chains = read_chains(args.chains)
    scan, plain = read_flops(args.netlist)

    # Every flop but the reset synchronizer stages must be on a chain.
    total = sum(length for length, _, _ in chains)
    if total != len(scan):
        raise Failure(f"the report puts {total} flops on chains, the netlist has {len(scan)} scan flops")
    unscanned = sorted(name for name in plain if "rst_sync_q" not in name)
    if unscanned:
        raise Failure(f"{len(unscanned)} flop(s) off the chains that are no reset synchronizer stage, such as {unscanned[0]}")
    for chain, (_, _, last) in enumerate(chains):
        if last not in scan:
            raise Failure(f"the last flop of chain {chain}, {last}, is no scan flop of the netlist")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lengths = ", ".join(str(length) for length, _, _ in chains)
    names = ", ".join(f'"{last}"' for _, _, last in chains)
    taps = "".join(f"assign last_qn[{chain}] = dut.\\{last} .QN;\n" for chain, (_, _, last) in enumerate(chains))
    (work / "scan_chains.svh").write_text(
        f"localparam int LENGTH [{CHAINS}] = '{{{lengths}}};\n"
        f"localparam string LAST [{CHAINS}] = '{{{names}}};\n"
        f"wire [{CHAINS - 1}:0] last_qn;\n{taps}")

    files = cell_models(work / "models") + MACRO_MODELS + [*args.netlist, args.bench]
    log = work / "scan_shift.log"
    code, output = simulate([f"+incdir+{work.resolve()}"], files, "scan_shift_tb", log, args.timeout)

    results = [line for line in output.splitlines() if line.startswith("SCAN chain")]
    for line in results:
        if " wrong:" in line:
            print(line, flush=True)
    verdict = re.search(r"SCAN (PASS|FAIL): (.*)", output)
    if verdict and verdict[1] == "FAIL":
        raise Failure(f"{verdict[2]} ({log})")
    if code != 0 or not verdict or len(results) != CHAINS:
        raise no_verdict(code, output, log)
    shortest = min(length for length, _, _ in chains)
    longest = max(length for length, _, _ in chains)
    return f"{CHAINS} chains of {shortest} to {longest} flops ({total} in all), {verdict[2]}"


run(NAME, check)
