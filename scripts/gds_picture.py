import os

import klayout.db as db
import klayout.lay as lay

gds = os.environ["GDS_FILE"]
png = os.environ["PNG_FILE"]
width = int(os.environ.get("PNG_WIDTH", "1600"))
layer_props = os.environ.get("LAYER_PROPERTIES", "")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
if layer_props:
    view.load_layer_props(layer_props)
view.max_hier()

box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
