# ============================================================================
# stream.py : GDS of the routed layout, cells as instances
# ============================================================================
import pya

# Layout from the DEF
# The platform's layer map comes with its technology. The LEF files are
# named here by full path, because the technology's own paths count from
# the folder of the DEF and lose every via when it lies elsewhere.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell layouts
# The abstracts made from the LEF are emptied and the cells' own GDS read in
# their place. Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Only the design's own tree is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
unexpected = [name for name in empty if name not in black_boxes.split()]
for name in empty:
    print("Empty cell: " + name)
if unexpected:
    raise RuntimeError("cells without layout: " + " ".join(unexpected))

result.write(out_file)
print("Wrote " + out_file)
