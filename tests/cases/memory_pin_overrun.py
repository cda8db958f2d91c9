# ----------------------------------------------------------------------------
# memory_pin_overrun.py  GDS copy with one wire run past a memory pin
# ----------------------------------------------------------------------------
# Run as: klayout -b -r tests/cases/memory_pin_overrun.py -rd gds_file=IN
#         -rd out_file=OUT
# Puts an M4 wire end in the top cell across the inner edge of the first
# memory signal pin that lies in line with a supply strap, 10 nm short of it.
import sys

import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
drawing = layout.layer(40, 0)
pins = layout.find_layer(40, 251)

for instance in top.each_inst():
    if not instance.cell.name.startswith("fakeram"):
        continue
    shapes = [shape.dbbox().transformed(instance.dcplx_trans) for shape in instance.cell.shapes(pins).each()]
    small = [box for box in shapes if box.width() < 0.05 and box.height() < 0.05]
    large = [box for box in shapes if box.width() > 1.0]
    for pin in small:
        for strap in large:
            if strap.bottom > pin.bottom or strap.top < pin.top:
                continue
            if 0 < pin.left - strap.right < 0.05:
                wire = pya.DBox(strap.right + 0.010, pin.bottom, pin.right, pin.top)
            elif 0 < strap.left - pin.right < 0.05:
                wire = pya.DBox(pin.left, pin.bottom, strap.left - 0.010, pin.top)
            else:
                continue
            top.shapes(drawing).insert(wire)
            layout.write(out_file)
            print("memory_pin_overrun: wire %s beside strap %s" % (wire, strap))
            sys.exit(0)

sys.stderr.write("memory_pin_overrun: no pin in line with a strap\n")
sys.exit(1)
