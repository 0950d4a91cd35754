# ===========================================================================
# picture.py : placed layout drawn by KLayout
# ===========================================================================

import os

import pya

build = os.environ["FLOW_BUILD"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["CELL_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.path.join(build, "place.def"), options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "place.png"), 1500, 1000)
