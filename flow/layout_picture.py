# layout picture of the GDS: $PYTHON_EXE flow/layout_picture.py GDS PNG
import sys

import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(sys.argv[2], 1400, 1900)
