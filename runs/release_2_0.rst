Release 2.0
===========

Release 2.0 is the eight-lane grade, ``eauze_das_lanes8``: the release 1.1
function at ``LANES`` = 8, one query-head every 16 cycles, on a die of 226.152
x 144.720 um (32,728.7 um2). Its RTL and outline were frozen in the first full
pass (`Eight-lane first full pass <lanes8_first_pass.rst>`__). This record
covers the closing work on top of that pass and the release runs. Release 2.0
is the design of commit 291098e, at which the clean ``make signoff`` ran. The
commits after it change only ``README.md``, ``doc/`` and ``runs/``, which no
stage reads.

Changes
-------

* The locked limits were copied again. They hold one list of open items and a
  goal ``die_area_um2`` of at most 32,729 for the derivative. The stand-in that
  passed the old two-lists error as open was removed (review D12).
* ``signoff/pending`` lists ``partial_power`` again. It had been dropped with
  the derivative's two hold rows while release 1.x still misses the target.
* The derivative's faults check judges seventeen faults: the thirteen of
  release 1.x on the release 1.1 copy of the sources, and four of the
  eight-lane schedule. Each failed the bench in run faults-l8-2 (17 of 17,
  322 s).
* The hold stage takes its flavour changes by hold gained per setup lost
  (below, and review D14).
* In ``make signoff`` only the two detailed routes take turns
  (``flow/route_guard.tcl``), where the guard used to hold the whole route and
  ECO stages.

Hold at the descriptor port
---------------------------

The one path under the hold stage's 3 ps margin is ``desc_valid`` to
``u_intake.desc_ready_reg/D``. At FF alone, in sign-off's session and the hold
stage's alike, the data leaves at the reference register's early clock and
takes 61 ps through six cells, and the capture clock arrives 47.4 ps later
than that reference::

  202.71   reference clock (u_fuse.g_entry[0].g_chunk[0].chunk_entry[112]/CLK, early)
  263.78   data arrival at u_intake.desc_ready_reg/D
  250.12   capture clock at u_intake.desc_ready_reg/CLK (late)
  263.29   required, after 8.00 uncertainty and 5.17 library hold
    0.48   slack (MET), lanes8-hold-1

About 22 ps of the 47.4 ps is the 5% OCV derate on some 225 ps of insertion
delay, and the rest is the register's place in its tree, 11.7 ps after the
mean at FF (``make clock-targets``). The same six cells make the worst setup
path into that pin at SS, so every ps of hold there costs setup. A clock-side
fix (the register moved up its tree) or a delay cell placed next to the
register would both reroute wires and cost the same setup, because the short
arc is also the long arc. Flavour changes on the path cost no wire.

Each flavour step, tried alone on the ECO database:

============ ============== ========== =========== ===============
Cell         Change         Hold at FF Setup at SS Room left at SS
============ ============== ========== =========== ===============
input4227    BUFx2 L to R   +1.83 ps   -6.31 ps    +24.7 ps
_155893_     AND2x4 SL to L +1.34 ps   -4.79 ps    +26.2 ps
_155894_     AO21x2 SL to L +1.36 ps   -4.45 ps    +26.6 ps
rebuffer7245 BUFx2 L to R   +1.73 ps   -6.96 ps    +55.4 ps
_155907_     OR4x1 SL to L  +1.29 ps   -11.77 ps   +50.6 ps
_155908_     AOI21x1 L to R +1.22 ps   -5.47 ps    +56.9 ps
============ ============== ========== =========== ===============

The first three share a path to another register with 31.0 ps of room, which
is the room left shown. The old rule took the cell with the most setup room.
It stopped at +0.48 ps with a 50 ps guard (lanes8-hold-1), and at +2.63 ps with
a 30 ps guard (lanes8-hold-3), after taking the OR4x1 on to RVT for 2.2 ps of
hold and 21.7 ps of setup. The new rule tries each candidate alone, in the
judging sessions, and keeps the best hold per ps of setup while at least 25 ps
of room stays on every path through the cell. In lanes8-hold-5 it made four
changes in one round (``_155894_``, ``rebuffer7245``, ``_155908_``,
``_155907_``) and read::

  round 2: worst hold +3.62 ps at ff in func
  round 2: worst hold +8.73 ps at ff in shift
  hold alone: 4 flavour changes; no endpoint under 3.0 ps at ff

The shift session times no D-pin path, because the kit's scan flops carry
those arcs under a condition on SE, so the functional session judges the path.
Sign-off reads +3.6 ps at FF in both modes.

Sign-off
--------

Run lanes8-release-2 was ``make lanes8-signoff SIGNOFF_ARGS=--release`` at
291098e in the working build, with the locked folder beside the checkout. It
took 44 min 1 s with the final stage and views, and its largest process was
the sign-off command at 9.1 GB::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 423 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       17 of 17 items passed, 281 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS eauze_das_lanes8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

=============================== =================== =====================
Figure                          lanes8-signoff-3    lanes8-release-2
=============================== =================== =====================
Verdict                         FAIL, lock          PASS, 30 checks
Setup, SS / TT / FF             +25.0 / +106.8 /    +25.0 / +104.2 /
                                +149.2 ps           +147.7 ps
Hold, SS / TT / FF              +14.9 / +10.3 /     +14.9 / +10.3 /
                                +0.48 ps            +3.62 ps
Faults                          none listed         17 of 17
Die area                        32,728.7 um2        32,728.7 um2, goal 32,729
Power at TT, workload           71.48 mW (est.)     71.48 mW (est.)
Idle; one per 64 cycles         8.5%; 31.5%         8.5%; 31.5%
IR drop, VDD / VSS              0.75% / 1.23%       0.75% / 1.23% (est.)
=============================== =================== =====================

Setup at TT and FF fell by 2.6 and 1.5 ps because the worst path there is the
descriptor path itself. The own scripts passed on the final database: scan
shift through 16 chains and 8 SRAMs with 0 misses, the reset simulation,
operand holding in ``edges`` and ``workload`` at 16 cycles per head,
utilization 56.82%, SLVT 0.52%, gating 96.03%, port register spread and clock
slew in both modes, and the power targets (full load 30.076 mW, idle 2.570
mW, one descriptor per 64 cycles 9.460 mW at TT).

Clean make signoff
------------------

Run signoff-all-3 was ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a
clean clone of 291098e with an empty ``build/``, the locked folder beside it
and an empty HOME, under ``/usr/bin/time -v``. It took 4 h 25 min 18 s, its
largest process took 23.4 GB, and it exited with status 0::

  OPEN partial_power (listed): 57.1% of full-load standard-cell power at one descriptor per 64 cycles ...   (1.0 and ECO1)
  SIGNOFF PASS eauze_das: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS eauze_das_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS eauze_das_lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Lock passed at every level, and record is not applicable where ``--record``
writes ``runs/signoff.csv``. The only changed row is the derivative's
``hold_slack_ns`` (0.003615 for 0.000484). Every own script passed but the
listed power miss at 1.0 and ECO1: scan shift, reset simulation, clock and
design targets at all three levels, the crossing testbench (108 runs), operand
holding, and the power targets at 2.0 (31.5%).

Stage ends (start 08:12:56):

========== ======== ========= ========= ========= ============================
Level      cts      route     ECO       final     sign-off command
========== ======== ========= ========= ========= ============================
1.0        08:39    09:21     10:50     10:53     11:27
ECO1       \-       \-        11:40     11:43     12:12
2.0        09:08    10:13     11:42     11:51     12:38 (hold stage 11:48)
========== ======== ========= ========= ========= ============================

Only the detailed routes took turns. The derivative's route waited 348 s for
1.0's, 1.0's ECO waited 2,848 s for the derivative's route, and the
derivative's ECO waited 1,992 s for 1.0's, 1 h 26 min in all against about 1 h
50 min in signoff-all-2. The whole target took 3 min longer than
signoff-all-2's 4 h 22 min, because both chains spend most of their time in
their own two detailed routes (1.0 38 and 39 min, 2.0 51 and 52 min), which
cannot overlap, and the hold stage and seventeen faults were added. Running the
two routes at once would need about 39 GB for them alone.

The databases equal the working build's (SHA-256, first 16 digits):

=============================== ================================= ==========
File                            signoff-all-3                     Working
=============================== ================================= ==========
1.0 synthesized netlist         72eaf1b5c1ddba4d                  equal
1.0 floorplan, place, cts       1e652783, 4166a4e6, e04933e2      equal
1.0 route, final                a7c1374b, 1d04334f                equal
ECO1 netlist, placement         f8a4838b, 6d1e8cf2                equal
ECO1 routed and final           792a9e882232e507                  differs
2.0 synthesized netlist         1f495a81484da1c4                  equal
2.0 floorplan, place, cts       ec6abac2, 9b4cf9b8, 1a85b347      equal
2.0 route, ECO                  50d3d5f3, 74919e59                equal
2.0 hold stage, final           a8e651ab03001f20                  equal
=============================== ================================= ==========

The ECO1 routed database differs in its bytes only. ``flow/eco1.tcl`` writes
the list of nets to route again sorted by the tool's object handles, which
follow memory addresses, so the 87 names came out in another order
(``changed_nets.txt``), and the routing session's wires are replayed onto the
database in that order. Of the 105 figures of ECO1's sign-off report, all but
one run time are equal to the working build's. Sorting by name would change
the release 1.1 flow and rebuild its layout, so it is left open. The GDS files
differ in 870 bytes, six for each of the 145 cells, which is the writing date
of each structure.

CI
--

``.ci/run`` in a clean clone of 291098e with the locked folder beside it and
an empty HOME (run ci-6) passed in 1,415 s, at nice 5 beside the clean
``make signoff`` and lanes8-release-2. Lock passed at all three levels, and
the faults checks gave 12 of 12, 1 of 1 and 17 of 17. At c3a3550, which adds
only records and documents, ``.ci/run`` passed in 1,351 s on an otherwise idle
machine (run ci-7), about 7 minutes more than ci-5 because of the derivative's
faults.

Not checked
-----------

* Flat timing of a top with the block's netlist and SPEF is not run, and the
  hold margin of +3.6 ps at ``desc_valid`` rests on the block alone.
* Review D1 allows up to three added pipeline stages with the eight-beat
  result FIFO. None was added, so no fault can take one out; the eight-lane
  faults aim at the reservations and the ``LANES``-selected decodes instead.
  Two of them, the reservation faults, are also caught at four lanes.
