# ============================================================================
# layout_picture.py : PNG of a placed or routed DEF for the records
# ============================================================================

# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE -rd png=FILE
#        -rd lefs=FILE1,FILE2,...

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.produce_fills = False
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = layout.top_cell()
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 500)
