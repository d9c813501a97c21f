# Routed layout picture

import os
import klayout.db as db
import klayout.lay as lay

# Show the GDS with the platform's layer colours
print("Reading " + os.environ["GDS_FILE"])
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["GDS_FILE"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()
view.zoom_fit()

# Keep met2 to met5 and the macros' outlines, so that the picture shows the wiring above the met1 rails
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(name.startswith(prefix) for prefix in ("69/20", "70/20", "71/20", "72/20", "235/4"))

# Write the picture
view.save_image(os.environ["IMAGE_FILE"], 1200, 803)
print("Wrote " + os.environ["IMAGE_FILE"])
