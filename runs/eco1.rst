ECO1 (release 1.1)
==================

Release 1.0 counts every point outside the window in OOW_COUNT. Software pads
the unused points of a head with weight 0 and offsets far outside the map, so
the SoC's monitor read each padded head as an ego-motion error. From ECO1 on a
point counts only when it is outside the window and its weight is not 0. The
change was made as an ECO on the 1.0 layout, whose RTL, bench and flow scripts
stay as they were, so ``make signoff`` still rebuilds release 1.0 (its final
database kept the SHA-256 of closing-3 and closing-4, ``1d04334f...``, in run
closing-5).

Sign-off
--------

Run closing-5 was ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean checkout of 1e956d6 with an empty ``build/`` (12:04 to 14:23), which
rebuilt release 1.0. The same checkout, updated to a786530, ran ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` again (15:14 to 16:11): every 1.0 stage was
up to date, release 1.0 was signed off again, and ECO1 was built on its final
database and signed off::

  SIGNOFF PASS eauze_das: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS eauze_das_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

``signoff run signoff/eauze_das_eco1.toml --release`` on that result (release-2)::

  SIGNOFF PASS eauze_das_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

In the same checkout at 7c5e004, with every stage of both levels up to date,
``make signoff NUM_CORES=8`` (16:48 to 17:23) ran both sign-offs again with
their record checks, and every own script passed but the partial-load power
target at both levels::

  SIGNOFF PASS eauze_das: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS eauze_das_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

The ECO1 databases of this run and of an earlier one on the same commit and
1.0 database (eco1-rec, in the working folder) share their placement (equal
SHA-256) but not every wire of ``_45454_``; their sign-off figures and
``runs/signoff.csv`` are identical.

``make signoff`` still ended with an error. ``make power-targets`` fails at both
levels on the partial-load target (57.1% against 45%, ``partial_power``), as in
release 1.0. ``make clock-targets`` failed on the ECO1 database because the
script counted the 78 spare flops, whose clocks are tied low, as registers that
no clock reaches (5228 of 5306). Commit f7b8957 sets spare flops apart (every
input tied, no load) and keeps any other register with a tied clock a failure;
run by hand on both final databases of closing-5 in both modes, it found 5228
of 5228 registers clocked at SS, TT and FF, with the 78 spare flops apart in
ECO1 and none in 1.0. A copy of the ECO1 database with the clock of
``u_addrgen_cur.outside`` moved onto a tie net reads 5227 of 5228 and fails.

Change
------

``eco/eco1.patch`` makes the ``outside`` register of each ``das_addrgen`` need
the point's use flag, which the SRAM read already needed (the weight is not 0
and, for a history point, history is enabled). It also carries the model's
rule, six new generated cases with padding points (current and history,
``HIST_EN`` at 0 and 1, mixed with counted points in one head; 113 cases), and
a directed section of the bench's ``edges`` run that reads OOW_COUNT after four
rounds of such heads. ``make eco1-source`` applies the patch to a copy under
``build/eco1/src``. The fault ``tests/faults/eco1_outside_ignores_weight.patch``
puts the 1.0 rule back into that copy, and sign-off's ``faults`` check sees the
``workload`` run fail on it (``OOW_COUNT reads 242, expected 206 to 206``). Run
by hand on the 1.0 RTL, the patched bench failed in eleven of its twelve runs;
only ``idle`` passed. ``lock`` was not applicable in closing-5, whose checkout
has no locked limits beside it; in the working folder ``signoff lock`` gives
LOCK PASS with the ECO1 limits.

Cone
----

The copy was synthesized by the frozen script and settings (``make
eco1-synth``): 50,412 cells, as in 1.0, but ABC renumbered and restructured
gates all over the netlist, so no gate of the two netlists can be matched by
name. ``scripts/eco_cone.py`` therefore simulates both synthesized netlists and
the 1.0 final netlist with the same random register states, SRAM outputs and
inputs (4,096 vectors, ``scan_en`` and ``test_mode`` at 0), registers matched
by name, and compares each register's next state::

  registers: 5220 before, 5220 after, 5220 in the final netlist
  final netlist against its synthesis: 0 of 5220 registers differ
  changed register: u_addrgen_cur.outside (59 of 4096 vectors differ)
  changed register: u_addrgen_hist.outside (35 of 4096 vectors differ)

Synthesis changed exactly the two expected registers. For each, every net of
the 1.0 final netlist was tried as the second input of a two-input RVT cell on
the register's present D net. One net fits each register: the NOR2 output that
already forms the point's use flag with the read enable's other terms
(``_45454_`` for the current map, ``_45263_`` for the history map)::

  u_addrgen_cur.outside: D net _07104_, 3 single-gate patches
    AND2x2_ASAP7_75t_R A=_07104_ B=_45454_
  u_addrgen_hist.outside: D net _07087_, 3 single-gate patches
    AND2x2_ASAP7_75t_R A=_07087_ B=_45263_

The patch is one ``AND2x2_ASAP7_75t_R`` in front of each flop's D pin, placed in
free sites beside it; no cell is resized or removed, and no gate is left
without a load. The random vectors only find the patch; sign-off's ``equiv``
proves the final netlist against the new synthesis register by register.

Spares
------

81 groups of nine RVT cells (two NAND2, two NOR2, a tie-low cell, two
inverters, a buffer and a scan flop with its clock tied low) were placed, 74.4
um2 or 1.01% of the 7,353.8 um2 of standard cells, and 78 of them stayed (see
below), 0.97%. Every flop of the kit has M2 in its layout, and the spares'
inputs are reached on M2, so a group is placed in one row, its cells side by
side, on free sites that no 1.0 M2 wire crosses (with 0.05 um of clearance),
as near a point of a 13.6 um lattice as it can be. Of the 1,001 such stretches
most lie where the 1.0 cells are sparse, so 26 groups went farther than one
pitch from their point, and only one lies in the band between the bank rows
(picture below). Every 1.0 cell was locked, and only the two patch gates were
legalized (``0 release cells moved``).

The first placement, in the bin of least M2 wire near each point, let 40 of 80
groups short to 1.0 wires or break corner and end-of-line spacing to them:
sign-off on that layout (run eco1-dev, commit 3c10a71) failed ``routing`` (29
markers), ``lvs`` (50 shorts, such as ``_30672_ to net2739 to the inside of
spare_26_flop``) and ``drc`` (M2.S.6 and M3.S.6, corner-to-corner spacing).
The router had reported none of it, for the reason in the next section.

Routing only the changed nets
-----------------------------

Release 1.0's attempt had stopped with 531,324 violations on a routed
database (``eco_routing.rst``). Three methods were tried on this change (two
gates, six nets; the first two before the spares were added), on copies of the
1.0 final database with four threads.

1. The round of an earlier block: fillers out, an incremental global route
   opened before the edits, the wires of the six nets destroyed, the global
   route closed (``[INFO GRT-0009] rerouting 6 nets.``), then
   ``detailed_route``. The router's first pass went over the whole die at the
   pace of a full route and grew to 13.9 GB, then stopped on a pin of a net
   that was never touched::

     Completing 30% with 98 violations.
     Completing 80% with 258 violations.
     [ERROR DRT-1231] Pin u_warp.cos_y_high\[22\]/SE does not have access point

   The pass never ended, so it wrote no marker file.

2. The same database with the global-route guides removed from every net but
   the six (55,603 nets), so that the router would have nothing to route
   elsewhere. It ran at the same pace with the same memory and counted 100
   violations at 30%; it was stopped there.

   Both passes show what the violations are: the router takes every net that
   has wires as its own work, plans pin access and paths for all of them
   again, and counts its new plan against the kept wires. A pin whose access
   points lie under another net's kept wires has none left (DRT-1231). The 1.0
   attempt, with 72 cells changed, is the same effect at a larger scale.

3. The other wires held as special nets. ``flow/eco1_route.tcl`` reads the
   patched layout from DEF into a scratch session, turns every net but the
   changed ones into a special net whose wires become special shapes, and
   routes the rest. The router sees the held shapes only as obstacles, so its
   pin access covered only the new cells (3 s) and its passes only the changed
   nets. With the spares on stretches clear of M2 (run closing-5, eight
   threads)::

     eco1: 55603 nets held as special nets with 899234 shapes, 87 nets to route
     eco1 detailed route: 187 s, 0 violations left

   Held shapes are fixed, and the router reports no corner spacing to a fixed
   shape, nor a fixed shape over a new cell. So the new wires are taken from
   the scratch session's DEF onto the patched database, where every wire is an
   ordinary route again, and the router's checker runs there
   (``flow/eco1_timing.tcl``). A marker on a spare group takes the group out; a
   marker on a patch net puts a 0.05 um keep-out around it for another routing
   round (``flow/eco1_rounds.sh``). Markers on 1.0 objects alone are not the
   ECO's. The first round's check::

     eco1: violation type: Corner Spacing on a patch net at 43.2900 65.8940 on M3
     eco1: 12 markers on ECO1 objects; spare groups to take out: spare_17 spare_23 spare_38, keep-outs: 1

   The three groups had end-of-line markers on their own tie nets. The second
   round routed 84 nets in 167 s with 0 router violations, and its check found
   no marker on an ECO1 object. No full reroute was needed.

Frozen figures
--------------

Sign-off's ``frozen`` check compares the ECO1 final database with the 1.0 one
(``build/flow/final/eauze_das.odb``) and keeps ports, pins, pin order,
outline, placement and clock tree. Its one exception is the spare flops, which
the clock tree item counts as added sinks although their clocks are tied low.
The goals were set from the patch before the run: two gates and at most 81
spare groups of nine cells, and six patch nets and one tie net a group.

============== ===== ============ ==================================================
Figure         Value Goal         Cells or nets
============== ===== ============ ==================================================
cells_moved    0     at most 0
cells_removed  0
cells_resized  0
cells_added    704   at most 731  ``eco1_u_addrgen_cur_outside``,
                                  ``eco1_u_addrgen_hist_outside`` and the nine cells
                                  of 78 groups ``spare_N`` (N = 0 to 80 but 17, 23
                                  and 38)
nets_rerouted  84    at most 87   D nets ``_07104_`` and ``_07087_``, their new
                                  inputs ``_45454_`` and ``_45263_``, the new D nets
                                  ``eco1_u_addrgen_cur_outside_d`` and
                                  ``eco1_u_addrgen_hist_outside_d``, and the 78 tie
                                  nets ``spare_N_low``
============== ===== ============ ==================================================

The fillers in the gaps that the new cells took were placed again by the 1.0
flavour session; sign-off's ``placement`` item counts no 1.0 cell as moved or
removed.

Timing after the change
-----------------------

On the ECO's own extraction after the second round (SS and FF), nothing was
left under 4 ps, so no flavour change was made::

  eco1: after, setup 10.0 ps at ss, hold 14.2 ps at ss and 8.9 ps at ff, 0 flavour changes, 0 slew or capacitance violations, 0 antenna violations

Release 1.0 against release 1.1, sign-off's figures at SS, TT and FF in both
modes, and the project's own scripts (``make clock-targets``, ``make
power-targets`` and ``make design-targets`` on each final database). The
worst setup path is the same input port path (``desc_data[338]`` to
``u_intake.in_data[338]``) in both, and moved by under 1 ps through the
extraction of the new wires nearby. The spare flops count as flops without a
clock gate in the gating share, although their clocks are tied low; without
them the share is that of release 1.0. The spares' leakage does not show in
the idle figure at the third decimal.

============================================ ================== ==================
Figure                                       Release 1.0        Release 1.1
                                             (closing-3)        (closing-5, ECO1)
============================================ ================== ==================
Setup, SS, func / shift                      +5.4 / +527.1 ps   +6.4 / +527.1 ps
Setup, TT, func / shift                      +97.2 / +649.2 ps  +96.3 / +649.2 ps
Setup, FF, func / shift                      +146.0 / +714.8 ps +146.7 / +714.8 ps
Hold, SS, func and shift                     +14.1 ps           +14.2 ps
Hold, TT, func and shift                     +14.1 ps           +14.2 ps
Hold, FF, func and shift                     +8.9 ps            +8.9 ps
Port skew, ``clk_core``, SS / TT / FF        35.2 / 28.0 / 23.6 35.2 / 28.0 / 23.6
                                             ps                 ps
Clock-pin slew, worst at TT (sign-off)       25.1 ps            25.1 ps
Clock-pin slew, SS / TT / FF (own script)    49.9 / 36.2 / 29.2 49.9 / 36.2 / 29.2
                                             ps                 ps
Static IR drop, VDD / VSS (estimate)         0.63% / 0.79%      0.63% / 0.79%
Power at TT, workload (estimate)             64.6 mW            64.6 mW
Standard-cell power, full load               17.543 mW          17.542 mW
Idle / full load                             14.5% (2.544 mW)   14.5% (2.544 mW)
One descriptor per 64 cycles / full load     57.1% (10.023 mW)  57.1% (10.023 mW)
Placed cells                                 54,663             55,367
Utilization, final                           57.54%             57.86%
Flops behind clock gates                     95.08%             93.68%
============================================ ================== ==================

Picture
-------

.. image:: eco1_change.png

The two patch gates (red), the 78 spare groups (green) and the wires of the 84
nets routed again (orange) over the release 1.0 layout (M2 to M9 in grey),
drawn by ``scripts/eco_picture.py`` (``make eco1-picture``) from the cell and
wire list that ``flow/eco1_timing.tcl`` writes. The long orange wire is the
current map's use net ``_45454_``, whose three 1.0 loads were routed again with the
new one.

Not checked
-----------

The mutant draw placed no mutant on the changed line; the fault, which is the
line's 1.0 form, stands in for it. The first two routing attempts never ended
their router pass, so they left no marker file, and their reading above rests
on the router's progress lines. Only 52 of the 260 DRC windows were drawn, as
for release 1.0.
