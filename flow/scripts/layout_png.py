import sys

import klayout.db as db
import klayout.lay as lay

# a GDS, or a DEF followed by its LEF files
layout, png, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

# routing metals of the kit's GDS map, M2 to M7; the macros have no GDS of their own and show as gaps
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
view.load_layout(layout, options, "", True)
cell_layout = view.cellview(0).layout()
for node in view.each_layer():
    info = cell_layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in shown
view.max_hier()
view.zoom_fit()
view.save_image(png, 960, 640)
