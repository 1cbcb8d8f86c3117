Second clock tree and routing, to GDS
======================================

Run route-2 is ``make route``, then ``make eco`` and ``make views``, with
``NUM_CORES=8`` on commit 164996c (the RTL of 52438fd). Synthesis, floorplan and
placement ran again for the netlist with bus ports and the floorplan's M2 end
caps on the power stacks' V1 arrays. Every figure here is the stage's own, from
OpenROAD on placement estimates, global-route estimates or its own extraction
with the platform's rules; sign-off's figures for the same layout are in
`signoff_1.rst`_. Paths that touch the SRAMs rest on their typical-only view and
are estimates.

.. _signoff_1.rst: signoff_1.rst

Placement
---------

Placement gave SS setup -13.4 ps (TNS -30.9 ps) and FF hold -13.4 ps on ideal
clocks, against +7.5 ps at place-6. Keeping the ports as buses gave 50,343
cells against 50,167 for the same RTL before (the added cells were not broken
down), and the placer's result moved with them. The clock tree stage repairs
the miss.

Clock tree
----------

``flow/cts.tcl`` gave::

  clock tree: 89 wide leaves split
  clock tree: slew round 6, 12 nets over the limit, 0 left as they are
  clock tree: 82 tree drivers sized up and 38 nets split for clock slew
  clock tree: round 3 by leaf, mean arrival 300.0 ps at ss, 21 moved up, 2 delayed
  clock tree: 0 port registers moved to another net, 0 delayed
  scan chains: flop-to-flop length 10598 um before, 14017 um after stitching by leaf
  hold repair: 2048 cells added, 68 of them driving bank inputs

The tree's slew pass sizes up each tree driver whose loads see more than 45 ps
at SS; after six rounds 12 buffer-input nets still read over 45 ps on estimates,
while every register and SRAM clock pin reads at most 50.7 ps (the SRAM pins,
SS). The 13 clk_core port registers that sit more than 30 ps from the mean
(+32.5 to +36.5 ps, at ``u_intake`` and ``u_fill``) found no leaf of their own
clock gate within 25 um nearer the mean, so none moved. An earlier try of this
pass, which took any tree net within 40 um, hung nine of them on a trunk net and
gave them 116 ps of clock-pin slew and a -37.9 ps hold miss at FF; that was
dropped before this run.

Stitching the chains leaf by leaf took hold repair from 7,166 cells (route-1) to
2,048, and the cells ending at SI pins from 5,811 to 652, for 32% more
flop-to-flop chain wire. Before repair the FF hold was -57.3 ps on 891
endpoints; after it, with the kit's HB hold buffers allowed, +8.0 ps, and SS
setup +5.0 ps. The classes of the hold cells' loads: 652 SI pins, 487 port
input buffers (ports with a minimum delay of 0 from the mean arrival), 361
D pins, 389 inverters and 104 SRAM write-data pins.

Routing
-------

Global route on M2 to M7: no overflow, 15.4% usage (M2 32.0%, M3 24.8%).
Before repair, SS setup -51.5 ps on global-route wires; repair at global route
(163 s) brought it to +3.0 ps, FF hold +6.8 ps. Detailed route took 2,493 s on
eight threads, from 9,689 violations after the first pass to 0, with 275,908 um
of wire (M2 100,098, M3 95,475, M4 41,977, M5 14,340, M6 23,870, M7 148) and
514,313 vias. ``check_antennas``: 0 violations.

On the stage's own extraction::

  ss setup: worst slack 14.4 ps, total negative slack 0.0 ps, 0 failing endpoints
  ss hold: worst slack 20.7 ps, total negative slack 0.0 ps, 0 failing endpoints
  ff setup: worst slack 153.5 ps, total negative slack 0.0 ps, 0 failing endpoints
  ff hold: worst slack -19.9 ps, total negative slack -24.3 ps, 5 failing endpoints

The hold misses were at the SRAM inputs of ``u_win_hist.u_bank00`` and
``u_bank01`` (write data from ``u_win_hist.bank_write_data``), as R13 foresaw,
and one slew miss at ``u_cfg_cdc.count[26]/SI`` (329.9 ps against 320 ps), a
long step of a scan chain.

ECO
---

``flow/eco.tcl`` on the routed database::

  eco: before, setup 14.4 ps at ss, hold -19.9 ps at ff, 1 slew or capacitance violations
  eco: 19 cells added or resized, 38 nets routed again

Sign-off on the routed layout (signoff-2)
-----------------------------------------

Before the ECO, the final stage and the GDS stream ran by hand on the routed
database, and ``signoff run signoff/eauze_das.toml -j 6`` judged it whole, as a
trial (13 minutes). ``SIGNOFF FAIL``, 24 checks passed, among them equiv, rtl,
structure, crossings, gatesim, lvs, parasitics, grid, ir (0.48% VDD, 0.81% VSS
at most, with 3 mW in each SRAM), power (64.5 mW at TT on the workload run, of
which 48.1 mW is the SRAMs' estimate), sdc, constrained, exceptions, routing,
mutants and faults. The failures::

  FAIL  electrical   slew/func/SS: 1 pins over; worst u_cfg_cdc.count[26]/SI 0.3299 ns (at most 0.32)
  FAIL  slack        hold/func/FF: -0.019855 ns (at least 0), u_win_hist.bank_write_data[24]/QN to
                     u_win_hist.u_bank00.u_macro/wd_in[24]; 5 of 11083 endpoints miss, by 0.0243 ns in all
  FAIL  clocks       port_skew/func/SS/clk_core: 0.050326 ns (at most 0.04715), u_fill.write_valid[0]/CLK
                     at 0.3239, mean 0.2736; 22 of 1673 port registers over
  FAIL  drc          rule/V1.M1.EN.1: 12 of 'Min. enclosure of V1 by M1 on at least two opposite sides :
                     5nm & 2nm' at (136.92, 69.47) ...; stock blocks have none
  ERROR record       runs/signoff.csv has no row for eauze_das

The V1.S.3 markers of signoff-0 are gone with the end caps. The twelve
V1.M1.EN.1 markers all sit on the ENA or SE pin of a clock gate, at 0.081 or
0.135 um across the cell and 0.189 um up: the router put a cut on the top M2
track that crosses those 18 nm wide M1 bars, 1 nm below their end. The port
registers over the limit were ``u_fill.write_valid`` and 20 registers of
``u_fuse`` (``read_select``, ``count``, ``res_valid_reg``), 47 to 50 ps late at
SS, where placement estimates had put the ``u_fill`` and ``u_intake`` ones 32 to
37 ps late; TT and FF passed (46.5 and 45.2 ps). Clock-pin slew at TT was at
most 24.8 ps against 60 ps.

ECO
---

The first ECO routed only the nets whose cells changed. Its detailed route ran
in a session that had read the routed database, and the router took the kept
wires as lying off the guides of that session's global route: after ten
minutes its first pass stood at 1,186,570 violations, and it was stopped. The
stage now routes every net again along its own global route, after the repair
on extracted wires. It also takes two fixes from signoff-2: an M2 blockage over
the top track of each clock gate's ENA and SE pins while it routes (128
blockages, removed afterwards), and a pass over the clk_core port registers
more than 35 ps from the mean at SS on extracted wires, which moves a late
leaf's buffer up past the buffer above it or, failing that, a register to a
leaf nearer the mean.

Run eco-1 is that stage (``make eco NUM_CORES=8``, commit 187686e)::

  eco: before, setup 14.4 ps at ss, hold -19.9 ps at ff, 1 slew or capacitance violations, 35 port registers over 35 ps from the mean
  eco: 128 M2 blockages at clock gate pins
  eco: 7 leaves of late port registers moved up the tree, 0 port registers moved
  eco: 72 cells added or resized, touching 144 nets; 55209 nets routed again
  eco detailed route: 2701 s
  eco: after, setup 0.3 ps at ss, hold -8.7 ps at ff, 0 slew or capacitance violations, 0 routing violations, 0 antenna violations

All seven moved leaves hung on ``clk_core_regs`` or a net just below it. The
final database has 54,399 logic cells, 8 SRAMs and 313,996 physical cells
(taps and fillers), 57.39% of the core. Sign-off's judgement of it is
`signoff_1.rst`_: the slew miss and the V1.M1.EN.1 markers are gone, and hold
at the SRAM inputs (-8.74 ps) and the skew of two other port registers remain.

Trial of a second ECO round (eco-2)
-----------------------------------

A second round of the same stage ran by hand on the eco-1 database, with the
hold margin raised from 10 to 20 ps and everything else as committed in
187686e (a scratch copy of ``flow/eco.tcl``, not committed; its database stays
out of the final views)::

  eco: before, setup 0.3 ps at ss, hold -10.1 ps at ff, 0 slew or capacitance violations, 14 port registers over 35 ps from the mean
  eco: 3 leaves of late port registers moved up the tree, 0 port registers moved
  eco: 3146 cells added or resized, touching 6276 nets; 52215 nets routed again
  eco: after, setup -16.2 ps at ss, hold 3.5 ps at ff, 0 slew or capacitance violations, 0 routing violations, 0 antenna violations

The wider margin mended hold, but it applies to every endpoint and added 3,146
cells, and setup at SS fell to -16.2 ps, worst at the output ``desc_ready``.
It was not taken into the flow. What it decided: the SRAM-input hold misses
need a fix aimed at those nine paths (the bank clocks of ``u_win_hist`` nearer
their gated write-data branch, or hold buffers placed on those pins alone),
not a margin for the whole design; and the port register pass keeps finding new
late leaves on the register trunk (three more here), so the register trunk's
balance belongs in the clock tree stage on routed-like wire estimates rather
than in the ECO. Sign-off did not judge this trial.
