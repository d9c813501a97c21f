# Timing model header and supply pins

import re
import sys

raw_path, model_path, corner, database, spef = sys.argv[1:6]
print(f"views {corner}: marking {raw_path} as an estimate")
with open(raw_path) as raw:
    text = raw.read()

# Fill the library comment
estimate = (
    f"Barwon-BDM timing model at {corner}, func mode, from {database} with {spef}. "
    "Estimate: the SRAM macros have a typical view only (TT 1.8 V 25 C), "
    "which is used at every corner."
)
text, count = re.subn(r'comment\s*:\s*"";', f'comment : "{estimate}";', text, count=1)
if count != 1:
    sys.exit(f"views {corner}: no empty library comment in {raw_path}")

# Map the supplies at the nominal voltage
found = re.search(r"nom_voltage\s*:\s*([0-9.]+)\s*;\n", text)
if not found:
    sys.exit(f"views {corner}: no nom_voltage in {raw_path}")
voltage = found.group(1)
maps = f"  voltage_map (vccd1, {voltage});\n  voltage_map (vssd1, 0.0);\n"
text = text[: found.end()] + maps + text[found.end():]

# Turn the supply ports into supply pins
# write_timing_model lists them as plain inputs, which a chip-level timer would try to drive.
for name, kind in (("vccd1", "primary_power"), ("vssd1", "primary_ground")):
    pattern = r'pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}' % name
    supply = 'pg_pin("%s") {\n      voltage_name : %s;\n      pg_type : %s;\n    }' % (name, name, kind)
    text, count = re.subn(pattern, supply, text)
    if count != 1:
        sys.exit(f"views {corner}: found {count} plain pins {name} in {raw_path}, expected 1")

# Write the model under a header that says what it rests on
with open(model_path, "w") as model:
    model.write(f"/* {estimate} */\n")
    model.write("/* Written by flow/scripts/views.tcl (write_timing_model) and flow/scripts/views_liberty.py. */\n")
    model.write(text)
print(f"views {corner}: wrote {model_path}")
