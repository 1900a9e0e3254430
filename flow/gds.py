# GDS and layout picture: klayout -zz -r flow/gds.py -rd def_file=... -rd gds=... -rd image=...
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.path.dirname(gds)  # noqa: F821 (set by -rd)
design = "cashew_pol"

# Technology and views
# The platform's layer map and LEF/DEF options come from its .lyt. Its LEF list is relative to
# the DEF's folder, so the LEFs are given here by full path,.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)

# Cells
# Every cell but the top and the vias is emptied of its LEF view and filled from the kit's GDS,
# so cells stay instances. The SRAM has no GDS and stays an empty black box.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "SL", "R"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram_"):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
final.write(gds)  # noqa: F821
print("gds: wrote %s with %d cells" % (gds, final.cells()))  # noqa: F821

# Picture of the whole block, about 1200 pixels wide
# Boundary, outline, pin and label layers are hidden, and the rest drawn solid.
view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in (100, 235) or properties.source_datatype in (2, 251):
        properties.visible = False
    else:
        properties.dither_pattern = 0
        properties.fill_color = properties.frame_color
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
box = final_top.dbbox()
width = 1200
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(image, width, height)  # noqa: F821
print("gds: wrote %s (%d x %d)" % (image, width, height))  # noqa: F821

sys.exit(1 if errors else 0)
