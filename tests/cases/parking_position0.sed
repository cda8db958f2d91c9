# ----------------------------------------------------------------------------
# parking_position0.sed  Queue position 0 misread in entry 5's parking test
# ----------------------------------------------------------------------------
# The sign-off draw's mutant of the parking condition: destination bit 2 of
# queue position 0 reads as 1 where lookahead entry 5 is compared.
s/        staged = staged || (3'(q) < queue_count \&\& queue_entry\[q\]\.dest == lookahead_dest\[i\]);/        staged = staged || (3'(q) < queue_count \&\& (((q == 0) \&\& (i == 5)) ? (queue_entry[q].dest | 6'b000100) : queue_entry[q].dest) == lookahead_dest[i]);/
