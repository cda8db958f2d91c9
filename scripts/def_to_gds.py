# ----------------------------------------------------------------------------
# def_to_gds.py  Stream the routed layout with cell and memory views
# ----------------------------------------------------------------------------
import sys

import pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Given with klayout -rd: def_file, gds_file, tech_file, lef_files, cell_gds
# (space separated lists) and pin_datatype.
def_path = def_file
out_path = gds_file
lef_list = lef_files.split()
gds_list = cell_gds.split()
pin_type = int(pin_datatype)

# ----------------------------------------------------------------------------
# DEF with LEF views
# ----------------------------------------------------------------------------
# The technology's own LEF path counts from the DEF's folder, so every LEF is
# named here by its full path; a missing one would drop the vias unnoticed.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_list
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each library cell's LEF view gives way to its layout. The memories have no
# layout; they are emptied below.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
replaced = set()
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    replaced |= {cell.name for cell in library.each_cell()}
    layout.read(path, gds_options)

macros = set()
for path in lef_list:
    with open(path) as handle:
        macros |= {line.split()[1] for line in handle if line.startswith("MACRO ")}
used = {layout.cell(index).name for index in top.each_child_cell()}
memories = sorted(name for name in used & macros if name.startswith("fakeram"))
missing = sorted((used & macros) - replaced - set(memories))
if missing:
    sys.stderr.write("def_to_gds: no layout for cells %s\n" % " ".join(missing))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Memories as black boxes
# ----------------------------------------------------------------------------
# The memories have no layout in the kit. Each is streamed as an empty cell
# that keeps its name and its placement, as stock layouts of this kit stream
# them, so that sign-off takes it as a black box and compares its pins from
# its abstract. Shapes on the pin datatype count as metal there, so none of
# the abstract's pins or obstructions is written into the cell.
for name in memories:
    layout.cell(name).clear_shapes()

# ----------------------------------------------------------------------------
# Pins as metal
# ----------------------------------------------------------------------------
# DEF pins land on the pin datatype alone. The block's ports are copied to the
# drawing datatype of their layer, so that they are metal in the stream as they
# are in the database.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_type:
        continue
    drawing = layout.layer(info.layer, 0)
    top.shapes(drawing).insert(top.shapes(index))

# Unused top cells from the libraries are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_path)
print("def_to_gds: %s, %d masters from cell layouts, %d memories from LEF" % (out_path, len(used & replaced), len(memories)))
