# =============================================================================
# route_image.py : picture of the routed layout, wires by layer
# =============================================================================
# klayout -zz -r flow/route_image.py -rd gds=GDS -rd layers=LYP -rd image=PNG

import re

import pya

# Only signal layers M2 to M7 are drawn, because the supply mesh on M8 and M9
# would hide them. The routing lies one level below the top cell of the merged
# GDS, so one level of hierarchy is drawn and the cells below it are not.
SHOWN = re.compile(r"\bM[2-7] drawing$")

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier_levels = 1
view.min_hier_levels = 0

node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = bool(SHOWN.search(props.name))
    node.next()

view.zoom_fit()
view.save_image(image, 1000, 640)
