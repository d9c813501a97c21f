# Bad layout copy for the read-back test

import sys

import klayout.db as db

source, target = sys.argv[1:3]
print(f"Reading {source}")
layout = db.Layout()
layout.read(source)

# Remove the label of soft_valid
top = layout.cell("barwon_bdm")
for index in layout.layer_indexes():
    labels = [shape for shape in top.shapes(index).each(db.Shapes.STexts) if shape.text.string == "soft_valid"]
    for shape in labels:
        top.shapes(index).erase(shape)
        print(f"Removed the label soft_valid from {layout.get_info(index)}")

# Empty the SRAM's layout and keep its instances
layout.cell("sky130_sram_2kbyte_1rw1r_32x512_8").clear()
print("Emptied sky130_sram_2kbyte_1rw1r_32x512_8")
layout.write(target)
