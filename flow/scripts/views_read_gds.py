# Layout read-back in KLayout

import os
import re
import sys

import klayout.db as db

gds_path = os.environ["VIEW_FILE"]
pin_order_path = os.environ["PIN_ORDER_FILE"]
view = f"layout {os.path.basename(gds_path)}"
failures = 0


def result(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures += 1


def finish():
    if failures:
        print(f"READ-BACK FAIL {view}: {failures} failures")
        sys.exit(1)
    print(f"READ-BACK PASS {view}")
    sys.exit(0)


# Read the signal pins and the die from the pin order
signals = {}
die = None
with open(pin_order_path) as pin_order:
    for line in pin_order:
        found = re.match(r"# Die ([0-9.]+) um by ([0-9.]+) um", line)
        if found:
            die = (float(found.group(1)), float(found.group(2)))
        if line.startswith("#") or line.startswith("edge "):
            continue
        fields = line.split()
        if len(fields) != 7:
            result("pin order", False, f"unparsed line '{line.strip()}'")
            finish()
        edge, order, port, direction, layer, x, y = fields
        if edge != "supply":
            signals[port] = (layer, float(x), float(y))
if not signals or die is None:
    result("pin order", False, f"{pin_order_path} lacks its signal ports or die size")
    finish()

# Read the layout
print(f"Reading {gds_path}")
layout = db.Layout()
try:
    layout.read(gds_path)
except Exception as error:
    result("read", False, str(error).splitlines()[0])
    finish()

# Find one top cell over the whole die
tops = [cell.name for cell in layout.top_cells()]
result("top cell", tops == ["barwon_bdm"], f"top cells {tops}")
if "barwon_bdm" not in tops:
    finish()
top = layout.cell("barwon_bdm")
box = top.dbbox()
result("outline", abs(box.left) < 0.001 and abs(box.bottom) < 0.001
       and abs(box.right - die[0]) < 0.001 and abs(box.top - die[1]) < 0.001,
       f"{box} against the die {die[0]} by {die[1]} um")

# Find the layout of every cell, the SRAMs' included
# A cell without shapes or instances had no layout to merge.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
result("cell layouts", not empty, f"{layout.cells()} cells, {len(empty)} empty {empty[:5]}")
sram = layout.cell("sky130_sram_2kbyte_1rw1r_32x512_8")
placed = 0
if sram is not None:
    placed = sum(1 for inst in top.each_inst() if inst.cell_index == sram.cell_index())
result("SRAM layout", sram is not None and placed > 0, f"{placed} SRAM instances")

# Find a label for each signal pin on its layer's label purpose at its centre
label_layers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 5:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((info.layer, text.x, text.y))
missing = []
for port, (layer, x, y) in signals.items():
    places = labels.get(port, [])
    if not any(number == label_layers.get(layer) and abs(label_x - x) < 0.5 and abs(label_y - y) < 0.5
               for number, label_x, label_y in places):
        missing.append(port)
result("pin labels", not missing, f"{len(signals) - len(missing)} of {len(signals)} at their pins {missing[:5]}")
finish()
