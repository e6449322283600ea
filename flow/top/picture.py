# ============================================================================
# picture.py -- placement picture of the top from its DEF
# ============================================================================

# Run in klayout -zz with PICTURE_DEF, PICTURE_LEFS (technology first),
# PICTURE_OUT and PICTURE_WIDTH in the environment. Shows cell and lane
# outlines and the top pins, without the supply grid.

import os
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.environ["PICTURE_DEF"], options)
top = layout.top_cell()

# Lane outlines, which the abstract view does not draw
# Filler, tap and decap cells of a final database would cover the spine.
outline = layout.layer("OUTLINE")
for instance in list(top.each_inst()):
    if instance.cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
        instance.delete()
    elif instance.cell.name == "minv_lane":
        top.shapes(outline).insert(instance.bbox())

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()

# Layers
colours = {"OUTLINE": 0x3070c0, "M4.PIN": 0xe03020, "M5.PIN": 0xe03020}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()

width = int(os.environ["PICTURE_WIDTH"])
bbox = view.active_cellview().cell.bbox()
height = max(1, int(width * bbox.height() / bbox.width()))
view.save_image(os.environ["PICTURE_OUT"], width, height)
print("picture: wrote %s (%d x %d)" % (os.environ["PICTURE_OUT"], width, height))
