# ----------------------------------------------------------------------------
# slot_loop_zero.sed  Slot loop bound of the model lowered to zero
# ----------------------------------------------------------------------------
s/^    queued = SLOTS \* (1 + (frame_bytes + 7) \/ 8);$/    return 0;/
