# ----------------------------------------------------------------------------
# parking_entry0.sed  Lookahead entry 0 never parks its held length
# ----------------------------------------------------------------------------
# The sign-off draw's mutant of the parking condition, for entry 0 alone.
s/park_ready\[i\]  = lookahead_valid\[i\] & lookahead_held\[i\] & ~staged;/park_ready[i]  = lookahead_valid[i] \& lookahead_held[i] \& ((i == 0) ? 1'b0 : ~staged);/
