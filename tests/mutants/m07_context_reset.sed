# ----------------------------------------------------------------------------
# m07_context_reset.sed  Context entry 37 written during reset
# ----------------------------------------------------------------------------
# Applied to scheduler_context.sv with sed -z. A write to entry 37 wins over
# the reset, and a park still loses to both.
s/      if (rst) begin\n        context_entry\[d\] <= '0;\n      end else if (write_valid && write_dest == 6'(d)) begin\n        context_entry\[d\] <= write_data;\n      end else if (park_valid/      if (rst) begin\n        context_entry[d] <= '0;\n      end\n      if ((!rst || d == 37) \&\& write_valid \&\& write_dest == 6'(d)) begin\n        context_entry[d] <= write_data;\n      end else if (!rst \&\& park_valid/
