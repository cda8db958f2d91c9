# ----------------------------------------------------------------------------
# m23_restart_read.sed  Restart read suppressed by a stale request
# ----------------------------------------------------------------------------
# Applied to scheduler.sv with sed -z. The restart read of allocation 0's
# length is left out whenever the last request's destination and slot match,
# whether or not that request was issued.
s/& ~(request_valid\[0\] & (request_dest\[0\] == restart_entry.dest) & (request_slot\[0\] == restart_slot))/\& ~(1'b1 \& (request_dest[0] == restart_entry.dest) \& (request_slot[0] == restart_slot))/
