# GDS of the final layout: the DEF, with the cells' own layouts (klayout -zz -r, inputs by -rd)
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.macro_layout_files = cell_gds_files.split()
# Every cell names its layout by FOREIGN, so it takes that layout from the cells' GDS. Mode 1 would keep the LEF
# abstracts instead, pins and blockages on the same layers, which no deck can read.
config.macro_resolution_mode = 0
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# The SRAM macros ship no layout and stay empty cells, black boxes at their pins. Any other empty cell is a fault.
top = layout.top_cell()
allowed = set(black_boxes.split())
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.name not in allowed]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)))

layout.write(gds_file)
print("merge_gds: %s, %d cells" % (gds_file, layout.cells()))
