# ----------------------------------------------------------------------------
# memory_pin_stub.py  GDS copy with a short stub on a memory pin
# ----------------------------------------------------------------------------
# Run as: klayout -b -r tests/cases/memory_pin_stub.py -rd gds_file=IN
#         -rd out_file=OUT
# Puts a 24 nm high M4 stub in the top cell over the first memory signal pin
# that no block metal touches, reaching 10 nm past its outer edge, so that
# the pin and the stub are 34 nm wide.
import sys

import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
drawing = layout.layer(40, 0)
pins = layout.find_layer(40, 251)
block_metal = pya.Region(top.shapes(drawing))

for instance in top.each_inst():
    if not instance.cell.name.startswith("fakeram"):
        continue
    outline = instance.dbbox()
    for shape in instance.cell.shapes(pins).each():
        pin = shape.dbbox().transformed(instance.dcplx_trans)
        if pin.width() > 0.05 or pin.height() > 0.05:
            continue
        if not block_metal.interacting(pya.Region(pya.Box.from_dbox(pin * (1.0 / dbu)))).is_empty():
            continue
        if abs(pin.right - outline.right) < 0.001:
            stub = pya.DBox(pin.left, pin.bottom, pin.right + 0.010, pin.top)
        elif abs(pin.left - outline.left) < 0.001:
            stub = pya.DBox(pin.left - 0.010, pin.bottom, pin.right, pin.top)
        else:
            continue
        top.shapes(drawing).insert(stub)
        layout.write(out_file)
        print("memory_pin_stub: stub %s on pin %s" % (stub, pin))
        sys.exit(0)

sys.stderr.write("memory_pin_stub: no free memory pin on an outline edge\n")
sys.exit(1)
