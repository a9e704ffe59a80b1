# FANOUT AND SLEW LIMITS
# A rotation or mantissa bit fans out to about a hundred partial-product gates
# spread over the pose and reciprocal multipliers. Such a net reached 323 ps
# at FF with extracted parasitics, and splitting it after routing cost 16 ps
# of setup (run fe-d, ECO 3). The repair steps split it from placement on,
# with a slew target under sign-off's 320 ps.
set_max_fanout 32 [current_design]
set_max_transition 250 [current_design]
