# ----------------------------------------------------------------------------
# m23_lookahead_search.sed  Lookahead entry 5 unseen by the current search
# ----------------------------------------------------------------------------
# Applied to scheduler.sv with sed -z. The destination match of entry 5 is
# held at 0 in the search for the current frame's length alone.
s/\(assign length_same_found = find_length([^;]*\)lookahead_valid, lookahead_dest,/\1lookahead_valid \& 6'b011111, lookahead_dest,/
