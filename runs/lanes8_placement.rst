Eight-lane placement and floorplan
==================================

Every run here is ``make lanes8-place`` at 7 threads on the frozen netlist of
lanes8-synth-1, or the same scripts run by hand on a copy of its settings: the
floorplan with the outline of ``flow/lanes8/outline.tcl`` (core 217.512 x
136.080 um), scan flops, global placement, scan stitching, port buffers and
electrical repair, with SS and FF loaded, the ``func`` constraints, 5% derates
and 28 ps of setup uncertainty, on ideal clocks. Hold before the clock tree is
on ideal clocks too.

First placement
---------------

With the bank rows centred in x as in release 1.x (lanes8-place-1, commit
2e0020b), placed WNS at SS was -54.6 ps, against the -47 ps (5% of the period)
that the derivative may miss at this stage. Global routing had no overflow.
Six endpoints failed, all bits 99 to 104 of ``u_interp_cur.row_difference``,
which is lane 6 of the current-map row stage::

  Startpoint: u_router_cur.step_y_odd[62]
  Endpoint: u_interp_cur.row_difference[104]
     3   28.86   19.84   38.74  257.13 ^ wire5559/Y (BUFx16f_ASAP7_75t_L)
     2    1.77   22.94  103.69  360.82 ^ _113241_/Y (OA21x2_ASAP7_75t_L)
   ...
     1   24.93   22.78   35.81  890.06 v place2049/Y (BUFx10_ASAP7_75t_L)
                138.35   45.16  935.23 v u_interp_cur.row_difference[104]/D (SDFHx1_ASAP7_75t_L)
                                -54.56   slack (VIOLATED)

The logic is about 600 ps of multiply and add, as in release 1.x. The rest is
wire. The start flop sits at x = 170 um, east of the north bank row, the
multiplier's gates at x = 10 to 18 um in the north-west corner and the end flop
at x = 160 um again. Lane 6's router registers were split across the bank row:
its ``step_y_even`` and x weight copies at x = 28 to 42 um, its ``step_y_odd``,
``step_x`` and ``pixel`` at x = 160 to 174 um. The middle band under the banks
is full at eight lanes, so lane logic spills into both flanks of each bank
row, and the placer splits a lane between them at random. The layout and maps
of this run show the spill (``runs/lanes8_trial_centred_*.jpg``).

Worst slack by class
--------------------

========================================= ============== ==============
Endpoints (SS, placed, ps)                lanes8-place-1 lanes8-place-w40
========================================= ============== ==============
SRAM read and corner router, current map  +158.2         +176.6
SRAM read and corner router, history map  +133.1         +164.2
row stage, current map (row_difference)   -54.6          +39.3
row stage, history map (row_difference)   +22.2          +52.2
row stage, current map (row_even)         +69.5          +104.6
column stage, current map (sample)        +86.2          +121.3
fuse weight products, current / history   +75.8 / +80.5  +74.2 / +79.6
fuse accumulators                         +79.6          +78.3
result FIFO entries                       +169.9         +161.8
descriptor input register (in_data)       +229.4         +232.3
intake control (context_load)             +56.8          +23.8
address generation                        +98.7          +118.3
warp                                      +82.2          +80.5
========================================= ============== ==============

Each row is the worst endpoint of its registers (``find_timing_paths`` on the
placed database with placement parasitics). The weight and fraction fan-out to
eight multipliers a pipeline needed no change: each lane keeps its own copy of
the x weights, the y weight and the fuse weights, and their products met with
about 75 ps to spare. No class is short of logic depth, so the RTL stays as it
is.

What was tried
--------------

* A shorter row stage in the RTL. The two x weights of a lane add up to 64, so
  the row difference equals 64 Dodd + wx_even (Deven - Dodd), one multiplier a
  lane instead of two, with the difference of the y steps formed in the corner
  router, which has 130 ps or more to spare. The change was switched by
  ``LANES``, but even its unused port alone changed the four-lane netlist
  (SHA-256 ``dd426b32...`` instead of ``72eaf1b5...``), because ABC maps a
  netlist whose order differs. The 1.0 netlist must keep its checksum, so the
  change was dropped before any placement.
* A denser placement (global placement at a target density of 0.70 and 0.80
  in place of 0.60, hand runs lanes8-place-d70 and -d80). The split moved to
  lane 1 of the history map, at -50.8 ps and -87.3 ps, so density was not the
  cause.
* Bank rows moved west (hand runs lanes8-place-w50 and -w40). With the west
  band 50.652 um wide, as in release 1.x, WNS was +20.1 ps, and with 40 um
  +23.8 ps. The front end (intake, warp, address generation and the register
  port) does not grow with the lanes and fits in 40 um, and every lane that
  the middle band cannot hold now spills east, toward the fuse unit, and never
  across a bank row. Global routing had no overflow, and its wire fell from
  483,139 um to 463,782 um.

Floorplan
---------

``flow/lanes8/outline.tcl`` sets ``west_band_width`` to 40 um. The rest is as
in release 1.x: both bank rows as two facing pairs flush with the north and
south core edges, 1.08 um halos, soft blockages over the pin channels, the fill
pins above the north row, the descriptor pins on the west edge and the result
pins on the east edge in the 1.x order, and the M8 and M9 grid. The south pins
of the register port now share 38.9 um west of the history row, and the scan
pins spread east of it.

.. image:: lanes8_trial_west40_layout.jpg

The maps of the first placement (centred rows) are
``lanes8_trial_centred_layout.jpg``, ``lanes8_trial_centred_density.jpg`` and
``lanes8_trial_centred_congestion.jpg``, and the congestion map with the rows
moved west is ``lanes8_trial_west40_congestion.jpg``.

Placement of the first full pass
--------------------------------

``make lanes8-place`` at commit eb891d8 (lanes8-place-4, the placement of the
first full pass) rebuilt the floorplan with these settings and placed exactly
as the hand run lanes8-place-w40 did::

  ss setup: worst slack 23.8 ps, total negative slack 0.0 ps
  ss hold: worst slack 12.2 ps, total negative slack 0.0 ps
  ff setup: worst slack 154.5 ps, total negative slack 0.0 ps
  ff hold: worst slack -14.1 ps, total negative slack -290.5 ps
  PASS height steps: core height 136.080 um is 63.000 steps of 2.16 um
  PASS scan chains: 16 chains of 410, 411, ... 411, 303 flops, 6467 of 6467 scan flops stitched; 0 problems
  PASS floorplan: 0 of 14 checks failed

It took 11 min 8 s with a peak of 2.5 GB. The floorplan check's new height
item was seen to fail on a scratch floorplan 135.540 um high ("FAIL height
steps: core height 135.540 um is 62.750 steps of 2.16 um"). Hold at FF before
the clock tree is on ideal clocks, as in release 1.x, and is repaired after
the tree.
