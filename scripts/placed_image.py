# Placed layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, lefs, image = sys.argv[1], sys.argv[2].split(), sys.argv[3]

# Read the placed DEF over the abstracts, without wires
print(f"drawing {definition} into {image}")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_routing = False
config.produce_pins = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.add_missing_layers()

# Show cell and macro outlines only, since the grid hides the placement
for layer in view.each_layer():
    layer.visible = layer.source_layer == 1
view.zoom_fit()
view.save_image(image, 800, 485)
print(f"wrote {image}")
