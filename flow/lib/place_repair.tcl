# SETUP REPAIR AT PLACEMENT
# Long top wires and port paths are buffered and sized against ideal clocks.
# Hold is left for after the clock tree, where it can be measured.
repair_timing_helper -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
