#!/usr/bin/env python3
"""The routed design's reports held to CI's gates: router markers, unrouted nets and opens, slack, macros and supply pins."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"check_routed: FAIL, {message}")


def read_lines(path):
    try:
        with open(path) as report:
            return report.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# Router markers
# The router's check writes three lines a marker: the type, its sources and
# its box. An empty report means no marker.
def markers(paths):
    total = 0
    for path in paths:
        kinds = {}
        for number, line in enumerate(read_lines(path), 1):
            kind = re.fullmatch(r"violation type: (.+)", line)
            if kind:
                kinds[kind.group(1)] = kinds.get(kind.group(1), 0) + 1
            elif re.fullmatch(r"\s+(srcs:.*|bbox = .* on Layer \S+)", line) or not line.strip():
                continue
            else:
                fail(f"{path}:{number}: cannot parse '{line}'")
        count = sum(kinds.values())
        listed = ", ".join(f"{n} {kind}" for kind, n in sorted(kinds.items()))
        print(f"check_routed: {path}: {count} router markers" + (f" ({listed})" if listed else ""))
        total += count
    if total:
        fail(f"{total} router markers")
    print("check_routed: PASS, no router marker")


# Unrouted nets and opens
# The finishing stage writes the count of unrouted nets, one line for each,
# and the count of wiring faults (opens, dead ends and loops).
def wiring(path):
    unrouted = None
    names = []
    faults = None
    for number, line in enumerate(read_lines(path), 1):
        count = re.fullmatch(r"unrouted nets: (\d+)", line)
        name = re.fullmatch(r"unrouted: (\S+)", line)
        fault = re.fullmatch(r"wiring faults: (\S+)", line)
        if count and unrouted is None:
            unrouted = int(count.group(1))
        elif name:
            names.append(name.group(1))
        elif fault and faults is None:
            faults = fault.group(1)
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if unrouted is None or faults is None:
        fail(f"{path} lacks the unrouted-net count or the wiring-fault count")
    if unrouted != len(names):
        fail(f"{path} counts {unrouted} unrouted nets but names {len(names)}")
    if not faults.isdigit():
        fail(f"{path}: the wiring was not checked (wiring faults: {faults})")
    print(f"check_routed: {unrouted} unrouted nets, {faults} wiring faults")
    for name in names[:10]:
        print(f"check_routed: unrouted {name}")
    if unrouted or int(faults):
        fail(f"{unrouted} unrouted nets and {faults} wiring faults")
    print("check_routed: PASS, every net routed and no open")


# Slack of each scene on the extracted wires
def slack(path, modes, corners):
    lines = read_lines(path)
    if not lines or lines[0].split() != ["scene", "setup_ps", "hold_ps"]:
        fail(f"{path} does not begin with the header 'scene setup_ps hold_ps'")
    scenes = {}
    for number, line in enumerate(lines[1:], 2):
        row = re.fullmatch(r"(\w+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)", line.strip())
        if not row or row.group(1) in scenes:
            fail(f"{path}:{number}: cannot parse '{line}'")
        scenes[row.group(1)] = (row.group(2), row.group(3))
    missing = [f"{mode}_{corner}" for mode in modes for corner in corners if f"{mode}_{corner}" not in scenes]
    if missing:
        fail(f"{path} has no slack for {', '.join(missing)}")
    negative = []
    for scene, (setup, hold) in scenes.items():
        print(f"check_routed: {scene:14} setup {setup:>10} ps  hold {hold:>10} ps")
        # A sign alone marks a miss that rounds to -0.00
        if setup.startswith("-"):
            negative.append(f"{scene} setup {setup} ps")
        if hold.startswith("-"):
            negative.append(f"{scene} hold {hold} ps")
    if negative:
        fail("negative slack: " + ", ".join(negative))
    print(f"check_routed: PASS, no negative slack in {len(scenes)} scenes")


# Macros and supply pins
# The finishing stage writes one line for each illegal macro and for up to 50
# unconnected supply pins, each under its count.
def structure(path, macro_count):
    counts = {}
    illegal = []
    unconnected = []
    for number, line in enumerate(read_lines(path), 1):
        count = re.fullmatch(r"(macros|illegal macros|supply pins|unconnected supply pins): (\d+)", line)
        fault = re.fullmatch(r"(illegal|unconnected): (.+)", line)
        if count and count.group(1) not in counts:
            counts[count.group(1)] = int(count.group(2))
        elif fault:
            (illegal if fault.group(1) == "illegal" else unconnected).append(fault.group(2))
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    missing = [name for name in ("macros", "illegal macros", "supply pins", "unconnected supply pins") if name not in counts]
    if missing:
        fail(f"{path} lacks the counts of {', '.join(missing)}")
    if counts["illegal macros"] != len(illegal) or len(unconnected) != min(counts["unconnected supply pins"], 50):
        fail(f"{path}: the counts do not match the lines that it lists")
    print(f"check_routed: {counts['macros']} macros, {counts['illegal macros']} illegal; "
          f"{counts['supply pins']} supply pins, {counts['unconnected supply pins']} unconnected")
    for text in illegal[:10] + unconnected[:10]:
        print(f"check_routed: {text}")
    if counts["macros"] != macro_count:
        fail(f"{counts['macros']} macros where the design has {macro_count}")
    if not counts["supply pins"]:
        fail("no supply pin was found")
    if illegal or counts["unconnected supply pins"]:
        fail(f"{len(illegal)} illegal macros and {counts['unconnected supply pins']} unconnected supply pins")
    print("check_routed: PASS, every macro legal and every supply pin connected")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gate", choices=["markers", "wiring", "slack", "structure"])
parser.add_argument("reports", nargs="+")
parser.add_argument("--modes", default="func,shift,mbist", help="modes that the slack report must hold")
parser.add_argument("--corners", default="slow,fast", help="corners that the slack report must hold")
parser.add_argument("--macros", type=int, default=26, help="macros that the design holds")
args = parser.parse_args()

if args.gate == "markers":
    markers(args.reports)
elif len(args.reports) != 1:
    fail(f"{args.gate} takes one report")
elif args.gate == "wiring":
    wiring(args.reports[0])
elif args.gate == "structure":
    structure(args.reports[0], args.macros)
else:
    slack(args.reports[0], args.modes.split(","), args.corners.split(","))
