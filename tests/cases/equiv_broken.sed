# ----------------------------------------------------------------------------
# equiv_broken.sed  Inverter at pready swapped for a buffer
# ----------------------------------------------------------------------------
# Read with sed -z, so one expression spans the instance's two lines.
s/ INV[A-Za-z0-9]*\(_ASAP7_75t_[RL] [^ ]* (\.A([^)]*),\n *\.Y(pready));\)/ BUFx2\1/
