# Read-back of the hand-off GDS, run as klayout -b -r flow/read_gds.py -rd gds=... -rd lef=... -rd design=... -rd report=...
import re
import sys
from collections import Counter

import pya

sram_counts = {"sky130_sram_2kbyte_1rw1r_32x512_8": 6, "sky130_sram_1kbyte_1rw1r_32x256_8": 2}

faults = []
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell(design)
# KLayout ends with status 0 on sys.exit with a message, so failures print and exit with 1
if top is None:
    print(f"GDS READ FAIL: no cell {design} in {gds}")
    sys.exit(1)
if tops != [design]:
    faults.append(f"top cells {tops}")

# Outline against the abstract
with open(lef) as source:
    width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", source.read()).groups())
box = top.dbbox()
if box.left < 0 or box.bottom < 0 or box.right > width + 1e-3 or box.top > height + 1e-3:
    faults.append(f"top cell spans {box}, outside the outline {width} x {height}")

# SRAMs placed by reference, each with its own layout
placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
for master, count in sram_counts.items():
    cell = layout.cell(master)
    if placed[master] != count:
        faults.append(f"{placed[master]} instances of {master}, expected {count}")
    elif cell.is_empty() or cell.dbbox().area() == 0:
        faults.append(f"{master} has no layout")

shapes = Counter()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = top.shapes(index).size()
    if count:
        shapes[f"{info.layer}/{info.datatype}"] = count
if not shapes:
    faults.append("the top cell holds no shapes")

lines = [f"GDS {gds}: top cell {design}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells",
         f"instances in the top cell: {sum(placed.values())}, SRAMs " +
         ", ".join(f"{master} {placed[master]}" for master in sram_counts),
         f"shapes in the top cell: {sum(shapes.values())} on {len(shapes)} layers"]
lines += [f"  {layer:8} {count}" for layer, count in sorted(shapes.items(), key=lambda item: -item[1])]
for line in lines:
    print(line)
if faults:
    print("GDS READ FAIL: " + "; ".join(faults))
    sys.exit(1)
with open(report, "w") as output:
    output.write("\n".join(lines) + "\nGDS READ PASS\n")
print("GDS READ PASS")
