# Outline and bank rows of the eight-lane derivative, read by flow/floorplan.tcl and held by
# scripts/check_floorplan.py.
# The core takes 53% starting utilization of the freeze netlist's cells (10,069.1 um2) and SRAMs
# (5,617.9 um2) at 1.6 to 1: 15,687.0 / 0.53 = 29,598 um2, 63 steps of 2.16 um high, 4,028 sites wide.
set core_width 217.512
set core_height 136.080
# The bank rows stand 40 um from the west core edge rather than in the middle, so that the lanes that
# the middle band cannot hold spill east toward the fuse unit and never across a bank row (run
# lanes8-place-3).
set west_band_width 40.000
