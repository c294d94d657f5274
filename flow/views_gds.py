# Read-back of the hand-off GDS in KLayout, against the abstract
#
# Run as: klayout -zz -r flow/views_gds.py -rd gds=pag.gds -rd lef=pag.lef
import re
import sys

import pya


def fail(text):
    print(f"views: FAIL {text}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "pag":
    fail(f"the GDS has the top cells {[cell.name for cell in tops]}, not pag alone")
top = tops[0]

# Outline and pins of the abstract
text = open(lef).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
pins = dict(re.findall(r"^\s*PIN (\S+)\n\s*DIRECTION \S+ ;\n\s*USE (\S+) ;", text, re.M))
signals = {name for name, use in pins.items() if use == "SIGNAL"}
ports = len(re.findall(r"^\s*PORT\s*$", text, re.M))

box = top.dbbox()
width, height = float(size[1]), float(size[2])
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    fail(f"the GDS spans {box}, the abstract 0 0 {width} {height}")

# Merged: every standard cell carries its drawn layout; the SRAMs are the
# kit's abstract macros and stay empty
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty())
drawn = len(list(top.called_cells())) - len(empty)
if any(not name.startswith("fakeram") for name in empty):
    fail(f"cells without layout: {' '.join(name for name in empty if not name.startswith('fakeram'))}")

# Pin labels
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        labels.setdefault(shape.text_string, set()).add(f"{info.layer}/{info.datatype}")
missing = sorted(signals - set(labels))
if missing:
    fail(f"{len(missing)} signal pins of the abstract have no label, first {missing[0]}")
supply = sorted(name for name in labels if name not in signals)
if len(labels) != ports:
    fail(f"{len(labels)} labels in the GDS against {ports} pin ports in the abstract")
print(f"views: pag.gds {box.width():.3f} x {box.height():.3f} um as in pag.lef; {drawn} cells drawn, "
      f"{' and '.join(empty)} empty (the kit's abstract macros)")
print(f"views: pag.gds {len(labels)} pin labels: the {len(signals)} signal pins, and {len(supply)} supply pads "
      f"labelled by bump ({supply[0]} to {supply[-1]})")
