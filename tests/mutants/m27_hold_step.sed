# ----------------------------------------------------------------------------
# m27_hold_step.sed  Frame-start hold ends two counts early
# ----------------------------------------------------------------------------
# Applied to scheduler.sv. A hold count of 5 or 6 drops to 0 a cycle early.
s/((hold_cover > hold_step) ? hold_cover - hold_step : 6'd0)/((hold_cover > hold_step + 6'd2) ? hold_cover - hold_step : 6'd0)/
