Whole sign-off run on the final layout (signoff-1)
===================================================

Run signoff-1 is ``signoff run signoff/eauze_das.toml -j 8 --record``
(signoff 1.6d), whole, in both modes (``func`` and ``shift``) at SS, TT and FF,
on the final database and GDS of run route-2 after its ECO (eco-1), made by
``make final NUM_CORES=8`` on commit 187686e. It took 9.5 minutes. Its figures
are recorded in ``runs/signoff.csv``. The layout:

.. image:: route_2_layout.jpg

and its clock nets alone:

.. image:: route_2_clock.jpg

Verdict
-------

``SIGNOFF FAIL eauze_das (not signed off): 26 passed; failed: slack, clocks;
open: goals; not applicable: frozen, antenna, rebuilt, levels, record``

Passed: lock, design, size, structure, bench, coverage, crossings, equiv (181
outputs, 5,220 registers and 600 SRAM inputs proved equal to the synthesized
netlist with ``scan_en`` and ``test_mode`` at 0), rtl, gatesim (all twelve
bench runs on the synthesized and the final netlist, from four initial
states), lvs (0 shorts, 0 of 55,421 nets open, 707 port labels), grid,
placement, macros, parasitics, corners, electrical, power, ir, sdc,
constrained, exceptions, routing, drc (258 rules on 52 of the 260 windows that
the deck draws, no marker in a rule that stock blocks keep clean), mutants and
faults. Antenna is N/A (the kit has no antenna rules), and the record check
wrote the figures, as a first recording does, without comparing them.

Misses, each in ``signoff/pending``
-----------------------------------

=========================================== =====================================================================
Item                                        Sign-off's line
=========================================== =====================================================================
slack hold/func/FF, hold/shift/FF           -0.00874 ns, ``u_win_hist.bank_write_data[14]/QN`` to
                                            ``u_win_hist.u_bank00.u_macro/wd_in[14]``; 9 of 11083 endpoints miss,
                                            by 0.03294 ns in all
clocks port_skew/func/SS, TT, FF/clk_core   0.058759, 0.052947 and 0.051193 ns (at most 0.04715):
                                            ``u_cfg_cdc.u_sync_settings_needed_seen.first_stage`` and
                                            ``u_rst_core_sync.rst``; 2 of 1673 port registers over
goals bench_cycles_per_head                 32 (at most 16), open since the first synthesis (four lanes)
=========================================== =====================================================================

Worst paths
-----------

Setup at SS, ``func`` (slack +0.27 ps)::

  Startpoint: u_intake.slot[1] (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_intake.hist_out_of_range (rising edge-triggered flip-flop clocked by clk_core)
       0.2293 ^ clkbuf_regs_0_clk_core/Y (BUFx24_ASAP7_75t_L)
       0.3164 ^ clkbuf_0_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
       0.3612 ^ u_intake.slot[1]/CLK (SDFHx2_ASAP7_75t_L)
       0.4669 v u_intake.slot[1]/QN (SDFHx2_ASAP7_75t_L)
       ... 17 cells, an adder chain of MAJx2 and AO21 ...
       1.1499 ^ u_intake.hist_out_of_range/D (SDFHx1_ASAP7_75t_L)
       0.0003   slack (MET)

Hold at FF, ``func`` (slack -8.74 ps)::

  Startpoint: u_win_hist.bank_write_data[14] (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_win_hist.u_bank00.u_macro (rising edge-triggered flip-flop clocked by clk_core)
       0.0660 ^ u_win_hist.u_cg_data/GCLK (ICGx2_ASAP7_75t_L)
       0.1275 ^ u_win_hist.bank_write_data[14]/CLK (SDFHx1_ASAP7_75t_L)
       0.1652 ^ u_win_hist.bank_write_data[14]/QN (SDFHx1_ASAP7_75t_L)
       0.2148 ^ hold5096/Y (HB4xp67_ASAP7_75t_L)
       0.2389 v _80003_/Y (INVx2_ASAP7_75t_R)
       0.2414 v u_win_hist.u_bank00.u_macro/wd_in[14] (fakeram_256x64)
     capture clock:
       0.1386 ^ clkbuf_regs_0_clk_core/Y (BUFx24_ASAP7_75t_L)
       0.1874 ^ bank_clock_buffer_2/Y (BUFx12f_ASAP7_75t_L)
       0.1922 ^ u_win_hist.u_bank00.u_macro/clk (fakeram_256x64)
       0.0500    library hold time
      -0.0087   slack (VIOLATED)

Diagnosis
---------

The hold misses are the SRAM inputs of R13, and the excerpt shows their cause:
the write-data registers sit behind the ``u_win_hist`` data gate, whose branch
reaches them at 127 ps at FF, while the bank clock hangs on the register trunk
and arrives at 192 ps. Those 65 ps of skew come on top of the SRAM's 50 ps hold
time. The ECO repaired them with a 10 ps margin on the wires before it routed
every net again, and the new wires took up to 18.6 ps of that back. The next
round either repairs with a wider margin or clocks those banks nearer the
gated branch that feeds them.

The port skew misses are two registers that the ECO's pass found less than
35 ps from the mean on the routed wires before it changed anything: it moved
seven late leaves up onto the register trunk (``clk_core_regs``), which fixed
the 22 late ``u_fill`` and ``u_fuse`` registers, and ``u_rst_core_sync.rst``
and the first stage of ``u_sync_settings_needed_seen`` ended 51 to 59 ps after
the mean. The likely cause is the added load on that trunk, but it was not
traced. A second round of the same pass on the new extraction would see them.

Setup passes with +0.27 ps at SS, the least margin of the project's runs: the
ECO moved the ``u_intake`` leaves 30 to 40 ps earlier, which ate the slack of
paths that end there.

The project's own checks on the same database (``make signoff``'s companions)
are in `target_checks.rst`_. Figures that rest on the SRAM's typical-only view
(every path that starts or ends at a bank, the SRAM power, the IR drop) are
estimates.

.. _target_checks.rst: target_checks.rst
