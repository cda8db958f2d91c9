-GNUM_DEST=48
+define+BENCH_NUM_DEST
-f tb/bench.f
