# Layout picture

import pya

# Read the placed DEF with the kit's LEF, without supply or signal wiring
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False

layout = pya.Layout(True)
layout.read(def_file, options)

# Leave out fill, decap and tap cells, which fill every free site of a routed level
physical = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(("FILLER", "DECAP", "TAPCELL"))]
for cell_index in physical:
    layout.delete_cell(cell_index)

view = pya.LayoutView()
index = view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()

# Show the outline, hardened partitions, each cell by its threshold voltage, the SRAMs and the pins
shown = [
    ("OUTLINE", 0x000000, 1),
    ("M4.OBS", 0x808080, 0),
    ("LVTN.OBS", 0x3060c0, 0),
    ("RVTN.OBS", 0x30a050, 0),
    ("SLVTN.OBS", 0xd04030, 0),
    ("M5.PIN", 0xc08000, 0),
    ("M6.OBS", 0x9cc3e0, 0),
]
layers = {info.name: info for info in layout.layer_infos()}
for name, colour, hollow in shown:
    # Skip a layer that no view of this level draws, such as partition blockages inside the partition
    if name not in layers:
        continue
    info = layers[name]
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# Write a small PNG at the die's aspect
view.max_hier()
die = layout.top_cell().dbbox()
view.zoom_box(die.enlarged(1.0, 1.0))
width = int(picture_width)
height = int(width * (die.height() + 2.0) / (die.width() + 2.0))
view.save_image(png_file, width, height)
print(f"Picture: {png_file}, {width} x {height}")
