#!/usr/bin/env python3
"""Draws the static drop of both rails over pag from sign-off's voltage files, with the macros, bumps and keep-out."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path
from lef_sizes import lef_sizes

import klayout.db as db
import klayout.lay as lay
import numpy as np

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("ir_dir", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def", help="the DEF that sign-off judged")
parser.add_argument("--macro-lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/lef"))
parser.add_argument("--title", default="", help="workload and run, printed above the maps")
parser.add_argument("--supply", type=float, default=0.7, help="rail voltage of the analysis (V)")
parser.add_argument("--limit-pct", type=float, default=2.4, help="drop limit in percent of the supply; the scale ends there")
parser.add_argument("--bin", type=float, default=1.0, help="side of a map square (um); each shows its worst point")
parser.add_argument("--pixels", type=float, default=2.0, help="pixels an um")
parser.add_argument("-o", "--output", required=True, help="PNG to write")
args = parser.parse_args()

LEVELS = 16
ANCHORS = [(0.0, (48, 18, 59)), (0.2, (65, 105, 225)), (0.4, (30, 200, 190)), (0.6, (140, 230, 60)),
           (0.8, (250, 190, 40)), (1.0, (200, 30, 20))]


def fail(text):
    print(f"drop_map: {text}", file=sys.stderr)
    sys.exit(1)


def colour(share):
    for (low, c1), (high, c2) in zip(ANCHORS, ANCHORS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(c1, c2))
    return ANCHORS[-1][1]


def rgb(value):
    return (value[0] << 16) | (value[1] << 8) | value[2]


# Layout of the block: die, keep-out, macros and bump pads, from the DEF
macro_sizes = lef_sizes(args.macro_lef_dir, "fakeram*.lef")

units = die = keepout = None
macros = {}
pads = {"VDD": [], "VSS": []}
section = None
pad_net = None
origin_boxes = []
with open(args.def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[i]) / units for i in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            if section == "BLOCKAGES":
                break
            section = None
        elif words[0] in ("SPECIALNETS", "NETS"):
            break
        elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fakeram"):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            w, h = macro_sizes.get(words[2], (0.0, 0.0))
            if place[3] in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = int(place[1]) / units, int(place[2]) / units
            macros[words[1]] = (x, y, x + w, y + h)
        elif section == "PINS":
            if words[0] == "-":
                found = re.search(r"\+ NET (\S+)", line)
                pad_net = found[1] if found and found[1] in pads and "+ USE SIGNAL" not in line else None
                origin_boxes = []
            elif pad_net and words[:2] == ["+", "LAYER"]:
                origin_boxes.append([int(words[i]) for i in (4, 5, 8, 9)])
            elif pad_net and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                ox, oy = int(words[3]), int(words[4])
                boxes = [(ox + b[0], oy + b[1], ox + b[2], oy + b[3]) for b in origin_boxes]
                pads[pad_net].append(tuple(v / units for v in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                              max(b[2] for b in boxes), max(b[3] for b in boxes))))
                origin_boxes = []
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
            found = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            keepout = [int(v) / units for v in found.groups()]
if die is None or keepout is None or not macros:
    fail(f"{args.def_file} lacks the die, the keep-out or the macros")
die_w, die_h = die[2], die[3]


# Drop at every instance: a rail's drop is its distance from the ideal rail
def read_rail(net):
    path = Path(args.ir_dir) / f"{net}.voltage.csv"
    if not path.exists():
        fail(f"{path} does not exist")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    volts = np.array(volts)
    drop = (args.supply - volts if net == "VDD" else volts) * 1000.0
    return names, np.array(xs), np.array(ys), drop


limit_mv = args.supply * args.limit_pct * 10.0
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop")
gap = 24.0
title_h = 22.0
legend_h = 34.0
generator = db.TextGenerator.default_generator()
level_layers = [layout.layer(100 + level, 0) for level in range(LEVELS + 1)]
macro_layer = layout.layer(2, 0)
keepout_layer = layout.layer(3, 0)
pad_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)
worst_layer = layout.layer(6, 0)
die_layer = layout.layer(7, 0)


def box(x1, y1, x2, y2):
    return db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000))


def write(text, x, y, size):
    region = generator.text(text, layout.dbu, size).moved(round(x * 1000), round(y * 1000))
    top.shapes(text_layer).insert(region)


def level_of(drop_mv):
    return min(LEVELS, int(drop_mv / limit_mv * LEVELS)) if drop_mv < limit_mv else LEVELS


summary = []
for panel, net in enumerate(("VDD", "VSS")):
    names, xs, ys, drop = read_rail(net)
    offset = panel * (die_w + gap)
    is_macro = np.array(["u_macro" in name or name.replace("\\", "") in macros for name in names])

    # Worst point of each map square, cells only; macros take their own value
    columns = int(np.ceil(die_w / args.bin))
    rows = int(np.ceil(die_h / args.bin))
    grid = np.full(columns * rows, -1.0)
    cells = ~is_macro
    index = (np.minimum((ys[cells] / args.bin).astype(int), rows - 1) * columns
             + np.minimum((xs[cells] / args.bin).astype(int), columns - 1))
    np.maximum.at(grid, index, drop[cells])
    regions = [db.Region() for _ in range(LEVELS + 1)]
    for square in np.nonzero(grid >= 0)[0]:
        row, column = divmod(int(square), columns)
        regions[level_of(grid[square])].insert(
            box(offset + column * args.bin, row * args.bin, offset + (column + 1) * args.bin, (row + 1) * args.bin))
    by_name = {name.replace("\\", ""): value for name, value, flag in zip(names, drop, is_macro) if flag}
    for name, (x1, y1, x2, y2) in macros.items():
        value = by_name.get(name.replace("\\", ""))
        if value is not None:
            regions[level_of(value)].insert(box(offset + x1, y1, offset + x2, y2))
    for level, region in enumerate(regions):
        top.shapes(level_layers[level]).insert(region.merged())

    # Macros, pads of the rail's own net and the keep-out
    for x1, y1, x2, y2 in macros.values():
        top.shapes(macro_layer).insert(box(offset + x1, y1, offset + x2, y2))
    for x1, y1, x2, y2 in pads[net]:
        top.shapes(pad_layer).insert(box(offset + x1, y1, offset + x2, y2))
    top.shapes(keepout_layer).insert(box(offset + keepout[0], keepout[1], offset + keepout[2], keepout[3]))
    top.shapes(die_layer).insert(box(offset, 0, offset + die_w, die_h))

    # Worst point, marked and named
    worst = int(np.argmax(drop))
    wx, wy = xs[worst] + offset, ys[worst]
    for radius in (6.0, 4.5):
        top.shapes(worst_layer).insert(db.Polygon.ellipse(box(wx - radius, wy - radius, wx + radius, wy + radius), 48))
    name = names[worst].replace("\\", "")
    percent = drop[worst] / (args.supply * 1000.0) * 100.0
    write(f"{net}: worst {drop[worst]:.1f} mV ({percent:.2f}%) at {name}", offset, die_h + 4, 6.5)
    summary.append(f"{net} worst {drop[worst]:.2f} mV ({percent:.2f}%) at {name} ({xs[worst]:.1f}, {ys[worst]:.1f}), "
                   f"mean {drop.mean():.2f} mV")

    # Worst drop near the keep-out, for the notes
    near = ((xs > keepout[0] - 20) & (ys < keepout[3] + 20))
    if near.any():
        summary.append(f"{net} worst within 20 um of the keep-out {drop[near].max():.2f} mV")

# Scale, from no drop to the limit
if args.title:
    write(args.title, 0, die_h + 13, 7.5)
bar_w = die_w
step = bar_w / (LEVELS + 1)
for level in range(LEVELS + 1):
    top.shapes(level_layers[level]).insert(box(level * step, -legend_h + 14, (level + 1) * step, -legend_h + 22))
for share in (0.0, 0.25, 0.5, 0.75, 1.0):
    x = share * LEVELS * step
    write(f"{share * limit_mv:.1f}", x, -legend_h + 5, 5.5)
write(f"mV of drop; the last square is at and over the limit ({args.limit_pct}% of {args.supply} V)",
      bar_w + gap, -legend_h + 15, 5.5)
write("white: macros; black: bump pads of the rail's net; dashed: keep-out; rings: worst point",
      bar_w + gap, -legend_h + 5, 5.5)

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.show_layout(layout, False)
view.clear_layers()


def show(layer_index, fill, frame, dither, width=1, line=0):
    props = lay.LayerProperties()
    info = layout.get_info(layer_index)
    props.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = width
    props.line_style = line
    view.insert_layer(view.end_layers(), props)


for level in range(LEVELS + 1):
    tone = rgb(colour(level / LEVELS))
    show(level_layers[level], tone, tone, 0)
show(macro_layer, 0xffffff, 0xffffff, 1, 1)
show(die_layer, 0x404040, 0x404040, 1, 1)
show(pad_layer, 0x000000, 0x000000, 1, 1)
show(keepout_layer, 0x000000, 0x000000, 1, 2, 4)
show(worst_layer, 0xffffff, 0x000000, 1, 2)
show(text_layer, 0x000000, 0x000000, 0)
view.max_hier()
canvas = db.DBox(-6, -legend_h - 2, 2 * die_w + gap + 6, die_h + title_h + 2)
width = round(canvas.width() * args.pixels)
height = round(canvas.height() * args.pixels)
view.save_image_with_options(args.output, width, height, 0, 1, 0, canvas, False)
print(f"drop_map: wrote {args.output} ({width} x {height}, {os.path.getsize(args.output) // 1024} KB)")
for line in summary:
    print("drop_map: " + line)
