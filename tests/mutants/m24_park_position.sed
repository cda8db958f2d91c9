# ----------------------------------------------------------------------------
# m24_park_position.sed  Queue position 0 destination bit 2 held high
# ----------------------------------------------------------------------------
# Applied to scheduler.sv with sed -z. Only the parking test of lookahead
# entry 5 sees the changed bit.
s/staged = staged || (3'(q) < queue_count && queue_entry\[q\].dest == lookahead_dest\[i\]);/staged = staged || (3'(q) < queue_count \&\& (queue_entry[q].dest | ((q == 0 \&\& i == 5) ? 6'd4 : 6'd0)) == lookahead_dest[i]);/
