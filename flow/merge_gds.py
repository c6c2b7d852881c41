# GDS of the final layout: the DEF, with the cells' own layouts (klayout -zz -r, inputs by -rd)
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.macro_layout_files = cell_gds_files.split()
# Cells with a layout take it; the macros, which ship none, keep their LEF pins and outline.
config.macro_resolution_mode = 1
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)))

layout.write(gds_file)
print("merge_gds: %s, %d cells" % (gds_file, layout.cells()))
