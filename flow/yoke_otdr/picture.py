import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
# LEF paths count from the DEF's folder, so they are made absolute.
lefs = os.environ["PICTURE_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
for key, value in (("text-visible", "false"), ("cell-box-visible", "false"),
                   ("grid-visible", "false"), ("background-color", "#ffffff")):
    view.set_config(key, value)
view.max_hier()
view.zoom_fit()
width, height = (int(size) for size in os.environ.get("PICTURE_SIZE", "1600x1420").split("x"))
view.save_image(os.environ["PICTURE_PNG"], width, height)
