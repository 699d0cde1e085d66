# GDS of a routed level: klayout -zz -r flow/lib/gds.py -rd design=DEF
#   -rd lefs="TECH.lef CELLS.lef ..." -rd cells="A.gds B.gds ..." -rd out=OUT.gds
#
# The DEF is read with every LEF named by its own path, since the reader
# otherwise looks for LEFs beside the DEF and drops the vias with a warning
# only. Cells and macros come in as empty placeholders that the GDS files
# then fill; a block's GDS keeps the kit cells already read.

import os
import tempfile

import pya

# Stream layers of SG13G2: drawing 0, pin 2, pin label 25
METALS = [
    ("Metal1", 8, "Via1", 19),
    ("Metal2", 10, "Via2", 29),
    ("Metal3", 30, "Via3", 49),
    ("Metal4", 50, "Via4", 66),
    ("Metal5", 67, "TopVia1", 125),
    ("TopMetal1", 126, "TopVia2", 133),
    ("TopMetal2", 134, None, None),
]

map_lines = []
for metal, number, via, via_number in METALS:
    map_lines.append(f"{metal} NET,SPNET,PIN,LEFPIN,VIA,FILL {number} 0")
    map_lines.append(f"{metal} PIN,LEFPIN {number} 2")
    map_lines.append(f"NAME {metal}/PIN {number} 25")
    map_lines.append(f"{metal} LEFOBS {number} 4")
    if via:
        map_lines.append(f"{via} NET,SPNET,PIN,LEFPIN,VIA {via_number} 0")
map_lines.append("DIEAREA ALL 189 4")

layer_map = tempfile.NamedTemporaryFile("w", suffix=".map", delete=False)
layer_map.write("\n".join(map_lines) + "\n")
layer_map.close()

lef_files = [os.path.abspath(path) for path in lefs.split()]
for path in lef_files:
    if not os.path.isfile(path):
        raise RuntimeError(f"gds: no LEF {path}")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map.name
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.dbu = 0.001
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
os.unlink(layer_map.name)
top = layout.top_cell()
print(f"gds: {design} read, top cell {top.name}")

# Cell layouts fill the placeholders; cells of a later file that exist
# already stay as they are
for path in cells.split():
    if not os.path.isfile(path):
        raise RuntimeError(f"gds: no GDS {path}")
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, merge)
    print(f"gds: {path} merged")

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()]
if empty:
    raise RuntimeError(f"gds: {len(empty)} cells without layout, such as {empty[0]}")

layout.write(out)
print(f"gds: wrote {out}, {layout.cells()} cells")
