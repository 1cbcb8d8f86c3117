Clean build of the three levels
===============================

Run signoff-all-2 is ``make signoff NUM_CORES=8`` in a clean clone of commit
25fe356 with an empty ``build/`` and an empty HOME, under ``/usr/bin/time
-v``: the 1.x chain (1.0, then ECO1 on its database) at 8 threads beside the
derivative at 7, their route and ECO stages taking turns (``flock``). No
locked folder lay beside that clone, so the command read lock as not
applicable at every level. CI runs (ci-3, ci-4), the derivative's hold stage
and its sign-offs in the working folder ran beside it at times.

Run lanes8-signoff-4 then took the derivative to commit 65cabda, which adds
the hold stage (``runs/lanes8_hold.rst``): a new clone of 65cabda received
signoff-all-2's derivative stages up to the ECO stage and the ECO1 copy of the
sources they are built from, and ran ``make lanes8-signoff``. Every copied
stage was found up to date by its stamp, which hashes each input's content
and the settings, so the stages' inputs were the same at both commits.

Results
-------

::

  signoff-all-2 (25fe356, from an empty build/, 4 h 22 min 26 s, exit status 0, largest process 23.4 GB)
  OPEN partial_power (listed): 57.1% of full-load standard-cell power at one descriptor per 64 cycles ...   (1.0 and ECO1)
  SIGNOFF PASS eauze_das: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS eauze_das_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF OPEN eauze_das_lanes8 (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  lanes8-signoff-4 (65cabda, the derivative from the ECO stage on, 49 min 14 s, exit status 0)
  hold alone: 2 flavour changes; worst hold at ff under the margin +0.48 ps
  SIGNOFF PASS eauze_das_lanes8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each level's record check passed against ``runs/signoff.csv`` as committed at
its commit. Every own script passed at every level, but for the 1.x power
miss printed as open: scan shift (16 chains, 8 SRAMs, 0 misses), reset and
operand-hold simulations, the crossing testbench (108 runs), and the design,
clock and power targets (at eight lanes idle 8.5% and one descriptor per 64
cycles 31.5%).

======================= ============== ============== ===================== =====================
Figure                  1.0            ECO1           2.0 at 25fe356        2.0 at 65cabda
======================= ============== ============== ===================== =====================
setup at SS             +5.45 ps       +6.37 ps       +24.95 ps             +24.95 ps
hold at FF              +8.95 ps       +8.95 ps       -2.08 ps (listed)     +0.48 ps
power at TT             64.61 mW       64.61 mW       71.48 mW              71.48 mW
======================= ============== ============== ===================== =====================

Power figures rest on the SRAM's typical-only view and are estimates.

These sign-offs read lock as not applicable, since no locked folder lay
beside the clone. Beside the locked folder, lock fails at every level on the
folder's two lists of open items (review D12), so no level is signed off
there: the derivative's last whole run there is lanes8-signoff-3 (28 passed;
failed: lock).

Checksums
---------

The clean build reproduced the working build's databases (SHA-256, first 16
digits):

================================== ================================== ========================================
File                               signoff-all-2                      working build
================================== ================================== ========================================
1.0 synthesized netlist            72eaf1b5c1ddba4d                   equal (closing-5)
1.0 floorplan database             1e6527837d066b0e                   equal (closing-5)
1.0 final database                 1d04334f5163840d                   equal (closing-3, closing-4, closing-5)
ECO1 synthesized netlist           f8a4838b5ca5dcbc                   equal (closing-5)
ECO1 placement                     6d1e8cf2be43ad24                   equal (closing-5)
2.0 synthesized netlist            1f495a81484da1c4                   equal
2.0 floorplan, place, cts          ec6abac2, 9b4cf9b8, 1a85b347       equal
2.0 route, ECO                     50d3d5f3, 74919e59                 equal
2.0 hold stage (lanes8-signoff-4)  58a192f23d09d6b0                   equal (lanes8-hold-1)
================================== ================================== ========================================

The GDS files differ from the working build's by their bytes; they were not
compared further (the stream carries its writing date).

Time
----

Stage ends, signoff-all-2 (start 02:27:09):

========== ============== ================
Stage      1.x chain      2.0
========== ============== ================
synthesis  02:27:45       02:28:05
floorplan  02:28:10       02:28:38
place      02:33:15       02:38:03
cts        02:50:19       03:20:51
route      03:33:46       04:29:16
eco        05:08:21       06:02:00
final      05:10:15       06:04:49
views      05:12:53       06:08:33
sign-off   05:42:27 (1.0) 06:49:28
ECO1       06:25:28       \-
========== ============== ================

The make target ended within 4 h 23 min, inside the 6 hours the plan asks
for. The guard that keeps two detailed routes apart holds each whole route
and ECO stage: the derivative's route waited 13 minutes for the 1.0 route, and
the 1.0 ECO waited 56 minutes for the derivative's route, and the derivative's
ECO 39 minutes for the 1.0 ECO. About 1 h 50 min of the run had one chain
waiting, and a guard on the detailed routes alone could shorten it; that was
not tried. With the hold stage the derivative adds about 12 minutes, so a
build at 65cabda would end about 4 h 35 min in (estimate, not run as one
target).
