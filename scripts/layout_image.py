# Layout picture

import klayout.lay as lay

# Read the layout with the kit's colours
print(f"drawing {layout_file} into {image_file}")
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Show the drawn metal from M2 up, since cells and M1 turn grey at this scale
metals = {30, 40, 50, 60, 70, 80, 90}
for layer in view.each_layer():
    layer.visible = layer.source_layer in metals and layer.source_datatype == 0

view.save_image(image_file, int(width), int(height))
print(f"wrote {image_file}")
