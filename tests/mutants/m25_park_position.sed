# ----------------------------------------------------------------------------
# m25_park_position.sed  Queue destination bit 2 read as 1 in parking
# ----------------------------------------------------------------------------
# Applied to scheduler.sv. Every queue position that the parking test reads
# compares its destination with bit 2 set.
s/        staged = staged || (3'(q) < queue_count \&\& queue_entry\[q\]\.dest == lookahead_dest\[i\]);/        staged = staged || (3'(q) < queue_count \&\& (queue_entry[q].dest | 6'b000100) == lookahead_dest[i]);/
