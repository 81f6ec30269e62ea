import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
# layout_picture.py LAYOUT PNG WIDTH HEIGHT [LEF ...]; a DEF needs its LEFs, technology first.
layout_file, picture, width, height, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(picture, int(width), int(height))
