import os

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
lef_files = [os.path.abspath(path) for path in os.environ["PICTURE_LEFS"].split()]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# the supply grid and the metal fill would cover everything at this scale
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_fills = False

layout = db.Layout()
layout.read(def_file, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()

view.zoom_fit()
view.save_image(png_file, 1000, 640)
