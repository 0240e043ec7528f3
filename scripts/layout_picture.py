# Layout picture from a DEF

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, output = sys.argv[1], sys.argv[2]
lefs = os.environ["LEFS"].split()

# Read the DEF with the cell and macro abstracts
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.add_missing_layers()

# Hide the power straps, which would cover everything else, or the layers
# named in PICTURE_HIDE
hidden = os.environ.get("PICTURE_HIDE", "met4 met5 via3 via4").split()
for node in view.each_layer():
    if any(name in node.source for name in hidden):
        node.visible = False
view.zoom_fit()

# Write a small picture
print(f"layout_picture: writing {output}")
view.save_image(output, 800, 520)
