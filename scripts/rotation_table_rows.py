#!/usr/bin/env python3
# Rotation table rows
#
# Prints the 256 case rows of the first quadrant in rtl/rotation_table.sv,
# rounded half away from zero as the datapath arithmetic document says.
# Run it with --check to compare the rows with the RTL instead.
import math
import sys
from pathlib import Path


def rounded(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# Build the rows
rows = []
for step in range(256):
    cosine = rounded(511 * math.cos(2 * math.pi * step / 1024))
    sine = rounded(511 * math.sin(2 * math.pi * step / 1024))
    rows.append(f"            8'd{step}: quarter_wave = {{9'd{cosine}, 9'd{sine}}};")

if "--check" not in sys.argv:
    print("\n".join(rows))
    sys.exit(0)

# Compare with the RTL
source = Path(__file__).resolve().parent.parent / "rtl" / "rotation_table.sv"
found = [line for line in source.read_text().splitlines() if "quarter_wave = {9'd" in line]
if found != rows:
    print(f"rotation table: FAIL, {sum(a != b for a, b in zip(found, rows)) + abs(len(found) - len(rows))} rows differ")
    sys.exit(1)
print("rotation table: 256 rows match")
