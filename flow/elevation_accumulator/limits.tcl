# SLEW TARGET
# The dispatch's update bus reaches all four tiles from one inverter each:
# with extracted parasitics 42 such drivers reached up to 399 ps at SS against
# sign-off's 320 ps, while the flow's estimate kept them under Liberty's limit
# (run top-i). The repair steps aim under sign-off's limit from placement on.
set_max_transition 250 [current_design]
