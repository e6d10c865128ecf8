# ============================================================================
# merge_gds.py    Final DEF and cell layouts merged into one GDS
# ============================================================================

# Run with: klayout -zz -r flow/merge_gds.py -rd def=DEF -rd gds=OUT
#           -rd lefs="LEF ..." -rd cells="GDS ..." -rd top=NAME
#           -rd tech=LYT -rd empty=REGEX

import os
import re
import sys

import pya


def fail(message):
    print(f"GDS MERGE FAILED: {message}")
    sys.exit(1)


def needed(name):
    value = globals().get(name)
    if not value:
        fail(f"no value for {name}")
    return value


def_file = os.path.abspath(needed("def"))
gds_file = os.path.abspath(needed("gds"))
lef_files = [os.path.abspath(path) for path in needed("lefs").split()]
cell_files = [os.path.abspath(path) for path in needed("cells").split()]
top_name = needed("top")
tech_file = needed("tech")
empty_allowed = re.compile(needed("empty"))

for path in [def_file, tech_file] + lef_files + cell_files:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The technology's own LEF list counts from the DEF's folder, and a DEF read
# from anywhere else loses its vias with no more than a warning. The LEFs are
# therefore given by absolute path here, and the via count checked below.
technology = pya.Technology.technology_from_xml(open(tech_file).read())
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    fail(f"no top cell {top_name} in {def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Every cell that the DEF places keeps its instances, and its abstract shapes
# from the LEF give way to the drawn layout of the cell libraries. Via cells
# of the DEF are kept as read.
library_names = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    library_names.update(cell.name for cell in library.each_cell())

placed = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in library_names or empty_allowed.match(cell.name):
        placed.add(cell.name)
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_files:
    layout.read(path, merge)

# Cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {missing[:5]}")

if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells after the merge")

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# Layer numbers of V1 to V9 in the platform's map
via_numbers = {21, 25, 35, 45, 55, 65, 75, 85, 95}
via_layers = [index for index in layout.layer_indexes()
              if layout.get_info(index).layer in via_numbers]
if not any(not top.begin_shapes_rec(index).at_end() for index in via_layers):
    fail("the layout holds no via shapes")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(placed)} cell masters, top {top_name}")
