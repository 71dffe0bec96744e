import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]

# Cells are drawn from their LEF views, since the kit's GDS is not merged before routing.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (235/0)"
lefdef.produce_labels = False
lefdef.produce_lef_labels = False

view = lay.LayoutView()
view.load_layout(definition, options, True)
for key, value in (("text-visible", "false"), ("cell-box-visible", "false"),
                   ("grid-visible", "false"), ("background-color", "#ffffff")):
    view.set_config(key, value)
view.max_hier()
view.zoom_fit()
width, height = (int(size) for size in os.environ.get("PICTURE_SIZE", "1600x720").split("x"))
view.save_image(picture, width, height)
