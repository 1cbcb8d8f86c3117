Cuts and short-edge gaps over the whole die
===========================================

Sign-off's DRC runs the flow's KLayout deck on sampled 10 um windows of a die
this large, so a fault in a window that it does not draw goes unseen. Two kinds
of fault were found in the streamed GDS outside that sampling: V8 cuts that
stick out of the M8 core ring in the eight-lane floorplan (the kit's V8.AUX.1),
and metal edges of 36 nm or less standing closer than 25 nm to a longer edge
(M1.S.2 to M3.S.2 of the design rule manual), which the deck words so that it
flags only gaps between two short edges. This record covers both, the check
that now judges them over each level's whole GDS (``make gds-rules``,
``scripts/check_gds_rules.py``) and run signoff-all-9, which lays out all three
levels with both fixes.

V8 cuts outside the core ring
-----------------------------

Cause. The banks' macro grid took a halo of 1.08 um on every side. pdngen keeps
the core grid's M8 out of that halo plus 0.5 um, and at the north and south
bank rows that reached the inner ring (VSS), 0.6 um outside the core, so the
M8 ring came in four pieces a side. At eight lanes one piece began at x =
62.632 um, inside the VSS strap at 62.07 to 62.67 um, and the via array
between that piece and the strap was 36 nm wide, with its cuts 2 nm outside
the strap.

Fix. Commit aecff57 gives the banks' grid its halo west and east only
(``-halo [list $halo 0 $halo 0]``). The core grid's M9 straps between bank
columns stay as they were, and the ring is whole again. The floorplans,
streamed to GDS and read by the check's cut rule:

====== ========== ============ ========== ============ ==========
Level  Commit     Ring pieces  V8 cuts    Outside M8   Outside M9
====== ========== ============ ========== ============ ==========
1.x    ecc55a1    4 a side     64,778     0            0
1.x    7f692f4    1 a side     67,070     0            0
2.0    ecc55a1    4 a side     85,232     16           0
2.0    7f692f4    1 a side     87,528     0            0
====== ========== ============ ========== ============ ==========

The 16 cuts are the places (62.671, 2.841 to 3.639 um) and (62.671, 141.081 to
141.879 um). No later stage draws on M8 or M9. The floorplan scripts of
releases 2.0 (291098e) and 2.0.1 (a88c6fa), and of signoff-all-8's 2.0.2
layout, are those of ecc55a1, so their GDS carries the same 16 cuts. Those of
releases 1.0, 1.1, 1.0.1 and 1.1.1 give the 1.x floorplan of ecc55a1, in which
the rule found none.

Short-edge gaps
---------------

Cause. The kit's technology LEF gives M1 no end-of-line rule and gives M2 and
M3 an end-of-line spacing of 18 nm, so the router is free to put a short edge
18 nm from a long one. On the flow's stock ``gcd`` on this kit (not our
design, routed in a scratch folder for this purpose) the check found two
sources:

- V1 pads that jut 1 to 11 nm out of a cell pin, because the pin is 1 nm off
  the pad's centre or the pad hangs from a horizontal pin bar, 18 nm from
  the neighbouring pin's long edge (M1);
- the jogs of the supply grid's via stacks, where the V2 and V3 pads differ
  in size, 21 nm from a routed M3 wire.

Fix. Commit 15d4e1a. ``scripts/tech_lef.py`` writes a run-time copy of the
technology LEF under ``build/`` that adds ``SPACING 0.025 ENDOFLINE 0.037
WITHIN 0.0`` to M1, M2 and M3, and every stage reads that copy. Within one net
the router's spacing rules do not look, so the pad hanging from a pin bar
stayed. Detailed routing in the route, ECO and ECO1 stages therefore keeps
each V1 pad inside its pin (``-via_in_pin_bottom_layer M1
-via_in_pin_top_layer M1``). The three attempts on ``gcd`` (flow defaults, 4
threads):

================ ========== ========= ========= ==========================
Attempt          M1 gaps    M2 gaps   M3 gaps   Router's markers at end
================ ========== ========= ========= ==========================
Kit LEF          82, 18 nm  0         8, 21 nm  0
End-of-line rule 16, 18 nm  0         0         0
And via in pin   0          0         0         0
================ ========== ========= ========= ==========================

Before the clean run, ``pin_access`` with the new LEF and via in pin ran on
the placed 1.0 database of a clean ``make signoff`` at 7f692f4 (4 threads, 6.5
minutes): every one of 171,715 cell pins got an access point.

Signoff-all-9
-------------

Run signoff-all-9 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean checkout of 15d4e1a with an empty ``build/``. Its 1.0 route stage
ended with no marker after 7,948 s of detailed routing (18,041 markers after
the first pass, 3,327 after the second, 2,317 after the third). Streamed to
GDS by hand (route-gds-1), that database passes every rule of the check:

====== ========== ========================================
Layer  Cuts       Short edges, gaps under the rule
====== ========== ========================================
V8     67,070     none outside M8 or M9 (V1 to V7 likewise)
M1     \-         1,215,880 short edges, no gap
M2     \-         537,134 short edges, no gap
M3     \-         340,564 short edges, no gap
M8     \-         55,560 short edges, no gap
M9     \-         none
====== ========== ========================================

The final GDS of release 1.0.2 in the same run passed ``make gds-rules``
inside ``make signoff``, with 67,070 V8 cuts and none outside its metals, and
no gap among 1,217,095 short edges on M1, 537,790 on M2, 341,128 on M3 and
55,560 on M8. The session that ran signoff-all-9 ended while ECO1 was being
placed and while the eight-lane ECO stage routed every net again, so 1.1.2 and
2.0.2 were not judged there (`Sign-off of the layout-rule mends`_).

.. _Sign-off of the layout-rule mends: layout_signoff.rst

What was not checked
--------------------

The check judges the short-edge rule only where the flow drew either edge,
because the kit's cells break the manual's reading of it on their own. It does
not judge the deck's other rules over the whole die, which sign-off's DRC
still samples.
