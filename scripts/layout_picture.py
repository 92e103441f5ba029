# Layout picture

# Draw a DEF with its LEF files into a PNG, as make picture asks KLayout to.
import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1400, 1000)
print("picture: wrote " + os.environ["PICTURE_PNG"])
