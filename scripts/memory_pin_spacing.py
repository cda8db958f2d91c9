# ----------------------------------------------------------------------------
# memory_pin_spacing.py  M4 spacing and width at memory pins
# ----------------------------------------------------------------------------
# Run as: klayout -b -r scripts/memory_pin_spacing.py -rd gds_file=GDS
#         -rd lef_files="A.lef B.lef" -rd report=FILE
#
# The memory abstracts place some M4 signal pins 24 nm from their own M4
# supply straps, below the 40 nm spacing of M4.S.2, and their pins are 24 nm
# squares, below the 44 nm horizontal width of M4.W.5. The block's wires land
# on those pins. This check holds the block's own M4 outside the signal pins
# to 40 nm from every memory pin shape that it does not cover, and the block's
# M4 with the pins that it covers to 44 nm of horizontal width.
import sys

import pya

spacing_um = 0.040
width_um = 0.044
metal = (40, 0)

# ----------------------------------------------------------------------------
# Memory abstracts
# ----------------------------------------------------------------------------
def read_abstracts(paths):
    abstracts = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    abstracts[macro] = {"supply": [], "signal": []}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    use = "signal"
                elif words[0] == "USE" and pin:
                    use = "supply" if words[1] in ("POWER", "GROUND") else "signal"
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer == "M4":
                    box = pya.DBox(*[float(value) for value in words[1:5]])
                    abstracts[macro][use].append(box)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    layer = None
                elif words[0] == "OBS":
                    pin = None
    return abstracts

abstracts = read_abstracts(lef_files.split())
if not abstracts:
    sys.stderr.write("memory_pin_spacing: no macro in %s\n" % lef_files)
    sys.exit(2)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
m4 = layout.find_layer(*metal)
if m4 is None:
    sys.stderr.write("memory_pin_spacing: no M4 in %s\n" % gds_file)
    sys.exit(2)

supply = pya.Region()
signal = pya.Region()
memory_cells = set()
placed = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name not in abstracts:
        continue
    memory_cells.add(instance.cell_index)
    placed += 1
    transform = instance.dcplx_trans
    for box in abstracts[name]["supply"]:
        supply.insert(pya.Box.from_dbox(box.transformed(transform) * (1.0 / dbu)))
    for box in abstracts[name]["signal"]:
        signal.insert(pya.Box.from_dbox(box.transformed(transform) * (1.0 / dbu)))
if placed == 0:
    sys.stderr.write("memory_pin_spacing: no memory instance in %s\n" % gds_file)
    sys.exit(2)

shapes = top.begin_shapes_rec(m4)
shapes.unselect_cells(list(memory_cells))
block_metal = pya.Region(shapes)
block_metal.merge()

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# Metal that a pin covers is the pin's own and is left to the abstract. Metal
# that touches a supply strap is the grid's connection to it; shorts are the
# routing and LVS checks' part.
outside = block_metal - signal
grid = outside.interacting(supply)
wires = outside - grid
distance = int(round(spacing_um / dbu))
markers = wires.separation_check(supply, distance)
markers += wires.separation_check(signal - block_metal, distance)
markers += grid.separation_check(signal, distance)

# Horizontal width, measured between vertical edges
covered = (block_metal + signal.interacting(block_metal)).merged()
narrow = covered.width_check(int(round(width_um / dbu)), False, pya.Region.Projection)
narrow = [pair for pair in narrow.each() if pair.first.dx() == 0]

with open(report, "w") as handle:
    handle.write("memories %d, supply shapes %d, signal pins %d, grid connections %d\n" % (placed, supply.count(), signal.count(), grid.count()))
    handle.write("spacing markers %d, width markers %d\n" % (markers.count(), len(narrow)))
    for pair in markers.each():
        first = pair.first.to_dtype(dbu)
        handle.write("spacing %.3f %.3f %.3f %.3f\n" % (first.x1, first.y1, first.x2, first.y2))
    for pair in narrow:
        first = pair.first.to_dtype(dbu)
        handle.write("width %.3f %.3f %.3f %.3f\n" % (first.x1, first.y1, first.x2, first.y2))

if markers.count() or narrow:
    print("FAIL memory-pin-spacing: %d places within %.0f nm of a memory pin shape, %d places narrower than %.0f nm"
          % (markers.count(), spacing_um * 1000, len(narrow), width_um * 1000))
    sys.exit(1)
print("PASS memory-pin-spacing: block M4 keeps %.0f nm from %d memory pin shapes of %d memories and %.0f nm of width at the pins it covers"
      % (spacing_um * 1000, supply.count() + signal.count(), placed, width_um * 1000))
