# ===========================================================================
# picture.py : layout drawn by KLayout from a DEF
# ===========================================================================

import os

import pya

build = os.environ["FLOW_BUILD"]
width = int(os.environ.get("PICTURE_WIDTH", "1500"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["CELL_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ.get("PICTURE_DEF", os.path.join(build, "place.def")), options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ.get("PICTURE_FILE", os.path.join(build, "place.png")), width, width * 2 // 3)
