Run closing-3: the closing run
==============================

Run closing-3 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean checkout of commit ff11c30 with an empty ``build/``: the RTL change of
31be1fa (``runs/operand_hold.rst``), the renamed bank clock head nets and the
ECO's flavour changes of e1c5c98, the bench's reset start of dc27169 and the
routing stage's estimator fix of ff11c30 (``runs/closing_2.rst``). It took
2 h 18 min on eight threads (04:27 to 06:45).

Its verdict::

  SIGNOFF FAIL eauze_das (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

Slack failed only on the four hold rows of ``signoff/pending``, under which
nothing failed any more (``nothing fails under the pending row
eauze_das:slack:hold/func/SS: remove the row``, and the same for shift and
for FF). Commit 1e16a19 removes them and changes nothing else. The sign-off
command and the project's own checks were then run again in the same
checkout, updated to 1e16a19, with ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record``: every stage reported itself up to date, since no
input of a stage had changed, and the result is in `Sign-off at 1e16a19`_
below. A second clean run at 1e16a19, closing-4, was started to repeat the
whole of it from an empty ``build/``.

Stages
------

Synthesis: 50,412 cells (11,830.5 um2 with the SRAMs). The clock tree stage::

  ss setup: worst slack 5.1 ps
  ss hold: worst slack 10.9 ps
  ff hold: worst slack 9.6 ps

Routing stage, on the global route and then on its own extraction::

  route: 130 M2 blockages at clock gate pins
  global route: 6 s
  route: 0 port registers moved or raised, 0 delayed, 4 bank branches changed
  route: 0 hold buffers at endpoints that hold repair left
  ss setup: worst slack 3.3 ps    (global route, repaired)
  ss hold: worst slack 17.1 ps
  ff hold: worst slack 13.1 ps
  detailed route: 2333 s, 0 violations, 0 antenna violations
  ss setup: worst slack 11.9 ps   (extracted)
  ss hold: worst slack 8.7 ps
  ff hold: worst slack -13.2 ps, total negative slack -24.1 ps, 4 failing endpoints

The four misses are SRAM inputs of ``u_win_hist.u_bank00``, ``u_bank01`` and
``u_bank10`` (-13.15, -9.01, -1.91 and -0.03 ps, estimates), which the
routing stage's extraction now sees with the bank clock heads' real
parasitics. The ECO::

  eco: before, setup 11.9 ps at ss, hold -13.2 ps at ff, 0 slew or capacitance violations,
       0 port registers over 42 ps from the mean
  eco: 112 cells added or resized, touching 224 nets; 55383 nets routed again
  eco detailed route: 2320 s
  ss hold: worst slack 7.3 ps      (rerouted, before the flavour changes)
  ff hold: worst slack 1.3 ps
  hold u_warp.out_cur_y[3]/SI: +1.3 ps, u_win_hist.bank_write_data[14] from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
  hold u_warp.out_cur_y[3]/SI: +10.3 ps, met
  eco: after, setup 10.0 ps at ss, hold 14.1 ps at ss and 8.9 ps at ff, 1 flavour changes,
       0 slew or capacitance violations, 0 routing violations, 0 antenna violations

As in closing-1, the full reroute took the margin of one scan step down (to
+1.3 ps at FF, against the 4 ps that the flavour changes keep), and one
flavour change restored it without moving a wire.

Sign-off figures
----------------

=========================================== ================================ ================
Figure                                      Closing-3                        Closing-1
=========================================== ================================ ================
Worst setup, SS / TT / FF (func)            +5.4 / +97.2 / +146.0 ps         +8.2 / +101.0 / +149.3 ps
Worst hold, SS / TT / FF (func and shift)   +14.1 / +14.1 / +8.9 ps          -2.60 / +4.1 / -0.19 ps
Port skew, clk_core, SS / TT / FF           35.2 / 28.0 / 23.6 ps (47.15)    33.9 / 25.4 / 21.3 ps
Clock insertion clk_core, SS, mean          355.6 ps, skew 63.0 ps           305.3 ps, skew 109.4 ps
Clock pin slew at TT                        25.1 ps (60)                     26.4 ps
IR drop, VDD / VSS (estimate)               0.63% / 0.79% (3%)               0.54% / 0.78%
Power at TT, workload (estimate)            64.6 mW                          64.8 mW
Die area                                    25,283.6 um2 (25,284)            25,283.6 um2
Cells in the final database                 54,663                           54,750
Router violations, DRC, LVS                 0; pass (258 rules); pass        0; pass; pass
Mutants, all / control                      96.7% / 100%                     96.7% / 100%
=========================================== ================================ ================

The worst setup path at SS is an input port path, ``desc_data[338]`` to
``u_intake.in_data[338]/D``, with two hold buffers on it (from sign-off's
``timing/func/SS/setup.rpt``)::

  Startpoint: desc_data[338] (input port clocked by clk_core)
  Endpoint: u_intake.in_data[338] (rising edge-triggered flip-flop clocked by clk_core)
                              0.6130    0.9993 v input external delay
     1    2.0331    0.0154    0.0039    1.0031 v desc_data[338] (in)
     1    2.3323    0.0493    0.0933    1.0964 v hold4592/Y (HB4xp67_ASAP7_75t_L)
     1    1.6057    0.0149    0.0358    1.1323 v input3426/Y (BUFx2_ASAP7_75t_L)
     1    1.3282    0.0359    0.0850    1.2173 v hold4593/Y (HB4xp67_ASAP7_75t_L)
                    0.0359    0.0002    1.2175 v u_intake.in_data[338]/D (SDFHx1_ASAP7_75t_L)
                    0.0192    0.0005    1.2704 ^ u_intake.in_data[338]/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0280    1.2424   clock uncertainty
                             -0.0194    1.2230   library setup time
                                        0.0054   slack (MET)

The input delay counts from the clock of the SDC's reference register
(``u_fuse.g_entry[5].g_chunk[1].chunk_entry[19]``, 386.3 ps late at SS), which
stands for the mean arrival; the capturing register gets its clock 327.4 ps
after the edge. The two hold buffers were put in by hold repair, because the
port's minimum delay is 0 from that same reference.

The worst hold path at FF (``timing/func/FF/hold.rpt``)::

  Startpoint: u_warp.g_table[1].cur_entry[28] (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_warp.out_cur_x[10] (rising edge-triggered flip-flop clocked by clk_core)
                    0.0052    0.0002    0.1895 ^ u_warp.g_table[1].cur_entry[28]/CLK (SDFHx1_ASAP7_75t_L)
     2    1.2518    0.0141    0.0292    0.2187 ^ u_warp.g_table[1].cur_entry[28]/QN (SDFHx1_ASAP7_75t_L)
     1    0.4161    0.0045    0.0106    0.2294 ^ _76120_/Y (AO21x1_ASAP7_75t_L)
     1    1.1422    0.0090    0.0109    0.2402 ^ _76121_/Y (AO21x1_ASAP7_75t_L)
     1    2.1010    0.0101    0.0064    0.2466 v _76122_/Y (OAI21x1_ASAP7_75t_L)
                    0.0102    0.0006    0.2472 v u_warp.out_cur_x[10]/D (SDFHx1_ASAP7_75t_L)
                    0.0071    0.0003    0.2266 ^ u_warp.out_cur_x[10]/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2346   clock uncertainty
                              0.0037    0.2383   library hold time
                                        0.0089   slack (MET)

Project's own checks on the final database (``make signoff`` of closing-3):

* ``make scan-sim SCAN_SIM_STAGE=final``: 16 chains (327, 328 and 303 flops)
  and 8 SRAMs, 0 misses.
* ``make reset-sim``, ``make cdc-sim`` (108 runs), ``make operand-hold``
  (edges and workload): pass.
* ``make design-targets``: utilization 52.99% at the floorplan, 57.54% final;
  SLVT 0.32%, RVT 0.30% of 54,663 cells; 95.08% of 5,220 flops gated.
* ``make clock-targets``: pass in both modes at SS, TT and FF (table in the
  integration notes).
* ``make power-targets``: standard cells 17.543 / 2.544 / 10.023 mW at full
  load, idle and one descriptor per 64 cycles; idle 14.5% (at most 15%), partial
  57.1% (at most 45%, fails, ``partial_power`` in ``signoff/pending``).

Pictures of the final layout: ``closing_layout.jpg`` (all nets, supply straps
hidden) and ``closing_clock.jpg`` (clock nets), from the final stage of
closing-3.

Sign-off at 1e16a19
-------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the closing-3 checkout,
updated to commit 1e16a19 (06:57 to 07:12). Every flow stage, view and own
simulation reported itself up to date, ``make power-targets`` failed on the
partial load as before, and the sign-off command gave::

  SIGNOFF PASS eauze_das: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

with the same figures as above (``runs/signoff.csv`` is its record). Lock is
not applicable in a clean checkout, which has no locked limits beside it to
compare with; ``signoff lock`` in the project's working folder at the same
commit gave ``LOCK PASS`` (0 of 1 locked files missing or changed).

``signoff run signoff/eauze_das.toml --release -j 8`` on that result, in the
same checkout, with its own output folder (07:13 to 07:25)::

  SIGNOFF PASS eauze_das: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its record check compared the 19 figures of ``runs/signoff.csv`` written just
before and passed.

Closing-4 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean
checkout of 1e16a19 with an empty ``build/`` (06:54 to 09:01, beside the two
runs above). Its placement, clock tree, routing and final databases have the
same SHA-256 as closing-3's, its ``runs/signoff.csv`` is the same, the
project's own checks gave the same results (``make power-targets`` failing on
the partial load at 57.1%), and the sign-off command gave::

  SIGNOFF PASS eauze_das: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
