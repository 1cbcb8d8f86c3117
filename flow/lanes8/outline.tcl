# Outline of the eight-lane derivative, read by flow/floorplan.tcl and by scripts/check_floorplan.py.
# The specification derives it from 53% starting utilization of this level's synthesized cells and
# SRAMs at 1.6 to 1, with the core height a whole number of 2.16 um steps.
# Trial synthesis (make lanes8-synth): 10,069.1 um2 of cells and 5,617.9 um2 of SRAM, so the core
# needs 15,687.0 / 0.53 = 29,598 um2: 63 steps high (136.080 um) and 4,028 sites wide.
set core_width 217.512
set core_height 136.080
