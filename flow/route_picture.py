import klayout.db as db
import klayout.lay as lay

gds_file, layer_properties, png_file = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 1200)
print(f"picture: {png_file}")
