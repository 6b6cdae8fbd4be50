# DEF to GDS with the kit's cell and SRAM layouts, run as klayout -zz -r flow/stream.py -rd ...
import os
import sys

import pya

# Arguments from -rd: design, def_file, out_file, tech_file, lef_files, gds_files (spaces between)
lef_paths = [os.path.abspath(path) for path in lef_files.split()]
gds_paths = [os.path.abspath(path) for path in gds_files.split()]

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF streamed from
# elsewhere loses its vias with a warning only, so the LEFs are given with absolute paths.
# Its layer map also sends metal fill nowhere useful, so a copy maps it to the kit's fill
# layers (datatype 28).
fill_layers = "".join(f";'{name}.FILL : {number}/28'" for name, number in
                      (("met1", 36), ("met2", 41), ("met3", 34), ("met4", 51), ("met5", 59)))
with open(tech_file) as source:
    text = source.read()
marker = "<layer-map>layer_map("
start = text.index(marker, text.index("<lefdef>")) + len(marker)
end = text.index(")</layer-map>", start)
text = text[:end] + fill_layers + text[end:]
tech_copy = os.path.splitext(out_file)[0] + ".lyt"
with open(tech_copy, "w") as copy:
    copy.write(text)

tech = pya.Technology()
tech.load(tech_copy)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
# KLayout ends with status 0 on sys.exit with a message, so the message is printed first
if top is None:
    print(f"no cell {design} in {def_file}")
    sys.exit(1)

# Cell views from the DEF's LEF are emptied and replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in gds_paths:
    layout.read(path)

# Fill belongs in the top cell itself
for cell in list(layout.each_cell()):
    if cell.name.endswith("_DEF_FILL"):
        for instance in list(top.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.flatten()

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"stream: {out_file} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
