# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 feed the top's own cells. M7 to
# M9 carry the supply across the die, over the partitions, with M8 and M9 for
# power only and M9 as the supply pin layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
# The drop analysis draws each partition's current at its pins along the
# partition's centre line, so the M6 pin straps carry it to the nearest M7
# strap of their net: at a 10.8 um pitch that took up to 7.6 mV over 4.7 um
# (run top-i, u_tile0). M7 at a 5.4 um pitch per net halves the distance and
# takes a fifth of M7's tracks, of which global routing used 3% (run top-i).
# M8 and M9 carry no signals: at the deck's widest (2 um) and a 7.2 um pitch
# they take 56% of each layer, against 15% before. In a trial on top-i's
# placement (this grid rebuilt there, the bump feeds of bumps.tcl, and the
# drop script of top-i's sign-off run rerun on it outside the flow) the drop read 0.98%
# on VDD and 1.09% on VSS, against 3.83% and 3.61% in that sign-off run.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's V6 and V8 spacing rules need wider cut pitches than pdngen's own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition brings its supply out on M6 straps, which the top's M7
# straps cross. The halo keeps the core grid's M5 straps off the partitions'
# edges: ending 0.13 um above the tiles' north pins, on the same tracks, they
# left 22 M5 spacing markers and 55 router markers there (run top-i). With
# 0.5 um they end at the first rail that they feed, 1.06 um from the edge.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {grid_tile front_end} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SNAPSHOT
define_pdn_grid -name snapshot -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid snapshot -layers {M4 M5}
