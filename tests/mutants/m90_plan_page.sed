# ----------------------------------------------------------------------------
# m90_plan_page.sed  Page of a planned frame without the swap
# ----------------------------------------------------------------------------
# Applied to scheduler.sv with sed -z. The bench catches it, so the proof must
# find a difference.
s/(active_page_q ^ swap_next)/1'b0/
