# =============================================================================
# views_damage_gds.py : hand-off GDS without the label of irq
# =============================================================================
# Run as klayout -zz -r views_damage_gds.py -rd gds=FILE -rd damaged=FILE.

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

removed = 0
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != 2:
        continue
    labels = [shape for shape in top.shapes(index).each() if shape.is_text() and shape.text_string == "irq"]
    for shape in labels:
        top.shapes(index).erase(shape)
        removed += 1
if removed != 1:
    sys.exit(f"found {removed} labels of irq, not one")

layout.write(damaged)
print(f"views_damage_gds: label of irq removed in {damaged}")
