# Layout pictures from scripts/layout_dump.tcl: cells by unit with macros and pins, and the clock trees
# klayout -zz -r scripts/layout_picture.py -rd dump=LAYOUT.txt -rd units_image=UNITS.png -rd tree_image=TREE.png
import os
import sys
import tempfile

import pya

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x7f7f7f, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94]

records = [line.split() for line in open(dump)]  # noqa: F821 (set by -rd)
die = [float(value) for value in records[0][1:5]]
# Synthesis keeps the names of registers and clock gates only, so other cells are drawn grey.
units = ["other"] + sorted({record[5] for record in records if record[0] == "cell"} - {"other"})
depths = sorted({int(record[1]) for record in records if record[0] == "edge"})
if not units or not depths:
    print("layout_picture: no cells or no clock edges in %s" % dump)  # noqa: F821
    sys.exit(1)


# One view serves both pictures: the background setting took effect only from the second view.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")


def um(value):
    return int(round(float(value) * 1000))


def rect(values):
    return pya.Box(um(values[0]), um(values[1]), um(values[2]), um(values[3]))


def picture(path, draw, legend):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    draw(layout, top)
    handle, gds = tempfile.mkstemp(suffix=".gds")
    os.close(handle)
    layout.write(gds)
    view.load_layout(gds, False)
    view.clear_layers()
    for number, (name, color, solid) in enumerate(legend):
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.name = name
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if solid else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    width = 1600
    height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 1
    view.zoom_box(pya.DBox(die[0], die[1], die[2], die[3]))
    view.save_image(path, width, height)
    os.remove(gds)
    print("layout_picture: wrote %s (%d x %d)" % (path, width, height))


def draw_units(layout, top):
    outline = layout.layer(0, 0)
    macros = layout.layer(1, 0)
    pins = layout.layer(2, 0)
    top.shapes(outline).insert(pya.Box(um(die[0]), um(die[1]), um(die[2]), um(die[3])))
    for record in records:
        if record[0] == "macro":
            top.shapes(macros).insert(rect(record[1:5]))
        elif record[0] == "pin":
            box = rect(record[1:5]).enlarged(600, 0)
            top.shapes(pins).insert(box)
        elif record[0] == "cell":
            top.shapes(layout.layer(3 + units.index(record[5]), 0)).insert(rect(record[1:5]))


# Cells by unit, macros and pins
legend = [("outline", 0x000000, False), ("macros", 0xd0d0d0, True), ("pins", 0x000000, True)]
legend += [(unit, 0xe0e0e0 if unit == "other" else palette[(index - 1) % len(palette)], True)
           for index, unit in enumerate(units)]
for name, color, solid in legend[3:]:
    print("layout_picture: %s #%06x" % (name, color))

# Clock trees, one colour for each depth below the clock pins
def draw_tree(layout, top):
    outline = layout.layer(0, 0)
    macros = layout.layer(1, 0)
    top.shapes(outline).insert(pya.Box(um(die[0]), um(die[1]), um(die[2]), um(die[3])))
    for record in records:
        if record[0] == "macro":
            top.shapes(macros).insert(rect(record[1:5]))
        elif record[0] == "edge":
            depth = int(record[1])
            points = [pya.Point(um(record[2]), um(record[3])), pya.Point(um(record[4]), um(record[5]))]
            width = max(60, 400 - 35 * depth)
            top.shapes(layout.layer(2 + depths.index(depth), 0)).insert(pya.Path(points, width))


picture(units_image, draw_units, legend)  # noqa: F821
tree_legend = [("outline", 0x000000, False), ("macros", 0xd0d0d0, True)]
tree_legend += [("depth %d" % depth, palette[index % len(palette)], True) for index, depth in enumerate(depths)]
picture(tree_image, draw_tree, tree_legend)  # noqa: F821
