# =============================================================================
# place_image.py : placement picture coloured by unit
# =============================================================================
# klayout -zz -r flow/place_image.py -rd boxes=FILE -rd image=PNG

import pya

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x7f7f7f, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896,
           0xc5b0d5, 0xc49c94, 0xf7b6d2, 0x9edae5, 0xdbdb8d, 0x393b79]
FIXED = {"macro": 0xa0a0a0, "logic": 0x404040, "pin": 0xffff00, "die": 0x808080}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")

units = {}
with open(boxes) as listing:
    for line in listing:
        unit, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if unit not in units:
            units[unit] = layout.layer(len(units) + 1, 0, unit)
        shape = pya.DBox(x0, y0, x1, y1)
        if unit == "die":
            top.shapes(units[unit]).insert(pya.DPath([shape.p1, pya.DPoint(x1, y0), shape.p2,
                                                      pya.DPoint(x0, y1), shape.p1], 0.3))
        else:
            top.shapes(units[unit]).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = iter(PALETTE)
for unit in sorted(units):
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(units[unit]).layer}/0@1"
    colour = FIXED.get(unit) or next(colours)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.name = unit
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 640)
