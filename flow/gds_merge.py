# GDS of one level from its routed DEF and the cells' own GDS
# Usage: klayout -zz -r flow/gds_merge.py -rd def_file= -rd lefs= -rd gds= -rd tech= -rd allow_empty= -rd out=

import re

import pya

# Technology and LEFs
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# Paths in the kit's technology file count from the DEF's folder, so the LEFs are given in full here.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# Routed DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts over the abstracts
library = pya.Layout()
for path in gds.split():
    library.read(path)
names = {cell.name: cell for cell in library.each_cell()}

# Replace every cell
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = names.get(cell.name)
    # Vias of the DEF's own rules are drawn by the reader and stay as they are.
    if source is None and cell.name.startswith("VIA_"):
        continue
    if source is None:
        if not re.fullmatch(allow_empty, cell.name):
            missing.append(cell.name)
        cell.clear()
        continue
    cell.clear()
    cell.copy_tree(source)

# Fail on cells without layout
if missing:
    raise RuntimeError("no layout for cells: " + ", ".join(sorted(missing)[:20]))

# Write the GDS
layout.write(out)
print(f"wrote {out}: {sum(1 for _ in layout.each_cell())} cells")
