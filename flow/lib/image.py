# Layout picture from the GDS
#
# klayout -zz -rd gds=... -rd png=... -rd width=1600 -r image.py

import pya

gds_file = globals()["gds"]
png_file = globals()["png"]
width = int(globals().get("width", "1600"))

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the routing layers alone, each in its own colour (ASAP7 GDS numbers)
view.clear_layers()
layers = [
    ("M2", 20, 0x4060ff),
    ("M3", 30, 0x40c040),
    ("M4", 40, 0xff4040),
    ("M5", 50, 0xffc000),
    ("M6", 60, 0xc080ff),
]
for name, number, colour in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()

# Keep the picture's shape to the die's
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"image: wrote {png_file} ({width} x {height})")
