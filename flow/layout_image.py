# ============================================================================
# layout_image.py : layout picture from a DEF, for klayout -zz
# ============================================================================

import pya

# Variables from the command line (-rd): def_file, lef_files, map_file, image, marks
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = map_file
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.clear_layers()

# Cell outlines, Metal2 pins, the SRAM straps and the block's supply straps
shown = [
    ("OUTLINE", 189, 4, 0x7090b0, 0xa8c0d8, 0),
    ("Metal2 pins", 10, 2, 0x208020, 0x208020, 0),
    ("Metal5", 67, 0, 0xd0a000, 0xd0a000, 5),
    ("TopMetal1", 126, 0, 0xc03030, 0xc03030, 5),
]
for name, layer, datatype, frame, fill, pattern in shown:
    props = pya.LayerPropertiesNode()
    props.name = name
    props.source = f"{layer}/{datatype}@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

# Optional marks, one box a line in um (x0 y0 x1 y1), drawn large enough to see
marks = globals().get("marks", "")
if marks:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    mark_layer = layout.layer(pya.LayerInfo(1000, 0, "marks"))
    for line in open(marks):
        x0, y0, x1, y1 = (float(value) for value in line.split())
        centre = pya.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
        top.shapes(mark_layer).insert(pya.DBox(centre.x - 12, centre.y - 12, centre.x + 12, centre.y + 12))
    props = pya.LayerPropertiesNode()
    props.name = globals().get("mark_name", "ECO cells")
    props.source = "1000/0@1"
    props.frame_color = 0xd000d0
    props.fill_color = 0xd000d0
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1080)
