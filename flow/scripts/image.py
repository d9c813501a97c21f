# Placement picture

import os
import klayout.db as db
import klayout.lay as lay

# Colors for the units, in the order they are first met
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#7f7f7f",
           "#bcbd22", "#17becf", "#393b79", "#637939", "#8c6d31", "#843c39", "#7b4173", "#3182bd"]

# Read the listing that the report stage wrote
centres = {}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("barwon_bdm")
layers = {}
units = []
print("Reading " + os.environ["IMAGE_SOURCE"])
with open(os.environ["IMAGE_SOURCE"]) as listing:
    for line in listing:
        kind, name, x0, y0, x1, y1 = line.split()
        if kind == "cell":
            if name not in units:
                units.append(name)
            key = "cell " + name
        else:
            key = kind
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[key]).insert(box)
        if kind == "cell":
            sums = centres.setdefault(name, [0.0, 0.0, 0])
            sums[0] += box.center().x
            sums[1] += box.center().y
            sums[2] += 1

# Label each unit at the centre of its cells
labels = layout.layer(100, 0, "label")
for unit, (sum_x, sum_y, count) in centres.items():
    if count >= 200:
        top.shapes(labels).insert(db.DText(unit.replace("\\", ""), db.DTrans(db.DVector(sum_x / count, sum_y / count))))

# Give each kind of shape its style
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "40")
view.set_config("text-font", "1")
view.set_config("text-color", "#000000")
styles = {"die": ("#ffffff", "#000000", 0), "blockage": ("#808080", "#808080", 5), "macro": ("#d0d0d0", "#000000", 0), "pin": ("#ff0000", "#ff0000", 0)}
layers["label"] = labels
styles["label"] = ("#000000", "#000000", 0)
for key, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.name = key
    if key.startswith("cell "):
        color = palette[units.index(key[5:]) % len(palette)]
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
    else:
        fill, frame, pattern = styles[key]
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

# Draw the whole outline and list the colors
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1500, 1000)
for unit in units:
    print(f"{palette[units.index(unit) % len(palette)]} {unit}")
print("Wrote " + os.environ["IMAGE_FILE"])
