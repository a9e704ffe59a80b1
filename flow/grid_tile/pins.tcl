# PINS
# Every pin is on the north edge, which faces the top's spine.
set_io_pin_constraint -region top:* -pin_names [get_ports *]
