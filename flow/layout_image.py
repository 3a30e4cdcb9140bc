# =============================================================================
# layout_image.py : annotated layout picture for the README
# =============================================================================
# klayout -zz -r flow/layout_image.py -rd geometry=FILE -rd source=TEXT -rd image=PNG

import collections
import math

import pya

WIDTH      = 900
SHARE      = 0.8
MIN_CELLS  = 20
BACKGROUND = 0x0d1014

UNIT_COLOURS = {
    "cq":        [0x4f9dff, 0x7ab8ff, 0x3478d6, 0x9ccaff],
    "bank":      [0x3fcf6f, 0x8be07a, 0x23a35a, 0xb7ef8f],
    "drain":     [0xff9a3c],
    "replay":    [0xc58cff],
    "csr":       [0xff6fb5],
    "data_xbar": [0xffd84a],
    "addr_xbar": [0xe0b070],
    "mbist":     [0x4fd8d0],
    "seq_if":    [0xd0a0a0],
}
OTHER_COLOUR = 0xb0b0b0

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

design = None
die = core = None
macros = collections.defaultdict(list)
cells  = collections.defaultdict(list)
clock  = collections.defaultdict(list)
flight = collections.defaultdict(list)
supply = []

with open(geometry) as listing:
    for number, line in enumerate(listing, 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind == "design":
                design = fields[1]
            elif kind == "die":
                die = pya.DBox(*(float(value) for value in fields[1:5]))
            elif kind == "core":
                core = pya.DBox(*(float(value) for value in fields[1:5]))
            elif kind == "macro":
                macros[fields[1]].append(pya.DBox(*(float(value) for value in fields[3:7])))
            elif kind == "cell":
                cells[fields[1]].append((float(fields[2]), float(fields[3])))
            elif kind == "clock":
                clock[fields[1]].append([float(value) for value in fields[3:7]])
            elif kind == "flight":
                flight[fields[1]].append([float(value) for value in fields[3:7]])
            elif kind == "supply":
                supply.append([float(value) for value in fields[3:7]])
            else:
                raise ValueError(f"unknown record '{kind}'")
        except (IndexError, TypeError, ValueError) as error:
            raise RuntimeError(f"{geometry}:{number}: unreadable line ({error})")

for name, present in (("design", design), ("die", die), ("core", core), ("macro", macros),
                      ("cell", cells), ("clock or flight", clock or flight), ("supply", supply)):
    if not present:
        raise RuntimeError(f"{geometry}: no {name} record")

# -----------------------------------------------------------------------------
# Unit regions
# -----------------------------------------------------------------------------
# A region is the convex hull of the share of a unit's cells that lie nearest
# its median point, so that a few outlying flops do not stretch it.

def hull(points):
    points = sorted(set(points))
    if len(points) < 3:
        return points

    def cross(origin, first, second):
        return ((first[0] - origin[0]) * (second[1] - origin[1])
                - (first[1] - origin[1]) * (second[0] - origin[0]))

    lower, upper = [], []
    for point in points:
        while len(lower) >= 2 and cross(lower[-2], lower[-1], point) <= 0:
            lower.pop()
        lower.append(point)
    for point in reversed(points):
        while len(upper) >= 2 and cross(upper[-2], upper[-1], point) <= 0:
            upper.pop()
        upper.append(point)
    return lower[:-1] + upper[:-1]


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def colour_of(unit):
    family = unit[2:].rstrip("0123456789")
    palette = UNIT_COLOURS.get(family)
    if not palette:
        return OTHER_COLOUR
    return palette[int(unit[len(family) + 2:] or 0) % len(palette)]


regions = []
for unit in sorted(cells):
    points = cells[unit]
    if len(points) < MIN_CELLS:
        print(f"layout_image: {unit} left out, {len(points)} named cells")
        continue
    centre_x = median(point[0] for point in points)
    centre_y = median(point[1] for point in points)
    nearest = sorted(points, key=lambda point: math.hypot(point[0] - centre_x, point[1] - centre_y))
    kept = nearest[:math.ceil(SHARE * len(points))]
    outline = hull(kept)
    if len(outline) < 3:
        print(f"layout_image: {unit} left out, its cells lie on a line")
        continue
    anchor = pya.DPoint(sum(point[0] for point in kept) / len(kept),
                        sum(point[1] for point in kept) / len(kept))
    regions.append((unit, colour_of(unit), pya.DPolygon([pya.DPoint(*point) for point in outline]), anchor))

# -----------------------------------------------------------------------------
# Canvas
# -----------------------------------------------------------------------------
# Sizes are in um, set from pixels of the finished picture. The picture spans
# the die, a title band above it and the legend rows below.

margin      = 0.02 * die.width()
scale       = (die.width() + 2 * margin) / WIDTH
label_size  = 13 * scale
title_size  = 17 * scale
legend_size = 12 * scale
halo        = 1.5 * scale
swatch      = 1.4 * legend_size

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout_image")
text = pya.TextGenerator.default_generator()
styles = []


def layer(colour, pattern=0, width=1, frame_colour=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, pattern, width, colour if frame_colour is None else frame_colour))
    return top.shapes(index)


def glyphs(string, size):
    return text.text(string, layout.dbu, size / 0.7)


def text_size(string, size):
    return glyphs(string, size).bbox().to_dtype(layout.dbu)


def place_text(shapes, halo_shapes, string, size, x, y, anchor="centre"):
    region = glyphs(string, size)
    box = region.bbox()
    shift_x = x / layout.dbu - (box.center().x if anchor == "centre" else box.left)
    shift_y = y / layout.dbu - box.center().y
    region.move(round(shift_x), round(shift_y))
    if halo_shapes is not None:
        halo_shapes.insert(region.sized(round(halo / layout.dbu)))
    shapes.insert(region)


CLOCK_STYLE = {
    "builder": (0x22c8e0, 1.2 * scale, "clock tree below the trunk"),
    "htree":   (0xff3df0, 2.0 * scale, "clock H-tree"),
    "trunk":   (0xff3b3b, 3.0 * scale, "clock trunk"),
}
clock_kinds = [kind for kind in CLOCK_STYLE if clock[kind] or flight[kind]]

# Unrouted nets are drawn from driver to load, and the legend says so.
entries = [(0xd8dde3, "register file", "box"),
           (0x7ab8ff, f"unit, {SHARE:.0%} of its named cells", "region")]
for kind in reversed(clock_kinds):
    name = CLOCK_STYLE[kind][2] + (", unrouted" if flight[kind] else "")
    entries.append((CLOCK_STYLE[kind][0], name, "line"))
entries.append((0x34414f, "M8/M9 supply", "line"))

legend_rows = [[]]
row_width = 0.0
for entry in entries:
    width = swatch + 0.5 * legend_size + text_size(entry[1], legend_size).width()
    if legend_rows[-1] and row_width + width > die.width():
        legend_rows.append([])
        row_width = 0.0
    legend_rows[-1].append((entry, row_width))
    row_width += width + 1.6 * legend_size

title_band  = 2.2 * title_size
row_pitch   = 2.0 * legend_size
legend_band = (len(legend_rows) + 0.4) * row_pitch
frame = pya.DBox(die.left - margin, die.bottom - margin - legend_band,
                 die.right + margin, die.top + margin + title_band)

# -----------------------------------------------------------------------------
# Die, core and supply mesh
# -----------------------------------------------------------------------------
# Stripes are drawn as their centre lines, so that the mesh stays faint.

layer(0x161b22, 0, 1, 0x3c4652).insert(core)

stripes = layer(0x34414f)
for x0, y0, x1, y1 in supply:
    if x1 - x0 >= y1 - y0:
        spine = [pya.DPoint(x0, (y0 + y1) / 2), pya.DPoint(x1, (y0 + y1) / 2)]
    else:
        spine = [pya.DPoint((x0 + x1) / 2, y0), pya.DPoint((x0 + x1) / 2, y1)]
    stripes.insert(pya.DPath(spine, 0.6 * scale))

layer(0x8a939e).insert(pya.DPath([die.p1, pya.DPoint(die.right, die.bottom), die.p2,
                                  pya.DPoint(die.left, die.top), die.p1], 1.2 * scale))

# -----------------------------------------------------------------------------
# Unit regions, macros and clock
# -----------------------------------------------------------------------------
# Regions get a coarse stipple and a solid outline, so that overlaps stay
# readable where flat placement mixes the units.

region_layers = {}
for unit, colour, polygon, _ in regions:
    if colour not in region_layers:
        region_layers[colour] = (layer(colour, 3), layer(colour, 1, 2))
    for shapes in region_layers[colour]:
        shapes.insert(polygon)

macro_shapes = layer(0xd8dde3, 0, 1, 0xffffff)
for boxes in macros.values():
    for box in boxes:
        macro_shapes.insert(box)

for kind in clock_kinds:
    colour, width, _ = CLOCK_STYLE[kind]
    wires = layer(colour)
    for x0, y0, x1, y1 in clock[kind] + flight[kind]:
        wires.insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], width, width / 2, width / 2))

# -----------------------------------------------------------------------------
# Labels
# -----------------------------------------------------------------------------
# Each label steps outward from its anchor until it clears the macro groups
# and the labels placed before it. A dark halo keeps it legible over wires.

halo_shapes = layer(BACKGROUND)
label_layers = {}


def label_layer(colour):
    if colour not in label_layers:
        label_layers[colour] = layer(colour)
    return label_layers[colour]


groups = {}
for group, boxes in macros.items():
    groups[group] = pya.DBox()
    for box in boxes:
        groups[group] += box
taken = list(groups.values())

DIRECTIONS = ((0, 1), (0, -1), (1, 0), (-1, 0), (1, 1), (-1, 1), (1, -1), (-1, -1))


def free_spot(string, x, y):
    size = text_size(string, label_size)
    inside = frame.enlarged(-halo, -halo)
    candidates = [(x, y)]
    for step in range(1, 40):
        candidates += [(x + dx * step * 0.5 * size.height(), y + dy * step * 0.5 * size.height())
                       for dx, dy in DIRECTIONS]
    for centre_x, centre_y in candidates:
        box = pya.DBox(centre_x - size.width() / 2, centre_y - size.height() / 2,
                       centre_x + size.width() / 2, centre_y + size.height() / 2).enlarged(halo, halo)
        if inside.contains(box.p1) and inside.contains(box.p2) and not any(box.overlaps(other) for other in taken):
            taken.append(box)
            return centre_x, centre_y
    return x, y


for group, box in sorted(groups.items()):
    name = f"{group} RF"
    x, y = free_spot(name, box.center().x, box.top + halo + label_size)
    place_text(label_layer(0xffffff), halo_shapes, name, label_size, x, y)

for unit, colour, polygon, anchor in sorted(regions, key=lambda region: -region[2].area()):
    name = unit[2:]
    x, y = free_spot(name, anchor.x, anchor.y)
    place_text(label_layer(colour), halo_shapes, name, label_size, x, y)

# -----------------------------------------------------------------------------
# Title and legend
# -----------------------------------------------------------------------------

title = f"{design}  {source}  die {die.width():.1f} x {die.height():.1f} um"
place_text(label_layer(0xffffff), None, title, title_size,
           die.left, die.top + margin + title_band / 2, anchor="left")

legend_text = label_layer(0xc8d0d8)
for row, items in enumerate(legend_rows):
    y = die.bottom - margin - (row + 0.7) * row_pitch
    for (colour, name, style), offset in items:
        x = die.left + offset
        box = pya.DBox(x, y - legend_size / 2, x + swatch, y + legend_size / 2)
        if style == "line":
            layer(colour).insert(pya.DPath([pya.DPoint(x, y), pya.DPoint(x + swatch, y)], 2.4 * scale))
        elif style == "region":
            layer(colour, 3).insert(box)
            layer(colour, 1, 2).insert(box)
        else:
            layer(colour).insert(box)
        place_text(legend_text, None, name, legend_size, x + swatch + 0.5 * legend_size, y, anchor="left")

# -----------------------------------------------------------------------------
# Image
# -----------------------------------------------------------------------------
# Three times oversampling smooths the lettering and the diagonal outlines.

view = pya.LayoutView()
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, colour, pattern, width, frame_colour in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(index).layer}/0@1"
    props.fill_color = colour
    props.frame_color = frame_colour
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(frame)
height = round(WIDTH * frame.height() / frame.width())
view.save_image_with_options(image, WIDTH, height, 0, 3, 0.0, frame, False)
