Hold at the SRAM write-data inputs
==================================

Signoff-1 missed hold at FF on nine inputs of the ``u_win_hist`` banks::

  FAIL  slack  hold/func/FF: -0.00874 ns, u_win_hist.bank_write_data[14]/QN to
               u_win_hist.u_bank00.u_macro/wd_in[14]; 9 of 11083 endpoints miss
       0.0660 ^ u_win_hist.u_cg_data/GCLK (ICGx2_ASAP7_75t_L)
       0.1275 ^ u_win_hist.bank_write_data[14]/CLK (SDFHx1_ASAP7_75t_L)
       0.1922 ^ u_win_hist.u_bank00.u_macro/clk (fakeram_256x64)
       0.0500    library hold time

Cause
-----

The write-data registers hang behind ``u_win_hist.u_cg_data``, whose group came
28 ps before the clock mean at FF on extracted wires, while the bank clock hung
on the ungated register trunk, 30 ps after it. The gate's branch was early
because an ICGx2 drove 68 um of wire to its subtree, and that stage read 37 ps
slower on estimates than once extracted (`clock_estimates.rst`_); the trunk was
late because the ECO had moved leaves onto it. The 65 ps of skew came on top
of the SRAM's 50 ps hold time against a flop's 37 ps clock-to-output. Setup at
the SRAM inputs had over 380 ps to spare at SS (signoff-1), so the banks can be
clocked early.

.. _clock_estimates.rst: clock_estimates.rst

Fix
---

- Each bank pair has a clock branch of its own from the root: a BUFx12f beside
  the clock pin, then BUFx4 delay cells beside the bank clock buffer, as many as
  bring the banks to the mean FF arrival of the earliest group of registers that
  feeds any of their inputs, less 5 ps (``match_bank_clocks`` in
  ``flow/clock_balance.tcl``). A bank buffer hung on a net of the tree instead
  loaded that net: in a first try the bank search chose a leaf and a delay net,
  and registers behind them came 69 ps late.
- The branch is sized at the clock tree stage and checked again on the global
  route's parasitics.
- The hold cells that the SRAM inputs still need go in at global route with a
  20 ps margin (route-2 lost up to 18.6 ps there between global and detailed
  route), given by a wider hold uncertainty on the bank clock pins while hold
  repair runs, and none after detailed routing.

On the global route of the closing flow, each bank is clocked 4 to 19 ps before
the earliest group that feeds it at FF (``route`` stage,
``clock_balance_global_route.rpt``).

On extracted wires the branches came out less even: the ``u_win_cur.u_bank00``
pair, whose branch runs from the clock pin at the south edge to the north edge,
arrived 56 ps before its feeding registers at FF, and the ``u_win_hist.u_bank1x``
pair 7 ps after them, which left hold at FF at -1.7 and -0.6 ps on two
write-data inputs of ``u_win_hist.u_bank11`` after detailed routing. The ECO's
hold repair (10 ps, 20 ps at the SRAM inputs) mended them before its reroute.

Worst hold slack at the SRAM inputs at FF, by bank and input group, on each
stage's own extraction (estimates, since the SRAM has a typical view only).
Signoff-1's database for the first column, the closing-1 ECO database
(``eco_after.spef``) for the second:

======================== ============= ============= =============
Bank                     Input         signoff-1     closing-1
======================== ============= ============= =============
u_win_hist.u_bank00      wd_in, addr   -8.7, -3.6    +22.4, +28.9
u_win_hist.u_bank01      wd_in, addr   -4.9, -3.6    +26.9, +28.6
u_win_hist.u_bank10      wd_in, addr   +9.2, +18.4   +19.9, +25.8
u_win_hist.u_bank11      wd_in, addr   +3.7, +19.4   +18.0, +23.2
u_win_cur.u_bank00       wd_in, addr   +13.1, +21.4  +65.0, +73.7
u_win_cur.u_bank01       wd_in, addr   +8.9, +19.0   +63.0, +74.4
u_win_cur.u_bank10       wd_in, addr   +12.7, +30.6  +33.0, +52.7
u_win_cur.u_bank11       wd_in, addr   +14.0, +30.3  +29.7, +53.7
======================== ============= ============= =============

Setup at the SRAM inputs at SS kept at least 386 ps (wd_in), and the read
paths from the banks at least 77.6 ps (``u_win_hist.u_bank00``). Sign-off's
figures at SS, TT and FF are in `closing_1.rst`_.

.. _closing_1.rst: closing_1.rst

The closing-1 column above is wrong at every bank, and the 30 ps between the
ECO's view of ``u_win_cur.u_bank11`` (``wd_in[47]`` at +29.7 ps) and sign-off's
(-0.19 ps) has its cause there. The clock tree stage named each bank clock
branch head's output net after the head itself (``bank_clock_head_1``), and
with a net and an instance of one name the ECO's ``read_spef`` left that net
without its parasitics: its report shows 0.6 fF on the head's output, where the
ECO's own extraction wrote 13.9 fF and 2.2 kOhm, and sign-off shows 14.5 fF and
42.5 ps for the first delay stage against 14.5 ps. The bank clock therefore
reached the pin 30 ps later than the ECO saw, and its hold repair did not act.
Every stage after the clock tree now renames such nets as it reads the database
(``flow/routed_stage.tcl``). Extracted again with the rename, the closing-1 ECO
database reads -0.2 ps at that input at FF, as sign-off does (ad-hoc session
on the closing-1 database, commit e1c5c98's rename).
