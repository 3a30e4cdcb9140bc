# =============================================================================
# views_read_gds.py : open the hand-off GDS and check its top cell
# =============================================================================
# Run as klayout -zz -r views_read_gds.py -rd gds=FILE -rd lef=FILE.

import re
import sys

import pya

failures = []

with open(lef) as abstract:
    text = abstract.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not size:
    sys.exit(f"FAIL  {lef} gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))
pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["cobar_mob"]:
    sys.exit(f"FAIL  top cells are {tops}, not cobar_mob alone")
top = layout.top_cell()

# outline
box = top.dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    failures.append(f"outline {box} differs from the LEF size {width} x {height}")

# metal layers, M1 to M9
for name, number in [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50),
                     ("M6", 60), ("M7", 70), ("M8", 80), ("M9", 90)]:
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        failures.append(f"{name} ({number}/0) holds no shape")

# pin labels against the LEF
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != 2:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.add(shape.text_string)
for name in sorted(pins - labels)[:10]:
    failures.append(f"pin {name} of the LEF has no label")
for name in sorted(labels - pins)[:10]:
    failures.append(f"label {name} is no pin of the LEF")

# The register files have no layout in the kit and are the only empty cells.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeregfile_")]
if empty:
    failures.append(f"empty cells {empty[:5]}")

print(f"{gds}: top cell cobar_mob, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {len(labels)} pin labels")
for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print("GDS READ-BACK PASS")
