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

Run signoff-all-11
------------------

The run started from a clean checkout of dd0c70e at 06:21:56 UTC. Every stage
up to the ECO stages gave what signoff-all-10 gave (18,041 router markers
after the first pass at 1.0, the same slack before and after each ECO stage,
and the same two ECO1 rounds with ``spare_51`` taken out), and the machine kept
at least 8.6 GB free throughout. With the lock, the 1.0 detailed routes took
3,149 and 3,260 s at 8 threads and the 2.0 ones 4,368 and 4,549 s at 7
threads. The first pass ended at 10:43:53 with status 2, after 4 h 22 min:

===== ================ ============================ ========================= =========== ==========
Level Route stage      ECO stage, flow's timing     Sign-off                  Setup at SS Hold at FF
===== ================ ============================ ========================= =========== ==========
1.0.2 -13.2 / -5.3 ps  87 cells, +5.4 / +6.3 ps     PASS, 29 passed           +8.3 ps     +6.3 ps
1.1.2 \-               2 rounds, +7.2 / +6.3 ps     PASS, 30 passed           +8.3 ps     +6.3 ps
2.0.2 +2.6 / -9.7 ps   105 cells, +1.9 / +6.9 ps    PASS, 29 passed           +1.4 ps     +6.9 ps
===== ================ ============================ ========================= =========== ==========

The slack pairs are setup at SS and hold at FF. Sign-off's DRC found no
marker at any level, and ``make gds-rules-step`` passed on each whole final
GDS (the figures are in the ``gds_rules`` row of ``signoff/pending``). The
2.0 hold stage, which judges FF alone, read +6.91 ps in func and +13.06 ps in
shift and changed nothing.

The status came from ``make power-targets`` at 1.1.2, which failed with ``697
drivers without parasitics``. We listed them with
``report_parasitic_annotation -report_unannotated`` on the 1.1.2 database: 640
are the open outputs of the 80 spare groups and 57 the outputs that 1.0.2
has too, none of which drives a load, so none has a wire to annotate. From
630de5f the script counts a driver against its 0.5% bar only when its net
reaches another pin. Run by hand on the 1.1.2 database, it passed that bar
with the whole SPEF (0 of 56,826 without parasitics, 697 without load) and
failed with the SPEF cut to its first ten nets (``55922 drivers without
parasitics``). The clone was then moved to ecae8ab, which also gives the
``partial_power`` and ``gds_rules`` rows this run's figures, and ``make
signoff`` was run again in it. Every stage was up to date, so only the power
targets and the three sign-off commands ran again, from 10:44:32 to 11:17:44,
and it exited with status 0. The three verdicts and every sign-off figure
equalled those of the first pass, and the own checks all passed but the
listed sparse share at 1.0.2 and 1.1.2 (``OPEN partial_power (listed)``).

Power on each level's own wires, standard cells at TT:

===== ========== ========== ========== ======= =======
Level Workload   Idle       Sparse     Idle    Sparse
===== ========== ========== ========== ======= =======
1.0.2 20.118 mW  2.762 mW   11.410 mW  13.7%   56.7%
1.1.2 20.118 mW  2.762 mW   11.410 mW  13.7%   56.7%
2.0.2 34.29 mW   2.92 mW    10.77 mW   8.5%    31.4%
===== ========== ========== ========== ======= =======

The sparse share at four lanes stays open as ``partial_power``. Not checked in
this run: flat timing of a top on these views, and a top's power grid against
their abstract.

