import sys
import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]

# ROUTING LAYERS
# GDS layer, colour and whether it is filled. The M8 and M9 straps would hide everything, so only their outlines
# are drawn, as are the cell boundaries (the SRAMs have only their boundary).
layers = [
    (235, 0x000000, False),
    (20, 0x3050e0, True),
    (30, 0x20a040, True),
    (40, 0xe03030, True),
    (50, 0xd09000, True),
    (60, 0x9030c0, True),
    (70, 0x00a0b0, True),
    (80, 0x606060, False),
    (90, 0x202020, False),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.clear_layers()
for number, colour, filled in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 1200)
print(f"picture: {png_file}")
