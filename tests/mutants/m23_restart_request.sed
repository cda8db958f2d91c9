# ----------------------------------------------------------------------------
# m23_restart_request.sed  Restart read skipped on a stale request
# ----------------------------------------------------------------------------
# Applied to scheduler.sv. The restart read is skipped whenever the last
# request's destination and slot match entry 0, valid or not.
s/\& ~(request_valid\[0\] \& (request_dest\[0\] == restart_entry\.dest) \& (request_slot\[0\] == restart_slot));/\& ~(1'b1 \& (request_dest[0] == restart_entry.dest) \& (request_slot[0] == restart_slot));/
