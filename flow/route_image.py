# =============================================================================
# route_image.py : picture of the routed layout, wires by layer
# =============================================================================
# klayout -zz -r flow/route_image.py -rd gds=GDS -rd layers=LYP -rd image=PNG

import re

import pya

# Only the top cell is drawn in full, so the picture shows the signal routing
# on M2 to M7 over the cell outlines. The supply mesh on M8 and M9 would hide it.
SHOWN = re.compile(r"\bM[2-7] drawing$")

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier_levels = 0
view.min_hier_levels = 0

node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = bool(SHOWN.search(props.name))
    node.next()

view.zoom_fit()
view.save_image(image, 1000, 640)
