import pya

# Run by klayout -zz -rd design=... -rd tech=... -rd lefs=... -rd cells=... -rd in_def=... -rd out=...

# READ
# The platform's technology gives the layer map. Its LEF path is relative to the platform, so the stage's own
# LEFs are given in full, or the DEF's vias would be lost with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# CELLS
# The DEF reader makes each cell from its LEF. Those are emptied and filled from the cells' own GDS,
# so every instance keeps its cell. Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# WRITE
# Only the design's own tree is kept, and any cell left empty must be an SRAM, which has no layout in the kit.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)))
for cell in output.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        raise RuntimeError("orphan cell " + cell.name)
output.write(out)
print("%s: %d cells written to %s" % (design, output.cells(), out))
