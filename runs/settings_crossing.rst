Settings crossing after both resets
===================================

The interface promises that after both resets the block accepts its first
descriptor with the reset set, provided ``rst_cfg_n`` falls no later than 8 ns
after ``rst_core_n``. That failed when a COMMAND write (APPLY, or CLEAR_COUNT
alone) ended at the ``clk_cfg`` edge just before the configuration reset
began, with ``rst_core_n`` 5 to 8 ns ahead. This record covers the fix, its
tests, and the new layouts of all three levels (review D15).

Cause and fix
-------------

While it has no settings, the core loaded a set only when its synchronized
copy of ``settings_needed`` was up. That register is set from the synchronized
``settings_missing`` at every ``clk_cfg`` edge, and a transfer for a pending
APPLY or clear can start at the same edge. With the core reset 5 to 8 ns ahead,
the need rose at the first edge of the configuration reset, together with the
request of a transfer that carried the pre-reset set. Both reached the core at
once, and the core took that set about 36 ns before the reset set arrived.

The held set now carries ``held_answer``, the value of ``settings_needed``
before the transfer's first edge, and a core without settings loads only a set
that carries it (commit 901b900). The synchronizer that took ``settings_needed``
back into ``clk_core`` is gone. ``held_answer`` crosses with the held set, so
the SDC bounds its paths to ``settings_missing`` and the current-settings
clock gate to one ``clk_core`` period with no hold check, like the rest of
the held set (commit a47e754).

Tests
-----

``command_reset`` in the crossing testbench sweeps ``rst_core_n`` over 50 steps
of 160 ps up to 8 ns before the end of both kinds of write, with ``rst_cfg_n``
after that end and within 8 ns of ``rst_core_n``, both at their minimum
lengths. A monitor added to every test holds APPLY_PENDING to 20 ``clk_cfg``
cycles after the later of a write and the last reset.

==================================== ======================= =====================
``make cdc-sim``, 108 runs           RTL of 1510ae3          RTL of 901b900
==================================== ======================= =====================
Runs failed                          108                     0
COMMAND writes with a wrong set      16 to 34 of 100 a run   0
``rst_core_n`` lead of the misses    4.99 to 7.99 ns         \-
Wrong set valid in the core          34 to 37 ns             \-
APPLY_PENDING after write or reset   not measured            11 to 15.31 cycles
==================================== ======================= =====================

A miss from the old RTL, close to the case first worked through::

  command_reset miss: APPLY written at 186594001 ps, rst_core_n fell 6688 ps
  before and rst_cfg_n 1206 ps after, core held the set of the APPLY from
  186599898 to 186635732 ps

The fault entry ``d15_answer_from_arriving_need`` takes ``held_answer`` from the
need as it arrives. The faults check caught it at 1.x and at eight lanes
(13 of 13 and 18 of 18). The monitor failed as it should with its bound set to
12 cycles in a scratch copy. A scratch probe, not kept, also pulsed the core
reset twice, the second time up to 12 ns after the core had loaded its set,
with ``rst_cfg_n`` up to 8 ns after the second fall. It found no wrong set in
2,700 rounds, because a new transfer waits for the handshake of the last one,
which outlasts the need left over from the first reset.

First layout attempt
--------------------

Run signoff-all-4 (``make signoff`` at 901b900) was stopped after placement.
The new paths from ``held_answer`` were timed as ordinary ``clk_cfg`` to
``clk_core`` paths::

  Startpoint: u_cfg_cdc.held_answer (rising edge-triggered flip-flop clocked by clk_cfg)
  Endpoint: u_cfg_cdc.count[25] (rising edge-triggered flip-flop clocked by clk_core)
  Path Group: clk_core
                               -302.93   slack (VIOLATED)

With the SDC of a47e754 on that placed database, those paths end in the
max_delay group at +701.7 ps or more, and the worst setup slack at SS read
+123.1 ps. The early sign-off run on it passed sdc, constrained and exceptions.

Layouts
-------

Signoff-all-5 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean checkout of a47e754 with an empty ``build/``, the locked folder beside
it and an empty HOME. It built and signed off release 1.0.1 and, as an ECO on
it, release 1.1.1, in 3 h 57 min with the largest process at 23.1 GB::

  SIGNOFF PASS eauze_das: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS eauze_das_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
  OPEN partial_power (listed): ... against 45%

The new netlist has 162 fewer cells than the old one, and the placement came
out differently: -129.6 ps at SS after placement (``u_router_hist``, a 31-load
BUFx2), against +7.5 ps for the old netlist. Repair after the clock tree took
it to +5.2 ps, and the ECO stage ended at +6.1 ps at SS and +7.1 ps of hold at
FF by its own figures.

============================== ========================= =========================
Figure (sign-off)              1.0 (closing-3)           1.0.1 (signoff-all-5)
============================== ========================= =========================
Setup, SS / TT / FF            +5.4 / +97.2 / +146.0 ps  +6.2 / +98.3 / +148.5 ps
Hold, SS / TT / FF             +14.1 / +14.1 / +8.9 ps   +10.0 / +12.6 / +5.7 ps
Port register skew, SS         35.2 ps                   35.7 ps
Cells, synthesized / final     50,404 / 54,663           50,242 / 54,273
Wire length                    270,257 um                277,953 um
IR drop, VDD / VSS (estimate)  0.63% / 0.79%             0.57% / 0.85%
Power at TT (estimate)         64.6 mW                   64.6 mW
Idle; partial load             14.5%; 57.1%              13.6%; 56.8%
============================== ========================= =========================

The worst hold path at FF of 1.0.1 is ``desc_valid`` to
``u_intake.desc_ready_reg/D``.

Release 1.1.1 took 80 spare groups, one of which (``spare_28``) was taken out
again after the check of the new wires found a marker on it, and routed 85
nets in two rounds of under three minutes each. Its figures equal 1.0.1's but
hold at FF (+5.2 ps) and setup at FF (+147.9 ps).

Release 2.0.1
-------------

Signoff-all-5's derivative chain stopped in the route stage. Hold repair at
global route left four endpoints from ``desc_valid`` at FF
(``u_intake.in_valid`` at -25.7 ps), and the stage's own loop over them read
the second endpoint from a path object that the first hold buffer had made
stale::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  ...stl_vector.h:1149: ... operator[](size_type) const ...
  7# sta::Properties::getProperty(sta::PathEnd*, ...)

Commit a88c6fa takes the endpoints as names first, as the ECO stage already
did. The derivative then ran again as lanes8-run-6, ``make lanes8-signoff
SIGNOFF_ARGS=--record`` in a clean checkout of a88c6fa given signoff-all-5's
derivative stages up to the clock tree, which were found up to date. Its
first detailed route ran beside the 1.0.1 ECO stage's once the lock that makes
them take turns was released by hand (no result depends on it), with 34 GB in
use at the peak. It took 3 h 39 min and ended::

  SIGNOFF PASS eauze_das_lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

At global route the new loop put one hold buffer in front of
``u_intake.in_valid``, and setup guarded the rest. The ECO stage read -1.7 ps
of hold at FF with both corners loaded, and the hold stage, with FF alone,
found +3.86 ps (func) and +6.14 ps (shift) and changed nothing. Setup at SS
came out smaller than at 2.0, on ``desc_data[349]`` to
``u_intake.in_data[349]``.

============================== ============================ =========================
Figure (sign-off)              2.0 (lanes8-release-2)       2.0.1 (lanes8-run-6)
============================== ============================ =========================
Setup, SS / TT / FF            +24.95 / +104.2 / +147.7 ps  +4.8 / +96.6 / +141.4 ps
Hold, SS / TT / FF             +14.9 / +10.3 / +3.62 ps     +20.3 / +16.6 / +3.86 ps
Port register skew, SS         25.1 ps                      25.4 ps
Cells, synthesized / final     82,623 / 86,624              82,611 / 86,774
Wire length                    379,400 um                   383,132 um
IR drop, VDD / VSS (estimate)  0.75% / 1.23%                0.64% / 1.20%
Power at TT (estimate)         71.5 mW                      71.5 mW
Idle; partial load             8.5%; 31.5%                  8.6%; 31.4%
============================== ============================ =========================

The faults check judged eighteen faults, D15 among them, and caught all.
What did not run: a flat timing of a top, and a rerun of 1.0.1's route
stage at a88c6fa (by reading, its loop inserts nothing there as before).
