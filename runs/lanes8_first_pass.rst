Eight-lane first full pass
==========================

The first full pass of the derivative (run lanes8-pass-1) ran the flow of
commit eb891d8 from placement to views, one make target after the other at 7
threads, each under ``/usr/bin/time -v`` for its wall time and peak memory,
and then ``make lanes8-signoff SIGNOFF_ARGS=--record`` at commit 1b0f5df
(lanes8-signoff-1). Nothing else used more than a few threads while the
detailed routes ran, apart from two CI runs during the clock tree stage.

.. image:: lanes8_first_pass_layout.jpg

Stages
------

=============== ========== =========== ============================================
Stage           Wall time  Peak memory Result
=============== ========== =========== ============================================
place           11 min 8 s 2.5 GB      SS setup +23.8 ps, floorplan check 14 of 14
cts             34 min 41  2.6 GB      SS setup +1.8 ps, FF hold -40.2 ps, 2,416 hold cells
route           53 min 58  22.1 GB     0 router violations, SS +13.8 ps, FF hold -9.8 ps
eco             54 min 31  23.3 GB     70 cells, 87,369 nets routed again, FF hold +5.5 ps
final           2 min 57   4.3 GB      GDS of 514,265 instances
views           4 min 1    3.0 GB      LEF, SDC by mode, Liberty SS, TT and FF
=============== ========== =========== ============================================

Timing is the stage's own, on extracted wires from route on (setup at SS, hold
at FF, both with SS and FF loaded). Detailed routing itself peaked at 21.5 GB
in the route stage and 22.7 GB in the ECO stage (``DRT-0267``), against 16.1
GB and 16.6 GB for release 1.0 (closing-5). Two flat routes at once, one of
each level, would take about 38 to 39 GB, under the 44 GB that the machine
allows for them. The pass took 2 h 41 min from placement to views, against
1 h 50 min for release 1.0 at 8 threads.

Global routing had no overflow (M2 34.4%, M3 25.7%, M4 12.2%). Before its
repair, setup at SS was -34.4 ps on 130 endpoints with estimated wires, and
+0.3 ps after it. The routed, extracted result was 13.5 ps better, as in
release 1.x. The ECO stage found no setup to repair, put 64 hold buffers on 80
endpoints and 6 slew buffers, and, since that touches cells across the die,
routed every net again rather than the changed ones alone::

  eco: before, setup 13.0 ps at ss, hold -9.8 ps at ff, 0 slew or capacitance violations, 0 port registers over 42 ps from the mean
  eco: 70 cells added or resized, touching 140 nets; 87369 nets routed again
  eco: after, setup 12.0 ps at ss, hold 14.9 ps at ss and 5.5 ps at ff, 1 flavour changes, 0 slew or capacitance violations, 0 routing violations, 0 antenna violations

Worst slack by class
--------------------

The same classes as at placement, on the final database with the final
stage's own SPEF at SS (``find_timing_paths`` per class, propagated clocks):

========================================== ================ ================
Endpoints (SS, ps)                         lanes8-place-4   lanes8-pass-1
========================================== ================ ================
SRAM read and corner router, current map   +176.6           +172.2
SRAM read and corner router, history map   +164.2           +47.2
row stage, current / history map           +39.3 / +52.2    +37.6 / +49.6
row stage, current map (row_even)          +104.6           +81.8
column stage, current / history map        +121.3 / +125.0  +91.0 / +103.5
fuse weight products, current / history    +74.2 / +79.6    +57.3 / +74.1
fuse accumulators                          +78.3            +50.2
result FIFO entries                        +161.8           +132.8
descriptor input register (in_data)        +232.3           +12.0
address generation                         +118.3           +80.3
warp                                       +80.5            +43.0
SRAM inputs                                \-               +262.1
========================================== ================ ================

The descriptor input path (``desc_data[56]`` to ``u_intake.in_data[56]``) is
the worst class on the final database at +12.0 ps on the stage's own
extraction, against +232.3 ps at placement on ideal clocks. The sign-off
command reads the same path at +25.0 ps with its own port driver and load. The
history router's margin fell from +164.2 ps to +47.2 ps. Neither path was
examined further in this pass.

Own checks on the final database
--------------------------------

``make lanes8-signoff`` ran every own script of the derivative on its final
database (commit 1b0f5df):

* ``make scan-sim``: 16 chains (410 and 411 flops on ``clk_core``, 303 on
  ``clk_cfg``) and 8 SRAMs unchanged, 0 misses.
* ``make reset-sim`` at eight lanes: no unknown control output in 400 cycles
  after both resets.
* ``make operand-hold`` at eight lanes: operands held in ``edges`` and
  ``workload``, at 16 cycles per head.
* ``make design-targets``: utilization 53.00% at the floorplan and 56.82% at
  the end, SLVT 0.52% of 86,624 cells, 96.03% of 6,471 flip-flops behind a
  clock gate.
* ``make clock-targets``: pass in both modes at SS, TT and FF.
* ``make power-targets`` (TT, activity from the locked bench's ``workload``,
  ``idle`` and ``sparse`` runs on the final netlist)::

    workload standard-cell power  30.076 mW: internal 18.277, switching 11.697, leakage 0.102 mW
    idle     standard-cell power   2.570 mW: internal 1.968, switching 0.468, leakage 0.133 mW
    sparse   standard-cell power   9.460 mW: internal 6.112, switching 3.243, leakage 0.105 mW
    idle / workload: 8.5 % (limit at most 15 %)  pass
    sparse / workload: 31.5 % (limit at most 45 %)  pass

At eight lanes full load doubles the datapath's switching per cycle (30.1 mW
against 17.5 mW at four lanes), while idle and one descriptor per 64 cycles
cost about what they did, so both ratios fall well inside their targets, near
the plan's estimate of 9 to 10% and 32 to 33%. The SRAMs add about 23.9 mW in
every run (estimate, typical-only view).

Sign-off
--------

``signoff run signoff/eauze_das_lanes8.toml --record`` (within ``make
lanes8-signoff``, 31 min 32 s, peak 9.1 GB) judged the whole derivative, both
modes at SS, TT and FF::

  ERROR lock         1 of 2 items passed, 0 s
  FAIL  slack        40 of 42 items passed, 469 s
  SIGNOFF FAIL eauze_das_lanes8 (not signed off): 26 passed; failed: lock, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: function on RTL and on both netlists from four
starts (gatesim 24 of 24), equivalence of all 6,471 registers, coverage,
mutants (29 of 30, control 20 of 20), crossings, structure, placement, grid,
routing (0 violations, 0 opens, 0 shorts), DRC (258 rules), LVS, electrical,
clocks, constraints and both goals.

================================ =========================================================
Figure                           lanes8-signoff-1
================================ =========================================================
setup, SS / TT / FF              +25.0 ps (``desc_data[56]`` to ``u_intake.in_data[56]``) / +106.8 / +149.2 ps
hold, SS / TT / FF               +14.9 / +7.9 / -2.1 ps (``desc_valid`` to ``u_intake.desc_ready_reg``)
port register skew, SS / TT / FF 25.1 / 23.2 / 21.5 ps (limit 47.15 ps)
clock-pin slew at TT             25.8 ps (limit 60 ps)
static IR drop, VDD / VSS        0.75% / 1.23% (estimate)
power at TT, workload            71.5 mW, 48.0 mW of it SRAM (estimate)
cells                            82,615 synthesized, 86,624 placed, 11,200 um2
die                              226.152 x 144.720 um, 32,728.7 um2
wire                             379,400 um
================================ =========================================================

The lock check stops in this working folder because the locked folder holds
two pending lists, and the command refuses a pending row for lock. Its files
item passes.

The one timing miss is hold at FF on the input port ``desc_valid`` into the
``desc_ready`` register, by 2.1 ps in both modes (one endpoint of 13,578). The
ECO stage read the same path at +5.5 ps on its own extraction, inside its
10 ps hold margin, and left it there (RSZ-0064), so the stage and sign-off
differ by 7.6 ps on this input path. Both items stand in ``signoff/pending``
with their figure. The setup margin at SS (+25.0 ps) is larger than release
1.x's (+5.4 ps), and TT hold (+7.9 ps) is the next smallest margin.

Not run in this pass: the faults of release 1.x on the derivative's sources
(its configuration lists none), the ``--release`` run, and a ``make signoff``
from a clean checkout with both chains side by side.

Releases 1.0 and 1.1 after the shared edits
-------------------------------------------

The derivative changed two files that release 1.0 builds from: ``eauze_das``
takes its lane count from ``EAUZE_DAS_LANES``, and ``flow/floorplan.tcl``
reads a level's outline and bank row settings. In the working build at eight
threads, ``make final NUM_CORES=8`` and ``make eco1-final NUM_CORES=8`` at
commit eb891d8 ran synthesis and the floorplan again, found their outputs
unchanged and every later stage up to date:

=============================== ======================================================================
File                            SHA-256
=============================== ======================================================================
1.0 synthesized netlist         ``72eaf1b5c1ddba4d63776458ad536d069670f0055348ed1eaa4e726334df617d``
1.0 floorplan database          ``1e6527837d066b0e8797cb5384f8e750408ccd092de5d776f8cf79360d3ce004``
1.0 final database              ``1d04334f5163840d346d60d3978669bbf41dfe1444dc69be2a145b033e5e0bee``
ECO1 synthesized netlist        ``f8a4838b5ca5dcbcf51d1633d6a0edfb47c544f5bbf88dc03ee75326bf15ccc3``
ECO1 placement                  ``6d1e8cf2be43ad24dc68a0d42c76dbdade8470ade4111635ea404d5541d0a09c``
=============================== ======================================================================

These equal the checksums of closing-5, and ``runs/signoff.csv`` keeps the
rows of both levels unchanged. A rebuild of both chains from a clean checkout
was not part of this pass.

Both chains in one make signoff
-------------------------------

``make signoff NUM_CORES=8`` in the working folder at commit ade0541 (run
signoff-all-1), with every stage of the three levels up to date, ran the 1.x
chain beside the derivative and took 50 min 7 s::

  OPEN partial_power (listed): 57.1% of full-load standard-cell power at one descriptor per 64 cycles ...
  SIGNOFF FAIL eauze_das_lanes8 (not signed off): 27 passed; failed: lock; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL eauze_das (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL eauze_das_eco1 (not signed off): 30 passed; failed: lock; not applicable: antenna, rebuilt, levels

The 1.x power miss was printed as open at both 1.x levels, and every other own
script passed at all three. Each sign-off failed only on lock, which stops on
the locked folder's two pending lists beside this working folder, and the
target therefore failed. The derivative's record check passed on the rows of
lanes8-signoff-1. Not run: ``make signoff`` from a clean checkout, which would
build all three levels side by side.
