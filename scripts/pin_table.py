#!/usr/bin/env python3
"""Writes the outline, pin, bump and keep-out tables of the integration notes from the final DEF of pag."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path
from lef_sizes import lef_sizes

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="final DEF of pag (6_final.def)")
parser.add_argument("-o", "--output", default="doc/integration_pins.rst", help="reStructuredText include to write")
parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
parser.add_argument("--macro-lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/lef"))
args = parser.parse_args()

EDGES = ("west", "east", "north", "south")


def fail(text):
    print(f"pin_table: {text}", file=sys.stderr)
    sys.exit(1)


# Technology: default wire widths and the layers of each via
widths = {}
via_layers = {}
layer = via = None
for line in Path(args.tech_lef).read_text().splitlines():
    words = line.split()
    if words[:1] == ["LAYER"] and via is None and len(words) == 2:
        layer = words[1]
    elif words[:1] == ["WIDTH"] and layer:
        widths.setdefault(layer, float(words[1]))
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
        layer = None
    elif words[:1] == ["VIA"]:
        via = words[1]
        via_layers[via] = []
    elif via and words[:1] == ["LAYER"]:
        via_layers[via].append(words[1])
    elif via and words[:1] == ["END"]:
        via = None

# Macro sizes for the outline table
macro_sizes = lef_sizes(args.macro_lef_dir, "fakeram*.lef")

# DEF sections, read in one pass
units = None
die = None
section = None
pins = []
pin = None
blockages = []
macros = []
special = []
routed = []
net = None
with open(args.def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                units = float(words[3])
            elif head == "DIEAREA":
                die = [int(words[i]) / units for i in (2, 3, 6, 7)]
            elif head == "VIAS":
                section = "VIAS"
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = head
            continue
        if head == "END" and words[1:2] == [section]:
            section = None
            continue
        if section == "VIAS" and head == "-":
            layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            via_layers[words[1]] = list(layers[0]) if layers else sorted(set(re.findall(r"\+ RECT (\S+)", line)))
        elif section == "COMPONENTS" and head == "-" and words[2].startswith("fakeram"):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            macros.append((words[1], words[2], int(place[1]) / units, int(place[2]) / units, place[3]))
        elif section == "PINS":
            if head == "-":
                pin = {"name": words[1], "ports": []}
                found = re.search(r"\+ NET (\S+)", line)
                pin["net"] = found[1] if found else words[1]
                found = re.search(r"\+ DIRECTION (\S+)", line)
                pin["direction"] = found[1].lower() if found else ""
                found = re.search(r"\+ USE (\S+)", line)
                pin["use"] = found[1] if found else "SIGNAL"
                pins.append(pin)
            elif head == "+" and words[1] == "PORT":
                pin["ports"].append({"rects": []})
            elif head == "+" and words[1] == "LAYER":
                if not pin["ports"]:
                    pin["ports"].append({"rects": []})
                x1, y1, x2, y2 = (int(v) for v in (words[4], words[5], words[8], words[9]))
                pin["ports"][-1]["rects"].append((words[2], x1, y1, x2, y2))
            elif head == "+" and words[1] in ("PLACED", "FIXED", "COVER"):
                if words[6] != "N":
                    fail(f"pin {pin['name']} is placed {words[6]}; only N is read")
                x, y = int(words[3]), int(words[4])
                for port in pin["ports"]:
                    port.setdefault("origin", (x, y))
        elif section == "BLOCKAGES" and head == "-":
            kind = words[2] if words[1] == "LAYER" else words[1]
            found = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            blockages.append((kind, *(int(v) / units for v in found.groups())))
        elif section in ("SPECIALNETS", "NETS"):
            if head == "-":
                net = words[1]
                continue
            found = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+)(.*)", line)
            if not found:
                continue
            layer, rest = found.groups()
            if section == "SPECIALNETS":
                shape = re.match(r" (\d+) \+ SHAPE (\S+) (.*)", rest)
                if not shape:
                    continue
                width = int(shape[1]) / units
                special.append((net, layer, width, shape[2], shape[3]))
            else:
                routed.append((net, layer, rest))

if units is None or die is None:
    fail(f"{args.def_file} has no UNITS or DIEAREA")
die_w, die_h = die[2] - die[0], die[3] - die[1]
if die[0] or die[1]:
    fail("the die does not start at the origin")

# Keep-out: the placement blockage and the routing obstructions over it
placement = [b[1:] for b in blockages if b[0] == "PLACEMENT"]
if len(placement) != 1:
    fail(f"expected one placement blockage (the keep-out), found {len(placement)}")
keepout = placement[0]
obstructed = sorted({b[0] for b in blockages if b[0] != "PLACEMENT" and tuple(b[1:]) == keepout},
                    key=lambda name: int(name[1:]))


def inside(x1, y1, x2, y2):
    """Length or area of a box that lies strictly inside the keep-out, as the overlap box or None."""
    kx1, ky1, kx2, ky2 = keepout
    ox1, oy1, ox2, oy2 = max(x1, kx1), max(y1, ky1), min(x2, kx2), min(y2, ky2)
    if ox1 < ox2 and oy1 < oy2:
        return ox1, oy1, ox2, oy2
    return None


points = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
crossing = defaultdict(lambda: [0, 0.0])


def wire_path(net, layer, width, text):
    """Wire segments and vias of one routing statement, counted where they lie over the keep-out."""
    last = None
    for found in points.finditer(text):
        x = last[0] if found[1] == "*" else int(found[1]) / units
        y = last[1] if found[2] == "*" else int(found[2]) / units
        if last is not None:
            half = width / 2
            box = inside(min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
            if box:
                entry = crossing[(layer, net, "wire")]
                entry[0] += 1
                entry[1] += max(box[2] - box[0], box[3] - box[1])
        last = (x, y)
    tail = text[text.rfind(")") + 1:].split()
    if tail and tail[0] in via_layers and last is not None:
        if inside(last[0] - 0.01, last[1] - 0.01, last[0] + 0.01, last[1] + 0.01):
            cut = [name for name in via_layers[tail[0]] if name.startswith("V")]
            entry = crossing[(cut[0] if cut else tail[0], net, "via")]
            entry[0] += 1


for net, layer, width, kind, text in special:
    wire_path(net, layer, width, text)
for net, layer, text in routed:
    patch = re.match(r" \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", text)
    if patch:
        x, y, dx1, dy1, dx2, dy2 = (int(v) / units for v in patch.groups())
        if inside(x + dx1, y + dy1, x + dx2, y + dy2):
            crossing[(layer, "signal", "patch")][0] += 1
        continue
    wire_path("signal", layer, widths.get(layer, 0.0), text)


# Signal pins by edge
def edge_of(x1, y1, x2, y2):
    grain = 0.5 / units
    touching = [name for name, hit in zip(EDGES, (x1 < grain, x2 > die_w - grain, y2 > die_h - grain, y1 < grain)) if hit]
    return touching[0] if len(touching) == 1 else None


signals = defaultdict(list)
shapes = defaultdict(set)
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if len(pin["ports"]) != 1 or len(pin["ports"][0]["rects"]) != 1:
        fail(f"pin {pin['name']} has more than one shape")
    port = pin["ports"][0]
    layer, x1, y1, x2, y2 = port["rects"][0]
    ox, oy = port["origin"]
    box = tuple(v / units for v in (ox + x1, oy + y1, ox + x2, oy + y2))
    edge = edge_of(*box)
    if edge is None:
        fail(f"pin {pin['name']} does not touch exactly one edge of the die")
    along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
    found = re.match(r"(.*)\[(\d+)\]$", pin["name"])
    base, index = (found[1], int(found[2])) if found else (pin["name"], None)
    signals[(edge, base)].append((index, layer, along, pin["direction"]))
    width, depth = (box[3] - box[1], box[2] - box[0]) if edge in ("west", "east") else (box[2] - box[0], box[3] - box[1])
    shapes[layer].add((round(width, 3), round(depth, 3)))

# Bumps: pads of the supply nets, one port each
bumps = []
for pin in pins:
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    for port in pin["ports"]:
        ox, oy = port["origin"]
        boxes = [tuple(v / units for v in (ox + x1, oy + y1, ox + x2, oy + y2)) for _, x1, y1, x2, y2 in port["rects"]]
        layers = sorted({rect[0] for rect in port["rects"]})
        x1 = min(b[0] for b in boxes)
        x2 = max(b[2] for b in boxes)
        y1 = min(b[1] for b in boxes)
        y2 = max(b[3] for b in boxes)
        bumps.append({"net": pin["net"], "x": (x1 + x2) / 2, "y": (y1 + y2) / 2, "layers": layers, "boxes": boxes})


# Tables
def list_table(header, rows, widths_hint=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths_hint:
        lines.append("   :widths: " + " ".join(str(w) for w in widths_hint))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def um(value):
    return f"{value:.3f}"


def block(name, lines):
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


out = [f".. Generated by scripts/pin_table.py (make pin-table) from {Path(args.def_file).name}; edit the script, not this file.", ""]

# Outline
macro_rows = []
for name, master, x, y, orient in sorted(macros, key=lambda m: (m[1], m[0])):
    w, h = macro_sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    macro_rows.append((name, master, x, y, x + w, y + h, orient))
rows = [["die", f"({um(0)}, {um(0)})", f"({um(die_w)}, {um(die_h)})", f"{um(die_w)} x {um(die_h)}"],
        ["keep-out", f"({um(keepout[0])}, {um(keepout[1])})", f"({um(keepout[2])}, {um(keepout[3])})",
         f"{um(keepout[2] - keepout[0])} x {um(keepout[3] - keepout[1])}"]]
out += block("outline", list_table(["box", "lower left (um)", "upper right (um)", "size (um)"], rows))

# Macros, grouped by master
groups = defaultdict(list)
for row in macro_rows:
    groups[row[1]].append(row)
rows = []
for master, members in sorted(groups.items()):
    orients = sorted({m[6] for m in members})
    rows.append([f"``{master}``", str(len(members)), f"{um(min(m[2] for m in members))} to {um(max(m[4] for m in members))}",
                 f"{um(min(m[3] for m in members))} to {um(max(m[5] for m in members))}", ", ".join(orients)])
out += block("macros", list_table(["macro", "count", "x (um)", "y (um)", "orientations"], rows))

# Signal pins, one table an edge
for edge in EDGES:
    entries = [(base, bits) for (where, base), bits in signals.items() if where == edge]
    if not entries:
        continue
    rows = []
    for base, bits in sorted(entries, key=lambda e: (min(b[2] for b in e[1]), e[0])):
        indices = [b[0] for b in bits if b[0] is not None]
        name = f"``{base}[{max(indices)}:{min(indices)}]``" if indices else f"``{base}``"
        layers = defaultdict(int)
        for bit in bits:
            layers[bit[1]] += 1
        layer_text = ", ".join(f"{layer} ({count})" if len(layers) > 1 else layer for layer, count in sorted(layers.items()))
        low = min(b[2] for b in bits)
        high = max(b[2] for b in bits)
        position = um(low) if len(bits) == 1 else f"{um(low)} to {um(high)}"
        directions = sorted({b[3] for b in bits})
        rows.append([name, "/".join(directions), str(len(bits)), layer_text, position])
    axis = "y" if edge in ("west", "east") else "x"
    count = sum(len(bits) for _, bits in entries)
    out += block(f"{edge} pins", [f"{edge.capitalize()} edge, {count} pins:", ""] +
                 list_table(["port", "direction", "pins", "layer", f"{axis} (um)"], rows, [30, 14, 8, 20, 28]))

text = ", ".join(f"{layer} {w:.3f} x {d:.3f} um" for layer, sizes in sorted(shapes.items()) for w, d in sorted(sizes))
out += block("pin shapes", [f"Pin shapes (width along the edge x depth into the block): {text}.", ""])

# Bump grid, north row first. A pad is drawn only on the straps of its own
# net, so its shapes sit off the bump centre by half a strap step, to the
# west for one net and to the east for the other; with the nets alternating
# down every column, the column's centre lies midway between the two.
columns = []
for x in sorted(b["x"] for b in bumps):
    if columns and x - columns[-1][-1] < 5.0:
        columns[-1].append(x)
    else:
        columns.append([x])
column_of = {}
for members in columns:
    centre = round((min(members) + max(members)) / 2, 3)
    for x in members:
        column_of[x] = centre
centres = sorted(set(column_of.values()))
rows_y = sorted({round(b["y"], 3) for b in bumps}, reverse=True)
pitch_x = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
pitch_y = sorted({round(a - b, 3) for a, b in zip(rows_y, rows_y[1:])})
at = {(column_of[b["x"]], round(b["y"], 3)): b["net"] for b in bumps}
rows = [[f"y = {um(y)}"] + [at.get((x, y), "withheld") for x in centres] for y in rows_y]
out += block("bumps", list_table(["bump centre"] + [f"x = {um(x)}" for x in centres], rows))
pad = bumps[0]
pad_w = max(b[2] for b in pad["boxes"]) - min(b[0] for b in pad["boxes"])
pad_h = max(b[3] for b in pad["boxes"]) - min(b[1] for b in pad["boxes"])
strap_w = sorted({round(b[2] - b[0], 3) for bump in bumps for b in bump["boxes"]})
count = defaultdict(int)
for bump in bumps:
    count[bump["net"]] += 1
nets = ", ".join(f"{n} {net}" for net, n in sorted(count.items()))
out += block("bump notes", [
    f"Bumps: {nets}, on a pitch of {', '.join(um(p) for p in pitch_x)} um across and "
    f"{', '.join(um(p) for p in pitch_y)} um up. Each pad is drawn as {len(pad['boxes'])} rectangles of "
    f"{', '.join(um(w) for w in strap_w)} x {um(pad_h)} um on {', '.join(pad['layers'])}, over the straps of its "
    f"own net ({um(pad_w)} um across).", ""])

# Keep-out crossings
rows = []
for (layer, net, kind), (number, length) in sorted(crossing.items()):
    rows.append([layer, net, kind, str(number), f"{length:.1f}" if kind == "wire" else ""])
if not rows:
    rows.append(["none", "", "", "0", ""])
layers = sorted({key[0] for key in crossing})
signal_shapes = sum(v[0] for key, v in crossing.items() if key[1] == "signal")
out += block("keep-out", [
    f"The keep-out spans ({um(keepout[0])}, {um(keepout[1])}) to ({um(keepout[2])}, {um(keepout[3])}) um. "
    f"Obstructed over it: placement and {', '.join(obstructed)}. The block has "
    f"{sum(v[0] for v in crossing.values())} shapes over it, on {', '.join(layers) if layers else 'no layer'}, "
    f"{signal_shapes} of them on signal nets.", ""] +
    list_table(["layer", "net", "kind", "shapes", "length inside (um)"], rows))

Path(args.output).write_text("\n".join(out))
print(f"pin_table: wrote {args.output}: {sum(len(b) for b in signals.values())} signal pins, {len(bumps)} bumps, "
      f"{sum(v[0] for v in crossing.values())} shapes over the keep-out")
