# ----------------------------------------------------------------------
# layout_picture.py   PNG picture of a placed or routed block
# ----------------------------------------------------------------------
# Run as: klayout -zz -r flow/layout_picture.py -rd layout_def=DEF -rd lefs=A.lef,B.lef -rd png=OUT.png

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = False

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Layer colours: cell outlines grey, macros and pins stronger
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info else ""
    node.dither_pattern = 1
    if name == "OUTLINE":
        node.frame_color = 0x9090a0
        node.fill_color = 0xd8d8e8
    elif name.startswith("M4") or name.startswith("M5"):
        node.frame_color = 0x2060c0
        node.fill_color = 0x2060c0
    elif name.startswith("M8") or name.startswith("M9"):
        node.visible = False
    else:
        node.frame_color = 0x606060
        node.fill_color = 0xa0a0a0
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(png, 900, 580)
print("layout_picture: wrote " + png)
