#!/usr/bin/env python3
"""Standard-cell power of the virus and the workload run by class, unit and register group, as reStructuredText tables."""

import argparse
import collections
import re
import statistics
import sys

# Clock-tree buffers: the tree builder's clkbuf_*, and the root and SRAM clock
# buffers that the clock-tree stage inserts itself, with the root's copies
# (clone_N_clk_root) that the clock-tree stage may add.
TREE = re.compile(r"(clkbuf_|clk_root\d|sram_clkbuf\d|clone_\d+_clk_root\d)")
REPAIR = re.compile(r"(rebuffer|load_slew|input|output)\d+$")
REGISTER = re.compile(r"(SDF|DFF)")
EMPTY = re.compile(r"(FILLER|TAPCELL|DECAP)")

CLASSES = ["clock-tree buffers", "clock gates", "registers", "logic", "hold buffers", "repair buffers"]

# A register that changes on fewer than one clock edge in this many holds its
# value, so all of its internal power is clock-pin power.
HOLDING = 1000


def read_power(path):
    """Per-instance power of a sign-off power check: name -> (cell, internal, switching, leakage) in W."""
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            sys.exit(f"power_breakdown: {path} is not a table of instance power")
        for line in table:
            name, cell, internal, switching, leakage = line.rstrip("\n").split("\t")[:5]
            if cell.startswith("fakeram") or EMPTY.match(cell):
                continue
            rows[name] = (cell, float(internal), float(switching), float(leakage))
    if not rows:
        sys.exit(f"power_breakdown: {path} holds no standard cells")
    return rows


def cell_class(name, cell):
    if TREE.match(name):
        return "clock-tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair buffers"
    return "logic"


def unit(name, cell):
    """Top-level instance of a cell; cells that the flow added at the top go by their kind."""
    found = re.match(r"(u_\w+(\[\d+\])?)[./]", name)
    if found:
        return found.group(1)
    kind = cell_class(name, cell)
    if kind in ("clock-tree buffers", "hold buffers", "repair buffers"):
        return kind
    return "top level"


def read_activity(path):
    """Transitions per second of every pin in a sign-off activity script."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) \S+\}')
    pins = {}
    with open(path) as script:
        for line in script:
            found = pattern.match(line)
            if found:
                pins[found.group(1).replace("\\", "")] = float(found.group(2))
    if "clk" not in pins:
        sys.exit(f"power_breakdown: {path} sets no activity on the clk port")
    return pins


def split_registers(rows, pins):
    """Clock-pin and data power of every register: name -> (clock, data, clocked share, changed share)."""
    rates = {}
    by_clock = collections.defaultdict(list)
    by_cell = collections.defaultdict(list)
    for name, (cell, internal, switching, leakage) in rows.items():
        if not REGISTER.match(cell):
            continue
        clock = pins.get(name + ".CLK", 0.0)
        changes = pins.get(name + ".QN", pins.get(name + ".Q", 0.0))
        rates[name] = (clock, changes)
        if clock > 0 and changes * 2 * HOLDING < clock:
            by_clock[cell, round(clock, -3)].append(internal / clock)
            by_cell[cell].append(internal / clock)
    if not by_cell:
        sys.exit("power_breakdown: no register holds its value, so the clock-pin energy is unknown")
    anyone = statistics.median(energy for energies in by_cell.values() for energy in energies)

    # Energy of a clock transition, from holding registers of the same cell on
    # the same clock, else of the same cell, else of any cell.
    frequency = pins["clk"] / 2
    split = {}
    for name, (clock, changes) in rates.items():
        cell, internal, switching, leakage = rows[name]
        if clock > 0 and changes * 2 * HOLDING < clock:
            pin = internal
        else:
            energies = by_clock.get((cell, round(clock, -3))) or by_cell.get(cell)
            pin = min(internal, clock * (statistics.median(energies) if energies else anyone))
        split[name] = (pin, internal + switching + leakage - pin, clock / 2 / frequency, changes / frequency)
    return split


def leaf_loads(path):
    """Sinks of every clock-tree buffer in a flat netlist: buffer -> instances on its output."""
    with open(path) as netlist:
        text = netlist.read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    driven = {}
    loads = collections.defaultdict(list)
    for found in instance.finditer(text):
        name = found.group(2).strip().lstrip("\\")
        for pin, net in connection.findall(found.group(3)):
            net = net.strip().lstrip("\\")
            if TREE.match(name) and pin == "Y":
                driven[net] = name
            elif pin in ("CLK", "clk", "A"):
                loads[net].append(name)
    if not driven:
        sys.exit(f"power_breakdown: {path} has no clock-tree buffers")
    return {buffer: loads[net] for net, buffer in driven.items()}


def group(name):
    """Register group: the register's name without bit and entry indices."""
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*", "", name))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def class_table(virus, workload):
    sums = {run: collections.defaultdict(lambda: [0, 0.0, 0.0]) for run in ("virus", "workload")}
    for run, rows in (("virus", virus), ("workload", workload)):
        for name, (cell, internal, switching, leakage) in rows.items():
            entry = sums[run][cell_class(name, cell)]
            entry[0] += 1
            entry[1] += internal + switching
            entry[2] += leakage
    lines = []
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for kind in CLASSES:
        v, w = sums["virus"][kind], sums["workload"][kind]
        lines.append([kind, f"{v[0]:,}", mw(v[1]), mw(w[1]), mw(v[1] + v[2] - w[1] - w[2]), mw(v[2]), mw(w[2])])
        total = [total[0] + v[0], total[1] + v[1], total[2] + w[1], total[3] + v[2], total[4] + w[2]]
    lines.append(["all standard cells", f"{total[0]:,}", mw(total[1]), mw(total[2]),
                  mw(total[1] + total[3] - total[2] - total[4]), mw(total[3]), mw(total[4])])
    header = ["class", "cells", "virus dynamic (mW)", "workload dynamic (mW)", "difference (mW)",
              "virus leakage (mW)", "workload leakage (mW)"]
    cells_virus = total[1] + total[3]
    cells_workload = total[2] + total[4]
    return (table("Standard-cell power by class", header, lines)
            + f"\nStandard cells in all: {mw(cells_virus)} mW under the virus, {mw(cells_workload)} mW under the workload, "
            + f"ratio {cells_virus / cells_workload:.3f}.\n")


def tree_part(name):
    """Part of the clock tree that a buffer belongs to, from the net names the tree builder gives."""
    if name.endswith("tck"):
        return "test clock tree"
    if name.startswith("sram_clkbuf"):
        return "SRAM clock buffers"
    if name.startswith("clk_root") or name.startswith("clone_") or name == "clkbuf_0_clk":
        return "root"
    level = "leaves" if name.startswith("clkbuf_leaf_") else "upper levels"
    if "clk_trunk" in name:
        return f"ungated trunk, {level}"
    owner = re.search(r"_(u_[a-z]+(?:_xbar)?)_", name)
    return f"behind the gates of {owner.group(1) if owner else 'other units'}, {level}"


def tree_table(virus, workload):
    sums = {run: collections.defaultdict(lambda: [0, 0.0]) for run in ("virus", "workload")}
    for run, rows in (("virus", virus), ("workload", workload)):
        for name, (cell, internal, switching, leakage) in rows.items():
            if TREE.match(name):
                entry = sums[run][tree_part(name)]
                entry[0] += 1
                entry[1] += internal + switching + leakage
    lines = [[part, f"{count:,}", mw(power), mw(sums["workload"][part][1])]
             for part, (count, power) in sorted(sums["virus"].items(), key=lambda item: -item[1][1])]
    return table("Clock-tree buffers by part of the tree", ["part", "buffers", "virus (mW)", "workload (mW)"], lines)


def unit_table(virus, workload, shown):
    sums = {run: collections.defaultdict(lambda: [0, 0.0, 0.0]) for run in ("virus", "workload")}
    for run, rows in (("virus", virus), ("workload", workload)):
        for name, (cell, internal, switching, leakage) in rows.items():
            entry = sums[run][unit(name, cell)]
            entry[0] += 1
            entry[1] += internal + switching + leakage
            if REGISTER.match(cell):
                entry[2] += internal + switching + leakage
    ranked = sorted(sums["virus"], key=lambda name: -sums["virus"][name][1])
    lines = []
    rest = [0, 0.0, 0.0, 0.0, 0.0]
    for position, name in enumerate(ranked):
        v, w = sums["virus"][name], sums["workload"][name]
        if position < shown:
            lines.append([name, f"{v[0]:,}", mw(v[1]), mw(w[1]), mw(v[1] - w[1]), mw(v[2]), mw(w[2])])
        else:
            rest = [rest[0] + v[0], rest[1] + v[1], rest[2] + w[1], rest[3] + v[2], rest[4] + w[2]]
    if len(ranked) > shown:
        lines.append([f"{len(ranked) - shown} other units", f"{rest[0]:,}", mw(rest[1]), mw(rest[2]),
                      mw(rest[1] - rest[2]), mw(rest[3]), mw(rest[4])])
    header = ["unit", "cells", "virus (mW)", "workload (mW)", "difference (mW)", "registers, virus (mW)",
              "registers, workload (mW)"]
    return table(f"Standard-cell power by unit, the largest {shown} under the virus", header, lines)


def register_tables(virus, workload, activity, loads, shown, selections):
    split = {"virus": split_registers(virus, activity[0]), "workload": split_registers(workload, activity[1])}
    leaf = {"virus": collections.defaultdict(float), "workload": collections.defaultdict(float)}
    if loads:
        for run, rows in (("virus", virus), ("workload", workload)):
            for buffer, sinks in loads.items():
                if buffer not in rows or not sinks:
                    continue
                cell, internal, switching, leakage = rows[buffer]
                for sink in sinks:
                    if sink in split[run]:
                        leaf[run][sink] += (internal + switching + leakage) / len(sinks)

    totals = []
    for run in ("virus", "workload"):
        clock = sum(value[0] for value in split[run].values())
        data = sum(value[1] for value in split[run].values())
        totals.append((clock, data, sum(leaf[run].values())))
    header = ["run", "registers", "clock pins (mW)", "data (mW)"] + (["leaf clock buffers (mW)"] if loads else [])
    lines = [[run, f"{len(split[run]):,}", mw(clock), mw(data)] + ([mw(share)] if loads else [])
             for run, (clock, data, share) in zip(("virus", "workload"), totals)]
    text = table("Register power split into clock pins and data", header, lines)

    groups = {run: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0]) for run in split}
    for run in split:
        for name, (pin, data, clocked, changed) in split[run].items():
            entry = groups[run][group(name)]
            entry[0] += 1
            entry[1] += pin
            entry[2] += data
            entry[3] += clocked
            entry[4] += changed
            entry[5] += leaf[run][name]
    ranked = sorted(groups["virus"], key=lambda name: -(groups["virus"][name][1] + groups["virus"][name][5]))
    header = ["register group", "flops", "clocked (V / W)", "changed (V / W)", "clock pins (V / W, uW)",
              "data (V / W, uW)"] + (["leaf buffers (V / W, uW)"] if loads else [])
    lines = []
    for name in ranked[:shown]:
        v, w = groups["virus"][name], groups["workload"][name]
        count = v[0]
        row = [f"``{name}``", f"{count:,}", f"{v[3] / count:.3f} / {w[3] / count:.3f}",
               f"{v[4] / count:.3f} / {w[4] / count:.3f}", f"{v[1] * 1e6:.0f} / {w[1] * 1e6:.0f}",
               f"{v[2] * 1e6:.0f} / {w[2] * 1e6:.0f}"]
        if loads:
            row.append(f"{v[5] * 1e6:.0f} / {w[5] * 1e6:.0f}")
        lines.append(row)
    text += "\n" + table(f"Register groups with the most clock power under the virus, the largest {shown}", header, lines)

    if selections:
        header = ["selection", "flops", "clocked (V / W)", "clock pins (V / W, mW)"] + (["leaf buffers (V / W, mW)"] if loads else [])
        lines = []
        for label, pattern in selections:
            chosen = [name for name in groups["virus"] if re.fullmatch(pattern, name)]
            if not chosen:
                sys.exit(f"power_breakdown: no register group matches {pattern}")
            v = [sum(groups["virus"][name][field] for name in chosen) for field in range(6)]
            w = [sum(groups["workload"][name][field] for name in chosen) for field in range(6)]
            row = [label, f"{v[0]:,}", f"{v[3] / v[0]:.3f} / {w[3] / w[0]:.3f}", f"{mw(v[1])} / {mw(w[1])}"]
            if loads:
                row.append(f"{mw(v[5])} / {mw(w[5])}")
            lines.append(row)
        text += "\n" + table("Selected register groups", header, lines)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("virus", help="instances.tsv of the power check on the virus")
    parser.add_argument("workload", help="instances.tsv of the power check on the workload")
    parser.add_argument("--activity", nargs=2, metavar=("VIRUS", "WORKLOAD"),
                        help="activity.tcl of both runs, for the register split")
    parser.add_argument("--netlist", help="the layout's flat netlist, for the leaf clock buffers of each register")
    parser.add_argument("--units", type=int, default=20, help="units shown")
    parser.add_argument("--groups", type=int, default=30, help="register groups shown")
    parser.add_argument("--select", action="append", default=[], metavar="LABEL=PATTERN",
                        help="sum of the register groups whose name matches PATTERN")
    args = parser.parse_args()

    selections = []
    for item in args.select:
        label, _, pattern = item.partition("=")
        if not pattern:
            parser.error(f"--select needs LABEL=PATTERN, not {item}")
        selections.append((label, pattern))
    if selections and not args.activity:
        parser.error("--select needs --activity")

    virus = read_power(args.virus)
    workload = read_power(args.workload)
    if virus.keys() != workload.keys():
        sys.exit("power_breakdown: the two tables list different instances, so they are not of one layout")

    print(class_table(virus, workload))
    print(unit_table(virus, workload, args.units))
    print(tree_table(virus, workload))
    if args.activity:
        activity = [read_activity(path) for path in args.activity]
        loads = leaf_loads(args.netlist) if args.netlist else None
        print(register_tables(virus, workload, activity, loads, args.groups, selections))
    else:
        print("The register split needs the activity of both runs (--activity); without it the tables above are all.")


if __name__ == "__main__":
    main()
