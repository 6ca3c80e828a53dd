import sys

import klayout.db as db
import klayout.lay as lay

# a GDS, or a DEF followed by its LEF files
layout, png, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
view.load_layout(layout, options, "", True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 960, 640)
