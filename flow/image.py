# Renders a stage dump from flow/image.tcl with KLayout: the placement by
# kind of cell, and the cell density in 2.7 um bins.
# klayout -b -r flow/image.py -rd dump=FILE -rd output=STEM

import pya

colours = {
    "die": 0x808080, "band": 0xffd700, "macro": 0x4060c0, "logic": 0x40a040,
    "flop": 0xd04040, "buffer": 0x40c0c0, "gate": 0xff00ff, "tap": 0x606060, "pin": 0xffffff,
}
order = ["die", "band", "macro", "logic", "buffer", "flop", "gate", "tap", "pin"]

shapes = {kind: [] for kind in order}
with open(dump) as handle:
    for line in handle:
        kind, *values = line.split()
        shapes[kind].append([float(value) for value in values])
die = shapes["die"][0]


def view_of(layout, layers):
    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(layout.top_cell().cell_index(), index)
    view.clear_layers()
    for number, (name, colour, filled) in enumerate(layers):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    return view


def save(view, name):
    width = 900
    height = max(200, int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
    view.save_image(f"{output}_{name}.png", width, height)


# Placement by kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = []
for number, kind in enumerate(order):
    layer = layout.layer(number + 1, 0)
    for x0, y0, x1, y1 in shapes[kind]:
        box = pya.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layer).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                               pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.3))
        else:
            top.shapes(layer).insert(box)
    layers.append((kind, colours[kind], kind not in ("band", "die")))
save(view_of(layout, layers), "placement")

# Density of standard cells, in bins, on ten grey-to-red steps
step = 2.7
columns = int((die[2] - die[0]) / step) + 1
rows = int((die[3] - die[1]) / step) + 1
area = [[0.0] * columns for _ in range(rows)]
for kind in ("logic", "buffer", "flop", "gate", "tap"):
    for x0, y0, x1, y1 in shapes[kind]:
        column = min(int(((x0 + x1) / 2) / step), columns - 1)
        row = min(int(((y0 + y1) / 2) / step), rows - 1)
        area[row][column] += (x1 - x0) * (y1 - y0)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("density")
steps = 10
layers = []
for level in range(steps):
    red = int(255 * level / (steps - 1))
    layers.append((f"{10 * level}%", (red << 16) | ((255 - red) // 3 << 8) | (255 - red) // 3, True))
for row in range(rows):
    for column in range(columns):
        fill = area[row][column] / (step * step)
        if fill <= 0:
            continue
        level = min(int(fill * steps), steps - 1)
        top.shapes(layout.layer(level + 1, 0)).insert(
            pya.DBox(column * step, row * step, (column + 1) * step, (row + 1) * step))
macro_layer = layout.layer(steps + 1, 0)
for x0, y0, x1, y1 in shapes["macro"]:
    top.shapes(macro_layer).insert(pya.DBox(x0, y0, x1, y1))
layers.append(("macro", colours["macro"], False))
band_layer = layout.layer(steps + 2, 0)
for x0, y0, x1, y1 in shapes["band"]:
    top.shapes(band_layer).insert(pya.DBox(x0, y0, x1, y1))
layers.append(("band", colours["band"], False))
save(view_of(layout, layers), "density")
