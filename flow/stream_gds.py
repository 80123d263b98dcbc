# ============================================================================
# stream_gds.py : final DEF merged with the cell layouts into GDS
# ============================================================================
#
# Reads:  the final DEF, the platform's .lyt (layer map and LEF/DEF options),
#         the technology, cell and macro LEF, the cells' GDS
# Writes: the block's GDS, with every cell kept as an instance
# Checks: every cell but the listed SRAM macros, which the kit ships
#         without a layout, has a layout; the signal vias are there
#
# Usage:  python stream_gds.py DEF LYT OUT.gds LEF.. -- GDS.. [--empty PATTERN]

import fnmatch
import os
import sys

import klayout.db as db

arguments = sys.argv[1:]
empty_allowed = []
if "--empty" in arguments:
    index = arguments.index("--empty")
    empty_allowed = arguments[index + 1:]
    arguments = arguments[:index]
separator = arguments.index("--")
def_path, lyt_path, out_path = arguments[:3]
lef_paths = arguments[3:separator]
gds_paths = arguments[separator + 1:]

# Layer map and reader options from the platform, LEF paths of our own.
# The reader takes relative LEF paths from the DEF's folder and then drops
# every via with a warning alone, so the paths are made absolute.
technology = db.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_paths]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_path, options)
top = layout.top_cell()

# Names of the cells that have a layout of their own
drawn = set()
for gds_path in gds_paths:
    library = db.Layout()
    library.read(gds_path)
    drawn.update(cell.name for cell in library.each_cell())

# The LEF views of those cells are emptied and filled with their layouts;
# a listed macro without one stays an empty black box. Vias stay as read.
missing = []
black_boxes = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in drawn:
        cell.clear()
    elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
        cell.clear()
        black_boxes.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit("stream_gds: no layout for %s" % " ".join(sorted(missing)))
for gds_path in gds_paths:
    layout.read(gds_path)

# Library cells that the block does not use are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Signal vias are the technology LEF's (VIA12 to VIA67): none means the
# reader lost them
via_count = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_VIA"))
if via_count == 0:
    sys.exit("stream_gds: no signal via of the technology LEF in the layout")

layout.write(out_path)
print("stream_gds: wrote %s, top %s, %d cells, %d signal vias, empty macros: %s"
      % (out_path, top.name, layout.cells(), via_count, " ".join(sorted(black_boxes)) or "none"))
