Eight-lane hold at the fast corner
==================================

The first full pass of the derivative (``runs/lanes8_first_pass.rst``) missed
hold at FF by 2.1 ps on one input path, ``desc_valid`` to
``u_intake.desc_ready_reg/D``, in both modes, where the flow's ECO stage had
read +5.5 ps. This record gives the cause and the stage that mends it.

Cause
-----

Sessions of OpenROAD on the first pass's final database and extraction, one
report of the path each (scratch scripts, not committed):

=========================================================== ========== ===================================================
Session                                                      FF hold    Input delay counted from
=========================================================== ========== ===================================================
FF alone, the flow's Liberty copies                          -2.08 ps   ``u_fuse.g_entry[0].g_chunk[0].chunk_entry[112]/CLK``, 202.71 ps
FF alone, sign-off's Liberty copies                          -2.08 ps   the same
SS and FF loaded together, as the flow's stages load them    -1.00 ps   ``u_win_hist.bank_write_data[24]/CLK``, 203.80 ps
the ECO stage's own session (its report)                     +5.47 ps   210.26 ps, capture clock at 258.12 ps against 250.12
sign-off (lanes8-signoff-1)                                  -2.08 ps   ``chunk_entry[112]/CLK``, 202.71 ps
=========================================================== ========== ===================================================

The flow's extraction of the final database equals sign-off's FF parasitics
byte for byte but for the date line, so the wires are not the cause. With both
corners loaded the port budgets' mean-arrival reference falls on another
register. The ECO stage's own session, which reads its constraints at its
start, before its edits and its new route, counts the path from a later
arrival still; which of those steps moves the arrival was not traced. Its hold
repair, at a 10 ps margin on its own figures, therefore left a path that
sign-off, one corner in a session, reads as a miss. The same trap is named in
the sign-off command's closing notes for timing views: with several corners
loaded, the fast view takes slow delays and hides hold misses.

Stage
-----

``make lanes8-hold`` (in the derivative's make settings, ``HOLD_ALONE=1``)
runs ``scripts/hold_alone.py`` on the ECO stage's database and extraction, in
rounds of single-corner, single-mode sessions of ``flow/hold_alone.tcl``:

* judge: hold at FF, the fast corner alone, once for each mode; every endpoint
  under 3 ps and the cells of its data path that have a slower flavour;
* room: setup slack at SS, the slow corner alone, once for each mode, at each
  candidate's output pin;
* each endpoint takes the candidate with the most setup room, at least 50 ps in
  both modes, one flavour slower (SLVT to LVT, LVT to RVT), made by
  ``flow/eco_flavour.tcl`` as the ECO stage's flavour changes are. The
  flavours share layout, pins and footprint, so no wire moves.

The final stage reads the stage's database. Release 1.x passes hold at
sign-off, does not run the stage, and its final stage's commands are unchanged
(``make -n final`` printed the same before and after). A session that fails
fails the stage: seen with a mode file that does not exist (``STA-0340``).

The kit's scan flops carry their D-pin arcs under a condition on SE, so the
shift mode's judge session, with ``scan_en`` held at 1, times no path into a D
pin, and found no endpoint; sign-off times those paths in both modes. They are
the functional mode's paths and are judged there.

Run lanes8-hold-1 (commit 7f8f244, 7 threads, about 12 minutes)::

  hold alone: margin 3.0 ps at ff, setup guard 50.0 ps at ss, modes func, shift, each judged in a session of its own
  round 1: u_intake.desc_ready_reg/D -2.08 ps at ff
  round 1: u_intake.desc_ready_reg/D: _155908_ from AOI21x1_ASAP7_75t_L to AOI21x1_ASAP7_75t_R (+62.4 ps of setup room at ss)
  round 2: u_intake.desc_ready_reg/D -0.86 ps at ff
  round 2: u_intake.desc_ready_reg/D: _155907_ from OR4x1_ASAP7_75t_SL to OR4x1_ASAP7_75t_L (+56.9 ps of setup room at ss)
  round 3: u_intake.desc_ready_reg/D +0.48 ps at ff
  round 3: u_intake.desc_ready_reg/D: no cell left with 50.0 ps of setup room
  hold alone: 2 flavour changes; worst hold at ff under the margin +0.48 ps

The stage missed its own 3 ps margin: after two changes the path's remaining
cells had under 50 ps of setup room at SS. The margin is not met, and the path
passes by 0.48 ps.

Sign-off
--------

``make lanes8-signoff SIGNOFF_ARGS=--record`` at commit 8aa9aea, the flow of
7f8f244 (lanes8-signoff-2), ran final, views, every own script and the whole
sign-off on the new database::

  FAIL  slack        42 of 44 items passed, 420 s
          fail pending/hold/func/FF: nothing fails under the pending row eauze_das_lanes8:slack:hold/func/FF: remove the row
          fail pending/hold/shift/FF: nothing fails under the pending row eauze_das_lanes8:slack:hold/shift/FF: remove the row
  SIGNOFF FAIL eauze_das_lanes8 (not signed off): 26 passed; failed: lock, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF read +0.484 ps, so both rows left ``signoff/pending`` (commit
dbe355e), and ``runs/signoff.csv`` took the run's figures. Setup at SS stayed
+24.952 ps, power 71.479 mW. Every own script passed again on the new final
database: scan shift (16 chains, 8 SRAMs, 0 misses), design targets (SLVT
0.52%, gating 96.03%), clock targets in both modes, and power targets (idle
8.5%, one descriptor per 64 cycles 31.5%).

``make lanes8-signoff`` at commit dbe355e (lanes8-signoff-3), with every
stage and own script up to date, ran the sign-off again without the rows and
checked the new figures against ``runs/signoff.csv``::

  PASS  slack        42 of 42 items passed, 394 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL eauze_das_lanes8 (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults
  OPEN lock (locked folder): there are two lists of open items, tb/pending and signoff/pending; keep one; files: 0 of 8 locked files are missing or changed; the pending rows are not compared with the locked list; the command's verdict: FAIL

Every check of the command but lock passed, and the make target ended with
exit status 0, the lock error printed as open (``scripts/lock_lists.py``).

======================= ========================= =========================
Figure                  lanes8-signoff-1          lanes8-signoff-3
======================= ========================= =========================
setup, SS / TT / FF     +25.0 / +106.8 / +149.2   +25.0 / +106.8 / +149.2 ps
hold, SS / TT / FF      +14.9 / +7.9 / -2.1 ps    +14.9 / +10.3 / +0.5 ps
power at TT, workload   71.48 mW (estimate)       71.48 mW (estimate)
======================= ========================= =========================

``signoff run signoff/eauze_das_lanes8.toml --release`` at commit 080e1d2
(lanes8-release-1), with the release bars, on the same database::

  SIGNOFF FAIL eauze_das_lanes8 (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars found nothing more than lock. No fault is listed for this
level, so its faults check has nothing to judge.

Hold at FF (+0.48 ps) is the smallest margin of the derivative. The sign-off
command's closing notes report hold inside a block 4 to 6 ps worse in flat
timing at a top than alone; this margin does not leave that room, and a larger
one needs delay cells on the path, with routing, rather than flavour changes.

Later, the hold stage took its changes by hold gained per setup lost and read
+3.62 ps at FF (run lanes8-hold-5), as recorded in `Release 2.0
<release_2_0.rst>`__.
