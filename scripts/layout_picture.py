import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_file, png_file = sys.argv[1:4]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file)
view.load_layer_props(layer_file)
# Signal metals only (M2 to M7), so that implants, boundaries and the top's
# supply meshes on M8 and M9 do not cover the wiring
shown = {20, 30, 40, 50, 60, 70}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(size * box.height() / box.width())
view.save_image(png_file, size, height)
print(f"{png_file}: {size} x {height} pixels from {gds_file}")
