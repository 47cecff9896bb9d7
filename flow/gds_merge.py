import os
import pya

# INPUTS
# Passed with klayout -rd: def_file, gds_file, map_file, and lef_files and cell_files, each separated by spaces
lefs = [os.path.abspath(path) for path in lef_files.split()]
cell_layouts = [os.path.abspath(path) for path in cell_files.split()]

# DEF WITH THE CELLS' LAYOUTS
# The LEF files are given with absolute paths, since a technology file's LEF paths count from the DEF's folder and a
# missing technology LEF loses the vias without an error
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(map_file)
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CHECKS
# Every cell that the DEF places must have come from a cell layout, not from its LEF abstract
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()
         and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:20]))

layout.write(gds_file)
print("GDS %s: top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
