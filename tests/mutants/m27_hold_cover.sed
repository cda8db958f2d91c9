# ----------------------------------------------------------------------------
# m27_hold_cover.sed  Frame-start hold cover compared with 6
# ----------------------------------------------------------------------------
# Applied to scheduler.sv with sed -z. The hold count falls by 4 from 31 and
# never holds 5 or 6, so the comparison with 6 gives the same next value.
s/((hold_cover > 6'd4) ? hold_cover - 6'd4 : 6'd0)/((hold_cover > 6'd6) ? hold_cover - 6'd4 : 6'd0)/
