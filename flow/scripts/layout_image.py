# =============================================================================
# layout_image.py - placement picture from a DEF, for klayout -zz
# =============================================================================

import pya

# klayout -zz -rd def_file=... -rd lef_files="a.lef b.lef" -rd png=... -r layout_image.py
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, int(width), int(height))
