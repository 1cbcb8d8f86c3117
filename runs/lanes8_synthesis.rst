Eight-lane trial synthesis
==========================

The derivative's sources are the release 1.1 copy (``make eco1-source``) read
with ``EAUZE_DAS_LANES`` defined as 8, and ``make lanes8-synth`` runs the frozen
synthesis script and settings on them under ``build/lanes8/flow/synth``
(lanes8-synth-1, commit 2e0020b). The RTL has not changed since, so this netlist
is also the one frozen for the derivative.

===================== ================== ===================== ===================
Figure                1.0 freeze (4)     eight-lane plan       lanes8-synth-1 (8)
===================== ================== ===================== ===================
standard cells        50,412             85,000 to 97,000      82,623
standard-cell area    6,326.7 um2        10,000 to 11,500 um2  10,069.1 um2
flip-flops            5,216 and 4 resets about 5,900           6,467 and 4 resets
clock gates (ICG)     65                 about 60              57
SRAM area (LEF)       5,617.9 um2        5,617.9 um2           5,617.9 um2
===================== ================== ===================== ===================

The cell area is read from the same Liberty as the floorplan's LEF sizes: Yosys
gives 15,572.8 um2 with the SRAMs' 5,503.7 um2 of Liberty area, so the standard
cells take 10,069.1 um2. Against the 1.0 freeze, eight lanes add 32,211 cells,
3,742 um2 and 1,251 flip-flops, nearly all in the two interpolators, the corner
routers' per-lane registers and the fuse unit's products and accumulators. The
fuse unit needs fewer clock gates, because a beat is one chunk at eight lanes.

Function at eight lanes
-----------------------

``signoff run signoff/eauze_das_lanes8.toml --only lock,design,bench`` on the
RTL (commit 2e0020b): design 14 of 14 and bench 16 of 16, all twelve runs BENCH
PASS, with ``bench_cycles_per_head`` 16 and ``bench_latency_cycles`` 16 (goals
16 and 20). ``--only coverage,mutants``: lines 451 of 451, branches 138 of
138, mutants 29 of 30 caught and 100% of the control draw. The survivor is
``das_intake.sv`` line 364, the reset value of ``u_intake.point_first``, the
same survivor as release 1.0. The locked bench cannot be changed to catch it,
so it stays listed. ``make operand-hold`` at eight lanes held the operands in
``edges`` and ``workload`` at 16 cycles per head, and ``make reset-sim`` at
eight lanes passed (no unknown control output in 400 cycles after both
resets).

The lock check itself stops in this working folder with "there are two lists
of open items, tb/pending and signoff/pending; keep one", because the locked
folder holds both lists. Its files item passes (0 of 8 locked files missing or
changed).
