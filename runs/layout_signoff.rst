Sign-off of the layout-rule mends
=================================

Runs signoff-all-10 and signoff-all-11 are ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from a clean checkout, of 02e0966 and of dd0c70e, with
an empty ``build/``, the locked folder beside it and an empty HOME. They lay
out all three levels with the second-reset mend of 83e18dd, the floorplan that
keeps the banks' grid halo off the core ring, and the routing rules against
short-edge gaps (`Cuts and short-edge gaps over the whole die`_). Three
changes of 02e0966 came with them.

.. _Cuts and short-edge gaps over the whole die: layout_rules.rst

Short-edge gaps fail the level
------------------------------

Until 02e0966 a level whose final GDS had short-edge gaps passed ``make
signoff``, since ``scripts/listed_miss.py`` passed the failure of ``make
gds-rules`` as the listed row ``gds_rules``. That row is about the sign-off
command's sampled DRC and gives no figure for a gap, so a gap passed unmeasured.
Each level now runs ``make gds-rules-step``, which fails on any failure of the
rules. ``make gds-rules-test`` runs that step on a layout named as a level's
final GDS, with every metal and cut and one M2 gap of 20 nm: the step fails
there and passes without the gap. With the old step the gap case passed, with
``OPEN gds_rules (listed)``, and the test failed.

Power on the level's own wires
------------------------------

``make power-targets`` gave the same standard-cell figures at 1.0.2 (17.518,
2.489 and 9.983 mW) on the layouts of signoff-all-8 and signoff-all-9, which
differ. The script ran ``extract_parasitics`` on the routed database and then
timed it, but that command fills the database and not the timer, so no wire
was ever annotated. We checked this on the flow's stock ``gcd`` (power-probe-1),
routed by the flow's defaults at 4 threads, with every input toggling at 0.2:

=============================== ======================= ============== ==============
Parasitics                      Drivers without wires   Switching      Total
=============================== ======================= ============== ==============
none                            all                     0.265 mW       0.937 mW
``extract_parasitics``          444 of 444              0.265 mW       0.937 mW
the final stage's SPEF          13 (ties, constants)    0.324 mW       0.997 mW
=============================== ======================= ============== ==============

So every routed power figure up to signoff-all-9 is that of the cell pins
alone, without wire capacitance. Why the two layouts gave exactly the same
figures was not traced further, since their databases are gone. The script
now reads the final stage's SPEF (``POWER_SPEF``), fails when a routed
database comes without one, and fails when more than 0.5% of ports and cell
outputs carry no parasitics. On signoff-all-10's final 1.0.2 database, run by
hand beside the run, it failed with no SPEF given (``is routed and no SPEF of
its wires is given``) and with a SPEF cut to its first ten nets (``55897
drivers without parasitics``). With the whole SPEF 57 of 56,104 drivers carry
none, and the figures rose:

========================== ========== ========== ==========
1.0.2, standard cells      Workload   Idle       Sparse
========================== ========== ========== ==========
pins alone, signoff-all-9  17.518 mW  2.489 mW   9.983 mW
wires, signoff-all-10      20.118 mW  2.762 mW   11.410 mW
share of workload          \-         13.7%      56.7%
========================== ========== ========== ==========

ECO stage without a new route
-----------------------------

The ECO stage mended the route stage's last misses by repair and then routed
every net again. With the short-edge rules one detailed route of 1.0 takes
2.2 hours at 8 threads (signoff-all-9), and the eight-lane one longer, so a
whole ``make signoff`` no longer fitted in one working session. Where the
route stage leaves no slew, capacitance or port-register miss, the stage now
first tries flavour changes on the route stage's own wires, which move no
wire. If they meet every slack at both corners, the route database goes on
with those changes. Otherwise they are undone and the old round runs.

Run signoff-all-10
------------------

Both detailed routes ran side by side, 1.0 at 8 threads in 3,333 s and 2.0 at
7 threads in 4,511 s, each ending with no router marker. At 1.0 the route
stage's database matched signoff-all-9's (18,041 markers after the first
pass, then 3,327). Neither ECO stage could keep its route:

===== =========================== ================================== =====================================
Level Route stage, extracted      Flavour changes alone              Round with a new route
===== =========================== ================================== =====================================
1.0   -13.2 ps setup at SS,       not tried, one slew or             87 cells, 55,677 nets, 3,350 s;
      -5.3 ps hold at FF          capacitance miss                   +5.4 ps setup at SS, +6.3 ps hold at FF
2.0   +2.6 ps setup at SS,        46 changes, hold at FF still       105 cells, 87,289 nets, 4,396 s
      -9.7 ps hold at FF          -6.3 ps, undone
===== =========================== ================================== =====================================

At 09:15 the eight-lane ECO route (22.7 GB) and the check of ECO1's first
routing round (22.5 GB) left the machine under 2 GB, with 1.0's checks about
to start. We stopped ECO1's session and 1.0's clock check (SIGSTOP) from 09:16
until the eight-lane ECO session ended at 10:08, and let them go on
unchanged; no result depends on the pause. From dd0c70e on, ``make signoff``
makes the eight-lane routes and ECO1's rounds take turns.

ECO1 needed two rounds. The check of the first found a corner spacing marker
on M3 at (69.53, 57.52) um between a patch net and ``net3924``, so the second
took out ``spare_51`` and routed ``net3924`` again with the 87 patch nets, and
its check found no marker. ECO1's stage then read +7.2 ps of setup at SS and
+6.3 ps of hold at FF.

The session that ran signoff-all-10 ended at about 10:40 UTC, while 1.0.2's
sign-off command was running (every check so far had passed) and while 1.1.2
and 2.0.2 were in their final stages. Its build went with the machine, so the
run gave no verdict and nothing of it is in ``runs/signoff.csv``. Of its own
checks at 1.0.2, ``make clock-targets`` and ``make design-targets`` had passed
and ``make power-targets`` had failed on the listed sparse figure (56.7%).
