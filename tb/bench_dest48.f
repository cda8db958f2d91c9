-GNUM_DEST=48
-f tb/bench.f
