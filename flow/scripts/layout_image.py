# Layout picture from a DEF
#
# klayout -zz -rd def=FILE -rd lefs=FILE,FILE,... -rd image=FILE [-rd straps=0] -r layout_image.py

import pya

design = globals()["def"]
show_straps = globals().get("straps", "1") != "0"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

# Read the design
print("layout_image: reading " + design)
view = pya.LayoutView()
index = view.load_layout(design, options, "", True)
layout = view.cellview(index).layout()
view.clear_layers()

# Show outlines, the macros' M4 obstructions, keep-outs, M5 straps and pins.
# Nothing is routed yet. The M8 and M9 mesh is left out, and at the top the
# M5 straps too, because they would hide the rest.
styles = [
    ("OUTLINE", 0x9090a0, 0xd8d8e0, 0),
    ("M4", 0x405070, 0x8090b0, 0),
    ("PLACEMENT_BLK", 0xe08020, 0xe08020, 5),
    ("M5", 0x3060c0, 0x3060c0, 1),
    ("M4.PIN", 0xd02020, 0xd02020, 1),
    ("M5.PIN", 0x3060c0, 0x3060c0, 1),
]
names = {}
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    names[info.name] = info
for name, frame, fill, pattern in styles:
    if name not in names or (name.startswith("M5") and not show_straps):
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer = names[name].layer
    properties.source_datatype = names[name].datatype
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Write a picture about 900 pixels wide
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = 900
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print("layout_image: wrote " + image)
