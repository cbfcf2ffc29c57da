# ===========================================================================
# route_fault_map.py  Detailed-route faults over the weight block
# ===========================================================================

import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: route_fault_map.py ODB DRC_REPORT PNG [X0 Y0 X1 Y1] [WIDTH] [TITLE]")

odb_file, report_file, png_file = sys.argv[1:4]
window = [float(value) for value in sys.argv[4:8]] if len(sys.argv) >= 8 else [30.0, 130.0, 2500.0, 420.0]
width = int(sys.argv[8]) if len(sys.argv) > 8 else 2400
title = sys.argv[9] if len(sys.argv) > 9 else ""
here = os.path.dirname(os.path.abspath(__file__))

# Boxes from the database
boxes_file = tempfile.mktemp(suffix=".boxes")
env = dict(os.environ, PICTURE_DB=odb_file, PICTURE_BOXES=boxes_file)
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(here, "route_fault_boxes.tcl")],
               env=env, check=True, capture_output=True, timeout=900)
with open(boxes_file) as handle:
    boxes = [line.split() for line in handle if line.strip()]
os.unlink(boxes_file)
if not boxes or boxes[0][0] != "die":
    sys.exit("route_fault_map: no die area in the database")
if not any(kind == "sram" for kind, *_ in boxes):
    sys.exit("route_fault_map: no SRAM in the database")

# Faults from the router's report
pattern = re.compile(r"violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                     r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)\n")
with open(report_file) as handle:
    text = handle.read()
faults = pattern.findall(text)
if len(faults) != text.count("violation type:"):
    sys.exit(f"route_fault_map: read {len(faults)} of {text.count('violation type:')} faults")

# Drawing, one layer a kind
colours = {"window": 0x000000, "sram": 0xb0b0b0, "Metal5": 0x70a0e0, "TopMetal1": 0xe0c070,
           "pin": 0x208020, "Metal2": 0xff00ff, "Metal3": 0x00c0c0, "Metal4": 0xe00000,
           "Via4": 0x800080, "Metal5 fault": 0x0000ff, "TopMetal1 fault": 0xff8000, "other": 0x000000,
           "title": 0x000000}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("faults")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}
x0, y0, x1, y1 = window
frame = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
top.shapes(layers["window"]).insert(db.DPath(frame, 0.5))
if title:
    text = db.DText(title, db.DTrans(db.DVector(x0, y1 + 0.02 * (y1 - y0))))
    text.size = 0.035 * (y1 - y0)
    text.valign = db.VAlign.VAlignBottom
    top.shapes(layers["title"]).insert(text)
for kind, *coordinates in boxes[1:]:
    bx0, by0, bx1, by1 = (float(value) for value in coordinates)
    if bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1:
        continue
    bx0, by0, bx1, by1 = max(bx0, x0), max(by0, y0), min(bx1, x1), min(by1, y1)
    if kind == "pin":
        # Pins are 0.26 um squares, drawn as ticks that show at this scale.
        middle = (bx0 + bx1) / 2
        bx0, bx1 = middle - 0.3, middle + 0.3
        by0, by1 = (by0 - 1.5, by1) if by0 < 280 else (by0, by1 + 1.5)
    top.shapes(layers[kind]).insert(db.DBox(bx0, by0, bx1, by1))
counts = {}
for kind_name, sources, fx0, fy0, fx1, fy1, layer in faults:
    fx0, fy0, fx1, fy1 = float(fx0), float(fy0), float(fx1), float(fy1)
    kind = {"Metal5": "Metal5 fault", "TopMetal1": "TopMetal1 fault"}.get(layer, layer)
    kind = kind if kind in colours else "other"
    counts[kind] = counts.get(kind, 0) + 1
    middle_x, middle_y = (fx0 + fx1) / 2, (fy0 + fy1) / 2
    # Faults are drawn as 3 um marks at least.
    half = 1.5
    top.shapes(layers[kind]).insert(db.DBox(min(fx0, middle_x - half), min(fy0, middle_y - half),
                                            max(fx1, middle_x + half), max(fy1, middle_y + half)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.show_layout(layout, False)
for kind, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colours).index(kind) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if kind not in ("sram", "Metal5", "TopMetal1") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
top_margin = 0.08 * (y1 - y0) if title else 0.0
view.zoom_box(db.DBox(x0, y0, x1, y1 + top_margin))
height = max(int(width * (y1 + top_margin - y0) / (x1 - x0)), 100)
view.save_image(png_file, width, height)
if not os.path.exists(png_file):
    sys.exit(f"route_fault_map: no picture written to {png_file}")
summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
print(f"route_fault_map: {png_file}, {len(faults)} faults ({summary})")

# Faults by layer and place
# A place is taken from the fault's centre. The pin edge of an SRAM is the
# edge that holds its signal pins, and its band reaches 10 um either side.
srams = [[float(value) for value in coordinates] for kind, *coordinates in boxes if kind == "sram"]
pins = [[float(value) for value in coordinates] for kind, *coordinates in boxes if kind == "pin"]
edges = []
for sx0, sy0, sx1, sy1 in srams:
    inside = [(py0 + py1) / 2 for px0, py0, px1, py1 in pins if sx0 <= px0 and px1 <= sx1 and sy0 <= py0 and py1 <= sy1]
    if not inside:
        sys.exit(f"route_fault_map: no signal pin on the SRAM at {sx0:.2f} {sy0:.2f}")
    edges.append(sy0 if sum(inside) / len(inside) < (sy0 + sy1) / 2 else sy1)
band = 10.0
places = ("SRAM body", "pin edge, over SRAM", "pin edge, outside", "elsewhere")
table = {}
for kind_name, sources, fx0, fy0, fx1, fy1, layer in faults:
    x, y = (float(fx0) + float(fx1)) / 2, (float(fy0) + float(fy1)) / 2
    place = "elsewhere"
    for (sx0, sy0, sx1, sy1), edge in zip(srams, edges):
        if not sx0 <= x <= sx1 or abs(y - edge) > band and not sy0 <= y <= sy1:
            continue
        over = sy0 <= y <= sy1
        if abs(y - edge) <= band:
            place = "pin edge, over SRAM" if over else "pin edge, outside"
        else:
            place = "SRAM body"
        break
    table.setdefault(layer, dict.fromkeys(places, 0))[place] += 1
print(f"{'layer':<10}" + "".join(f"{place:>22}" for place in places) + f"{'all':>8}")
for layer in sorted(table):
    row = table[layer]
    print(f"{layer:<10}" + "".join(f"{row[place]:>22}" for place in places) + f"{sum(row.values()):>8}")
totals = {place: sum(row[place] for row in table.values()) for place in places}
print(f"{'all':<10}" + "".join(f"{totals[place]:>22}" for place in places) + f"{len(faults):>8}")
