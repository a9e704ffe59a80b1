# NOTCH OBSTRUCTIONS
# The L-shaped die's notch carries obstructions that the database reserves for
# itself (M8 to Pad), and the final report's clean-up, which destroys every
# obstruction before writing the DEF, stops on them (ODB-1111). Only the
# others are destroyed.
rename odb::dbObstruction_destroy ::destroy_any_obstruction
proc odb::dbObstruction_destroy { obstruction } {
  if { ![$obstruction isSystemReserved] } {
    ::destroy_any_obstruction $obstruction
  }
}

# M8 AND M9 RESISTANCE
# The platform gives the power layers no resistance, which stops the report's
# drop analysis (PSM-0021). They take the extraction rules' values, with M7's
# capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
