#!/usr/bin/env python3
"""Holds a placed DEF of pag and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path
from lef_sizes import lef_sizes

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="placed (or later) DEF of pag")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
parser.add_argument("--flow-dir", default="flow", help="folder of the layout scripts and settings")
parser.add_argument("--utilization", nargs=2, type=float, default=[55.0, 70.0], metavar=("LEAST", "MOST"),
                    help="cells, taps and macros over the core, in percent")
parser.add_argument("--keepout", type=float, default=40.0, help="side of the south-east keep-out in um")
parser.add_argument("--chains", type=int, default=48)
parser.add_argument("--chain-length", type=int, default=600)
args = parser.parse_args()

failures = []


def check(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


# Cell and macro sizes from the kit's LEF files
sizes = lef_sizes(args.lef_dir)

text = Path(args.def_file).read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found[1] if found else ""


die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
die_w, die_h = die[2], die[3]

# Core: the extent of the rows
row_boxes = []
for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
    site, x, y, count, _, step, _ = found.groups()
    width, height = sizes.get(site, (0.054, 0.27))
    x, y = int(x) / units, int(y) / units
    row_boxes.append((x, y, x + int(count) * int(step) / units, y + height))
core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
        max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
core_area = (core[2] - core[0]) * (core[3] - core[1])

# Components: name, master, placed box and orientation
components = {}
for found in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
    name, master, rest = found.groups()
    place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if not place:
        components[name] = (master, None, None)
        continue
    x, y = int(place[2]) / units, int(place[3]) / units
    w, h = sizes.get(master, (0.0, 0.0))
    if place[4] in ("E", "W", "FE", "FW"):
        w, h = h, w
    components[name] = (master, (x, y, x + w, y + h), place[4])

unplaced = [name for name, (master, box, orient) in components.items() if box is None]
check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")

placed_area = sum((b[2] - b[0]) * (b[3] - b[1]) for m, b, o in components.values()
                  if b and not m.startswith(("FILLER", "DECAP")))
utilization = 100.0 * placed_area / core_area
check(args.utilization[0] <= utilization <= args.utilization[1],
      f"utilization {utilization:.1f}% within {args.utilization[0]:.0f} to {args.utilization[1]:.0f}%")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


keepout = (die_w - args.keepout, 0.0, die_w, args.keepout)
inside = [name for name, (m, b, o) in components.items() if b and overlaps(b, keepout)]
check(not inside, f"no cell or macro in the {args.keepout:.0f} um keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")

# Blockages over the keep-out: placement, and routing on M1 to M7 only
blockages = section("BLOCKAGES")
blocked_layers = set()
placement_blocked = False
for found in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages, re.S):
    box = [int(v) / units for v in found.groups()[2:]]
    covers = box[0] <= keepout[0] + 0.01 and box[1] <= keepout[1] + 0.01 and box[2] >= keepout[2] - 0.01 and box[3] >= keepout[3] - 0.01
    if found[2]:
        if covers:
            blocked_layers.add(found[2])
    elif covers:
        placement_blocked = True
signal_layers = {f"M{i}" for i in range(1, 8)}
check(placement_blocked, "placement blockage over the keep-out")
check(blocked_layers == signal_layers, f"routing blockage over the keep-out on M1 to M7 and nothing above ({' '.join(sorted(blocked_layers)) or 'none'})")

# Pins: side and layer
pins = {}
for found in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.S | re.M):
    name, net, rest = found.groups()
    use = re.search(r"\+ USE (\S+)", rest)
    layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
    pins[name] = (net, use[1] if use else "SIGNAL", layers, (int(place[1]) / units, int(place[2]) / units) if place else None)


def side(point):
    x, y = point
    gaps = {"west": x, "east": die_w - x, "south": y, "north": die_h - y}
    return min(gaps, key=gaps.get)


wrong = []
for name, (net, use, layers, point) in pins.items():
    if use in ("POWER", "GROUND"):
        continue
    if name.startswith(("hw_", "rb_", "st_")):
        want, allowed = "west", {"M4", "M6"}
    elif re.match(r"ch\d_", name):
        want, allowed = "east", {"M4", "M6"}
    else:
        want, allowed = "north", signal_layers
    if point is None or side(point) != want or not {layer[0] for layer in layers} <= allowed:
        wrong.append(name)
check(not wrong, f"signal pins on their edges and layers ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")

# Bumps: pad-sized M9 pins of the supply nets, none over the keep-out
bumps = [(name, layers) for name, (net, use, layers, point) in pins.items() if use in ("POWER", "GROUND")]
bad_bumps = []
for name, layers in bumps:
    point = pins[name][3]
    boxes = [(point[0] + int(x1) / units, point[1] + int(y1) / units, point[0] + int(x2) / units, point[1] + int(y2) / units)
             for layer, x1, y1, x2, y2 in layers]
    envelope = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    if {layer[0] for layer in layers} != {"M9"} or overlaps(envelope, keepout) or min(envelope[2] - envelope[0], envelope[3] - envelope[1]) < 10.0:
        bad_bumps.append(name)
check(bumps and not bad_bumps, f"{len(bumps)} bumps on M9, pad-sized, none over the keep-out ({len(bad_bumps)} wrong)")

# Banks: mirrored pairs whose pin edges face a shared channel of 14 to 15 um,
# in a row flush with the north or the south core edge
banks = sorted((b, o, n) for n, (m, b, o) in components.items() if m == "fakeram_256x128" and b)
faults = []
for box, orient, name in banks:
    if orient not in ("N", "FN"):
        faults.append(f"{name} is {orient}")
        continue
    if abs(box[3] - core[3]) > 0.01 and abs(box[1] - core[1]) > 0.01:
        faults.append(f"{name} is off the north and south core edges")
    if orient == "FN":
        partners = [b for b, o, n in banks if o == "N" and abs(b[1] - box[1]) < 0.01 and 14.0 <= b[0] - box[2] <= 15.0]
        if not partners:
            faults.append(f"{name} has no partner across a 14 to 15 um channel")
flipped = sum(1 for b, o, n in banks if o == "FN")
check(len(banks) == 24 and flipped == 12 and not faults,
      f"24 banks in mirrored pairs on 14 to 15 um channels at the core edges ({'; '.join(faults[:2]) or 'as planned'})")

# Scan chains, traced through the nets from scan_in[i] to scan_out[i]
net_pins = {}
pin_net = {}
for found in re.finditer(r"^\s*- (\S+)(.*?);", section("NETS"), re.S | re.M):
    net, rest = found.groups()
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", rest):
        net_pins.setdefault(net, []).append((instance, pin))
        pin_net[(instance, pin)] = net
scan_flops = {name for name, (m, b, o) in components.items() if m.startswith("SDFH")}
def scan_targets(net, port, depth=8):
    """Scan inputs and the scan output reached from net through buffers and inverters."""
    found = []
    for instance, pin in net_pins.get(net, []):
        if (instance, pin) == ("PIN", port) or (pin == "SI" and instance in scan_flops):
            found.append((instance, pin))
        elif pin == "A" and depth and components.get(instance, ("",))[0].startswith(("BUF", "INV", "HB")):
            found += scan_targets(pin_net.get((instance, "Y")), port, depth - 1)
    return found


lengths = []
seen = set()
broken = []
for i in range(args.chains):
    net = pin_net.get(("PIN", f"scan_in[{i}]"))
    length = 0
    while net is not None:
        targets = scan_targets(net, f"scan_out[{i}]")
        if targets == [("PIN", f"scan_out[{i}]")]:
            break
        if len(targets) != 1 or targets[0][0] in seen:
            net = None
            break
        seen.add(targets[0][0])
        length += 1
        net = pin_net.get((targets[0][0], "QN"))
    if net is None or length == 0:
        broken.append(i)
    lengths.append(length)
check(not broken, f"{args.chains} chains from scan_in[i] to scan_out[i] ({len(broken)} broken{': ' + str(broken[:5]) if broken else ''})")
check(max(lengths) <= args.chain_length, f"chains of {min(lengths)} to {max(lengths)} flops, at most {args.chain_length}")
check(len(seen) == len(scan_flops), f"every scan flop on a chain ({len(scan_flops) - len(seen)} left)")
scan_en_loads = len([p for p in net_pins.get(pin_net.get(("PIN", "scan_en")), []) if p[0] != "PIN"])
check(0 < scan_en_loads <= 64, f"scan_en drives a buffer tree ({scan_en_loads} loads on the port's net)")

# Supply wires: rails on M1 and M2, straps and collectors on M8 and M9; the
# layers between hold only the via stacks
supply_layers = set()
for found in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+) \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN|RING|COREWIRE) \( \S+ \S+ \) \(", section("SPECIALNETS")):
    supply_layers.add(found[1])
check(supply_layers <= {"M1", "M2", "M8", "M9"} and {"M8", "M9"} <= supply_layers,
      f"supply wires on M1, M2, M8 and M9 ({' '.join(sorted(supply_layers))})")

# Signal routing: the flow's settings and any wires of the DEF stay on M1 to M7
settings = []
for path in sorted(Path(args.flow_dir).glob("*.tcl")) + sorted(Path(args.flow_dir).glob("*.mk")):
    for found in re.finditer(r"(?:set_routing_layers\s+-signal|SIGNAL_LAYERS\s*\??=)\s*(M\d+)-(M\d+)", path.read_text()):
        settings.append((path.name, int(found[2][1:])))
routed = {int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d+) ", section("NETS"))}
check(settings and all(top <= 7 for name, top in settings) and all(layer <= 7 for layer in routed),
      f"signal routing on M1 to M7 (settings: {', '.join(f'{n} M{t}' for n, t in settings) or 'none found'})")

print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} of the checks failed")
sys.exit(1 if failures else 0)
