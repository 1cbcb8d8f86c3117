Eauze-DAS integration
=====================

The SoC carries four copies of ``eauze_das``, a flat ASAP7 hard macro with
eight ``fakeram_256x64`` SRAMs inside, built at ``LANES`` = 4 and timed at
943 ps (``clk_core``) and 4.0 ns (``clk_cfg``) at SS with 5% OCV. All four
copies are the same GDS and are placed, powered, clocked, reset and tested
alike. What the ports do is defined in the Eauze-DAS interface, and how the
block works in the Eauze-DAS specification. Release 2.0.2, the eight-lane
derivative, is covered in its own section (`Release 2.0.2 (eight lanes)`_).

Release 1.0.2 is release 1.0 with the settings crossing mended, also for a
second core reset (the Eauze-DAS design review, item D15). Every figure comes
from run signoff-all-11, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
from a clean checkout of commit dd0c70e with an empty ``build/``, resumed at
ecae8ab for the power targets, and each table names it. The sign-off state and what stays open are in `Open items`_.
Figures that rest on the SRAM's typical-only Liberty are marked as estimates.

Abstract
--------

Outline
~~~~~~~

The die includes a 4.32 um margin on every side, which holds the core ring.
The macro's origin is its lower left corner.

=========== ============ ============ ============ =============
Outline     Width        Height       Area         Run
=========== ============ ============ ============ =============
Die         198.396 um   127.440 um   25,283.6 um2 signoff-all-11
Core        189.756 um   118.800 um   22,543.0 um2 signoff-all-11
=========== ============ ============ ============ =============

Pins
~~~~

Every signal pin is a 0.024 x 0.192 um shape on the die edge, reaching 0.192 um
into the block. West and east pins sit on M4 and north and south pins on M5,
and the top reaches each in the layer's preferred direction. The positions run along
the edge from its lower or left end.

====== ===== ==== ========================================= ===================
Edge   Layer Pins Ports                                     Position (um)
====== ===== ==== ========================================= ===================
west   M4    370  ``desc_`` (368 data, valid, ready)        y 4.476 to 122.940
north  M5    77   ``fill_`` (64 data, 11 address, valid,    x 55.548 to 142.860
                  ready)
east   M4    147  ``res_`` (128 data, 16 tag, valid, last,  y 4.716 to 122.700
                  ready)
south  M5    77   ``cfg_`` (73), ``rst_cfg_n``,             x 4.620 to 53.580
                  ``clk_cfg``, ``scan_in[15]``,
                  ``scan_out[15]``
south  M5    4    ``test_mode``, ``rst_core_n``,            x 96.204 to 102.204
                  ``clk_core``, ``scan_en``
south  M5    30   ``scan_in[14:0]``, ``scan_out[14:0]``     x 145.356 to 193.260
====== ===== ==== ========================================= ===================

From north to south the west edge carries the current-map offsets
(``desc_data[159:32]``), the reference point, ``desc_valid`` and
``desc_ready``, then the weights and tag and the history-map offsets. The fill
pins sit above the current-map banks. The pins of scan chain 15, the
``clk_cfg`` chain, sit beside the register port. The other chains alternate
input and output from chain 0 eastward. The outline, counts and positions
were read from the floorplan and routed databases of run signoff-all-11
(``build/flow/floorplan/`` and ``build/flow/route/``). The supply pins ``VDD``
and ``VSS`` have 72 shapes each on M9 (`Power grid`_).

Routing blockage
~~~~~~~~~~~~~~~~

The LEF is written with ``write_abstract_lef -bloat_occupied_layers``, which
turns every layer that the block uses, M1 to M9, into one obstruction over the
whole die. Only Pad is left free above the block. The top's buses and its own
M1 to M9 grid must go round the four copies, and the channels between them
must be planned for it. The supply via stacks pass through M2 to M8.

===== ============================================== ============ ================
Layer Use inside the block                           Signal wire  In the LEF
===== ============================================== ============ ================
M1    cell rails, cell pins                          0 um         obstructed
M2    signals                                        95,617 um    obstructed
M3    signals                                        93,047 um    obstructed
M4    signals, SRAM pins and supply stripes, west    39,413 um    obstructed, pins
      and east pins
M5    signals, north and south pins                  16,409 um    obstructed, pins
M6    signals                                        28,565 um    obstructed
M7    signals                                        191 um       obstructed
M8    core ring (north and south sides), via pads    0 um         obstructed
M9    supply straps, core ring (east and west        0 um         obstructed, pins
      sides)
Pad   not used                                       0 um         free
===== ============================================== ============ ================

The wire lengths are sign-off's routing figures of run signoff-all-11.

Power grid
~~~~~~~~~~

Inside the block the cell rails on M1 reach the M9 straps through via stacks
two cuts wide, and the SRAMs' M4 stripes are reached the same way from the
straps that cross them. No supply strap runs on M2 to M8. M8 holds only the
north and south sides of the core ring, because M8 runs parallel to the rails
and pdngen drops any stack that would pass through an M8 shape. The straps and
ring sides on M9 are the supply pins.

======================== =============== ================ ======================= =============
Shape                    Width           Pitch, each net  Position (um)           Run
======================== =============== ================ ======================= =============
M9 straps, VSS           0.60 um         2.70 um, 70      left edges x 5.37 to    signoff-all-11
                                                          191.67, y 1.30 to
                                                          126.14
M9 straps, VDD           0.60 um         2.70 um, 70      left edges x 6.72 to    signoff-all-11
                                                          193.02, y 1.30 to
                                                          126.14
M9 ring, VDD             0.96 um         \-               x 1.30 and 196.136      signoff-all-11
M9 ring, VSS             0.96 um         \-               x 2.76 and 194.676      signoff-all-11
M8 ring, VDD             0.96 um         \-               y 1.30 and 125.18       signoff-all-11
M8 ring, VSS             0.96 um         \-               y 2.76 and 123.72       signoff-all-11
======================== =============== ================ ======================= =============

VSS and VDD straps alternate, 1.35 um apart from center to center. The 70
straps and 2 ring sides of each net make its 72 pin shapes. Every ring side is
one unbroken shape, on M8 also where it passes the bank rows. The shapes were
read from the floorplan and routed databases of run signoff-all-11.

The top feeds the block from above. Its own M8 and M9 grid must stop at the
edge of each copy, because both layers are obstructed over the die. Its Pad
straps can cross the block and drop V9 arrays onto every M9 strap of their own
net, which in pdngen is a macro grid for ``eauze_das`` with only an
``add_pdn_connect`` between M9 and Pad. The block's own via arrays above M6
needed a ``-cut_pitch`` to meet the deck's spacing, and the top's V9 arrays
should be checked against the deck the same way. We have not built or analyzed
a top grid against this abstract.

IR drop
~~~~~~~

The specification's limit is a static drop of at most 3% of each rail, judged
with 3 mW in each SRAM. Sign-off judged the block alone against the whole 3%,
feeding each net over all 72 of its M9 pin shapes as ideal sources. The drops
of the two levels add, and the top's grid up to the block's straps has what is
left.

=============================== ================= ================= =============
Figure                          VDD               VSS               Run
=============================== ================= ================= =============
Limit, both levels together     3%                3%
Block's own drop (estimate)     0.59% (4.13 mV)   0.82% (5.74 mV)   signoff-all-11
Left for the top                2.41%             2.18%             signoff-all-11
Power in the analysis           64.6 mW           64.6 mW           signoff-all-11
=============================== ================= ================= =============

The analysis ran at TT (0.70 V) with sign-off's own workload, and the power
includes the SRAMs' 48.1 mW, which is the typical-only Liberty plus 3 mW for
each bank. The worst VDD point is at
``clkbuf_0_clk_core_regs_split142_split155`` (145.48, 85.59 um), just east of
the current-map bank row near its south edge, and the worst VSS point at
``bank_clock_head_2`` (117.61, 5.40 um), at the south end of the pin channel
between the last two history-map banks. Because the block's figure treats
each M9 strap as ideal along its whole length, the drop along the straps
between the top's V9 arrays counts against the top's share.

Clocks
------

Both clock pins enter on the south edge (see `Pins`_). Insertion delay is
measured on the routed layout from the block's clock pin, driven by
``BUFx4_ASAP7_75t_L`` as in the SDC, to the clock pin of each register, with
propagated clocks and extracted wires. Skew is the latest register less the
earliest. The port register column gives the register of a port interface
that lies furthest from the clock's mean arrival, against 5% of the period.
Shift mode uses the same tree. Its arrivals equal the functional ones and only
its limit is wider.

=========== ====== ===== ========= =============== ======== ===================== =============
Clock       Corner Mode  Mean      Earliest to     Skew     Port registers, worst Run
                         insertion latest                   from mean (limit)
=========== ====== ===== ========= =============== ======== ===================== =============
clk_core    SS     func  376.5 ps  352.1 to 403.8  51.7 ps  24.2 ps (47.2)        signoff-all-11
clk_core    TT     func  280.8 ps  263.0 to 302.6  39.6 ps  21.8 ps (47.2)        signoff-all-11
clk_core    FF     func  228.0 ps  211.8 to 251.8  40.0 ps  23.8 ps (47.2)        signoff-all-11
clk_core    SS     shift 376.5 ps  352.1 to 403.8  51.7 ps  24.2 ps (500)         signoff-all-11
clk_core    TT     shift 280.8 ps  263.0 to 302.6  39.6 ps  21.8 ps (500)         signoff-all-11
clk_core    FF     shift 228.0 ps  211.8 to 251.8  40.0 ps  23.8 ps (500)         signoff-all-11
clk_cfg     SS     func  136.9 ps  130.2 to 145.4  15.2 ps  6.6 ps (200)          signoff-all-11
clk_cfg     TT     func  102.4 ps  97.8 to 108.3   10.5 ps  4.5 ps (200)          signoff-all-11
clk_cfg     FF     func  83.3 ps   79.2 to 87.9    8.7 ps   3.6 ps (200)          signoff-all-11
clk_cfg     SS     shift 136.9 ps  130.2 to 145.4  15.2 ps  6.6 ps (500)          signoff-all-11
clk_cfg     TT     shift 102.4 ps  97.8 to 108.3   10.5 ps  4.5 ps (500)          signoff-all-11
clk_cfg     FF     shift 83.3 ps   79.2 to 87.9    8.7 ps   3.6 ps (500)          signoff-all-11
=========== ====== ===== ========= =============== ======== ===================== =============

The figures are those of ``make clock-targets CLOCK_TARGETS_STAGE=final`` on
the final database of run signoff-all-11, over 4,918 ``clk_core`` and 307
``clk_cfg`` registers. The worst port register of ``clk_core`` belongs to the
result port at every corner:
``u_fuse.g_entry[0].g_chunk[1].chunk_entry[33]`` at SS and
``u_fuse.read_select[29]`` at TT and FF. Sign-off's own port skew check found
the same registers at the same 24.2, 21.8 and 23.8 ps. The eight SRAM clock
pins are left out of these figures. Their branches run from the clock root
through delay chains matched, at FF, to the registers that feed each bank.

Because the block's port budgets count from the mean arrival, the top must
clock the registers that talk to a copy as if they sat at that mean. At SS, for
example, the top's ``clk_core`` must reach the block's pin 376.5 ps before
those registers. The Liberty views give the tree's earliest and latest arrival
as the clock pin's minimum and maximum clock tree path. The two clocks are
asynchronous in functional mode, and every crossing between them is handled
inside the block.

Port budgets
------------

The block was closed to these delays outside it, each counted from the mean
arrival of the port's clock at the block's registers. That reference is
measured on the layout, and the hand-off SDC writes it out as the clock pin of
one register near the mean (``u_router_cur.step_x[11]`` for ``clk_core``
and ``u_regs.settings[97]`` for ``clk_cfg`` in the functional view of run
signoff-all-11). Every minimum delay is 0, so inputs may change from the mean
arrival onward, and the block's outputs hold their value at least until then.

=================== ====================================== ======== ========= =========
Interface           Ports                                  Clock    Input     Output
=================== ====================================== ======== ========= =========
Descriptor          ``desc_valid``, ``desc_data``,         clk_core 613 ps    613 ps
                    ``desc_ready``
Window fill         ``fill_valid``, ``fill_addr``,         clk_core 425 ps    425 ps
                    ``fill_data``, ``fill_ready``
Results             ``res_ready``, ``res_valid``,          clk_core 380 ps    380 ps
                    ``res_last``, ``res_tag``,
                    ``res_data``
Register port       ``cfg_*``                              clk_cfg  2.0 ns    2.0 ns
Scan chains 0 to 14 ``scan_in[14:0]``, ``scan_out[14:0]``  clk_core 282.9 ps  282.9 ps
Scan chain 15       ``scan_in[15]``, ``scan_out[15]``      clk_cfg  1,200 ps  1,200 ps
=================== ====================================== ======== ========= =========

The table is the functional mode. In shift mode the functional ports keep the
same delays, and each scan port takes 3.0 ns of the 10 ns shift period. The
inside share of each budget is derived in the Eauze-DAS specification, section
Timing budgets.

Both modes assume ``BUFx4_ASAP7_75t_L`` driving every input and 4 fF on every
output, 28 ps of setup and 8 ps of hold uncertainty, and 5% OCV. A top
driver weaker than that buffer, or a larger load, must be buffered at the
block's edge. The reset ports are asynchronous and carry no budget, and inside
the block they reach the reset synchronizers within one ``clk_core`` period.
``test_mode`` and ``scan_en`` are held constant by case analysis in each
mode, and nothing is timed from them.

Resets
------

Each reset port is asserted asynchronously and released through a synchronizer
in its own domain. Both clocks must therefore run while a reset acts. The order and
lengths below come from the Eauze-DAS interface, section Clocks and resets.

===================================== =========================================
Step at power-up                      Condition
===================================== =========================================
Clocks                                both running, ``test_mode`` and
                                      ``scan_en`` at 0
Both resets asserted                  from power-up
``rst_cfg_n`` released                after at least 2 ``clk_cfg`` cycles
                                      (8.0 ns)
``rst_core_n`` released               after at least 2 ``clk_core`` cycles, and
                                      at least 3 ``clk_cfg`` and 4 ``clk_core``
                                      cycles after ``rst_cfg_n`` fell (15.8 ns)
Each reset ends                       three rising edges of its clock after its
                                      port rises
``fill_ready`` rises                  at the fourth ``clk_core`` edge after
                                      ``rst_core_n`` rises, with ``fill_valid``
                                      at 1
``desc_ready`` rises                  once the reset settings have reached the
                                      core, at the fifth edge at the earliest
                                      and within 64 ``clk_core`` cycles of the
                                      last reset's end
===================================== =========================================

If ``rst_core_n`` is released too early, the core can take the unknown held
settings as its first set before the reset set arrives. The readies rise only
while no fill is offered and the result FIFO has room. The window contents are
unknown after power-up, so software fills both windows before the first
descriptor.

Either reset can also be asserted alone, with the rules of the Eauze-DAS
interface, section Reset of one domain.

================== ============== ==========================================================
Reset alone        Minimum low    Effect
================== ============== ==========================================================
``rst_core_n``     2 ``clk_core`` Heads in flight and untaken result beats are lost, and so
                   cycles         is a descriptor accepted at the edge at which the reset
                   (1.886 ns)     starts. A fill beat accepted at that edge is written. The
                                  out-of-window count is cleared and the windows are kept.
                                  The register port carries on. After the reset the core
                                  asks for the last applied settings again, and
                                  ``desc_ready`` stays 0 until they arrive.
``rst_cfg_n``      2 ``clk_cfg``  The registers return to their reset values and an access in
                   cycles         progress is dropped. The reset set is then applied as if
                   (8.0 ns)       APPLY had been written. Descriptor, fill and result traffic
                                  carries on, and heads that start before the reset set
                                  arrives use the previous settings.
================== ============== ==========================================================

When both resets are asserted together, the first descriptor uses the reset
set provided that ``rst_cfg_n`` falls no later than 8 ns after ``rst_core_n``.

Scan
----

Full scan uses 16 chains, each within one clock domain, and no chain needs a
lockup latch. The chains were stitched by clock leaf in the clock tree stage.
A chain inverts once at each flop (the ASAP7 scan flop has only ``QN``), so a
chain with an odd number of flops returns its ``scan_in`` bits inverted.

=================================== ======== ====== ========== ============ =============
Chains                              Clock    Flops  Polarity   Shift time   Run
                                             each              at 100 MHz
=================================== ======== ====== ========== ============ =============
0, 3, 7, 11                         clk_core 327    inverted   3.27 us      signoff-all-11
1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14 clk_core 328    true       3.28 us      signoff-all-11
15                                  clk_cfg  305    inverted   3.05 us      signoff-all-11
=================================== ======== ====== ========== ============ =============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths are those of
``make scan-sim SCAN_SIM_STAGE=final``, which shifted every chain of the final
netlist of run signoff-all-11 and passed with the SRAMs unchanged. A full load
takes 328 shift cycles. The four reset synchronizer flops are in no chain,
because they have an asynchronous reset and no scan twin.

==================== ============= =========== ================== =================
Mode                 ``test_mode`` ``scan_en`` ``clk_core``       ``clk_cfg``
==================== ============= =========== ================== =================
Functional (func)    0             0           943 ps             4.0 ns
Scan shift (shift)   1             1           10 ns              10 ns
==================== ============= =========== ================== =================

In shift the two clock ports run at 100 MHz from the tester and are timed as
one phase. With ``test_mode`` at 1 the reset synchronizers are bypassed, and
while ``scan_en`` is 1 every SRAM's ``ce_in`` is held at 0, so shifting never
writes a bank. Capture is not a mode of the block's constraints, and a
capture with ``test_mode`` at 1 and ``scan_en`` at 0 has not been timed.

Power
-----

The figures are the power of one copy at the typical corner (TT, 0.70 V,
25 C), from the bench's three runs on the final netlist of run signoff-all-11
(``make power-targets TARGETS_STAGE=final``), as described in the run record
Power at idle, partial and full load. The wires are the final stage's SPEF,
which annotates every driver but 57 of 56,104 (ties and constants). Every
SRAM figure rests on the SRAM's typical-only Liberty, which charges each bank
on every clock edge, and is an estimate.

============= ========= ============= ============ ============= =============== ==============
Load          Bench run Standard      Of full load SRAMs         Copy total      Run
                        cells                      (estimate)    (estimate)
============= ========= ============= ============ ============= =============== ==============
full load     workload  20.12 mW      100%         23.89 mW      44.01 mW        signoff-all-11
idle          idle      2.76 mW       13.7%        23.85 mW      26.61 mW        signoff-all-11
partial load  sparse    11.41 mW      56.7%        23.87 mW      35.28 mW        signoff-all-11
============= ========= ============= ============ ============= =============== ==============

Full load is one query-head every 32 cycles, and partial load one descriptor
every 64 cycles. At idle the standard cells draw 2.762 mW, 2.002 mW of it in
the clock tree, which meets the limit of 15%. Partial load misses its limit
of 45% (`Open items`_). The activity of each run is written to
``build/targets/final/power/`` as ``RUN.saif``, the measurement window alone
(the workload from 2,188 to 10,006 ns, idle from 185 to 3,957 ns and sparse
from 2,135 to 6,420 ns), with the dumps at both ends of the window beside it.

Four copies at full load draw about 176 mW at TT (estimate). For the top's
IR-drop analysis sign-off takes each copy at its own run's power, 64.6 mW in
signoff-all-11 on its run ``workload`` (seed 1), which includes 3 mW for each
bank on top of the SRAM Liberty (48.1 mW for the eight, estimate).

Hand-off views
--------------

``make views`` builds every stage it needs and writes the views from the final
database, each in a session of its own. Every view lands under
``build/flow/``, which git ignores. Views are rebuilt from the commit being
integrated and never committed.

======================= ========================================= ==============
View                    File                                      Make target
======================= ========================================= ==============
GDS                     ``build/flow/final/eauze_das.gds``        ``make final``
LEF abstract            ``build/flow/views/eauze_das.lef``        ``make views``
Liberty, SS             ``build/flow/views/eauze_das_ss.lib``     ``make views``
Liberty, TT             ``build/flow/views/eauze_das_tt.lib``     ``make views``
Liberty, FF             ``build/flow/views/eauze_das_ff.lib``     ``make views``
Logical netlist         ``build/flow/final/eauze_das.v``          ``make final``
Physical netlist        ``build/flow/final/eauze_das_physical.v`` ``make final``
DEF                     ``build/flow/final/eauze_das.def``        ``make final``
SPEF                    ``build/flow/final/eauze_das.spef``       ``make final``
SDC, functional mode    ``build/flow/views/eauze_das_func.sdc``   ``make views``
SDC, scan shift mode    ``build/flow/views/eauze_das_shift.sdc``  ``make views``
======================= ========================================= ==============

Each Liberty model is written with only its own corner's libraries loaded,
because with several loaded the fast model took the slow clock-to-output. Its
constraints are the functional SDC less ``set_driving_cell``, which would
otherwise be counted into every arc of the clock port, and they are kept beside
it as ``eauze_das_CORNER.model.sdc``. The SPEF comes from one extraction with
the kit's rules and serves every corner. The views that these notes describe
are those that run signoff-all-11 wrote to ``build/flow/views/``.

The kit has no GDS for ``fakeram_256x64``, so the eight banks are empty cells
in the block's GDS, and the top's stream-out must allow that cell to stay
empty. In the top's sign-off configuration the block is a macro with its LEF,
GDS and Liberty views, and its RTL stays in the top's list at its default
``LANES`` = 4. The SRAM needs a macro entry at the top as well, with the
project's own model (``model/fakeram_256x64.sv``), because the kit's model ORs
each write into the word.

A top timed on the Liberty views leaves out the paths inside each copy. A
flat timing run of the top with the block's netlist and each copy's SPEF
(``read_spef -path`` for every instance) is still needed.

Release 1.1 (ECO1)
------------------

Release 1.1.2 is release 1.0.2 with one functional change, made as an ECO on
the 1.0.2 layout: OOW_COUNT no longer counts points whose weight is 0 (the
Eauze-DAS interface, Out-of-window counter). Ports, pins, outline, the place of
every 1.0.2 cell and the clock tree are those of release 1.0.2, so a top built
on the 1.0.2 views takes the 1.1.2 views in their place without other changes.
Two gates were added in front of the two ``outside`` flops, and 80 spare groups
were kept for the next change. Only the nets whose pins changed were routed
again, and every other wire is the 1.0.2 wire (``runs/eco1.rst``).

``make eco1-views`` builds ECO1 on a release 1.0.2 database that ``make views``
has built, and writes its views under ``build/eco1/``:

======================= ============================================== ====================
View                    File                                           Make target
======================= ============================================== ====================
GDS                     ``build/eco1/flow/final/eauze_das.gds``        ``make eco1-final``
LEF abstract            ``build/eco1/views/eauze_das.lef``             ``make eco1-views``
Liberty, SS             ``build/eco1/views/eauze_das_ss.lib``          ``make eco1-views``
Liberty, TT             ``build/eco1/views/eauze_das_tt.lib``          ``make eco1-views``
Liberty, FF             ``build/eco1/views/eauze_das_ff.lib``          ``make eco1-views``
Logical netlist         ``build/eco1/flow/final/eauze_das.v``          ``make eco1-final``
Physical netlist        ``build/eco1/flow/final/eauze_das_physical.v`` ``make eco1-final``
DEF                     ``build/eco1/flow/final/eauze_das.def``        ``make eco1-final``
SPEF                    ``build/eco1/flow/final/eauze_das.spef``       ``make eco1-final``
SDC, functional mode    ``build/eco1/views/eauze_das_func.sdc``        ``make eco1-views``
SDC, scan shift mode    ``build/eco1/views/eauze_das_shift.sdc``       ``make eco1-views``
======================= ============================================== ====================

They are written by the same scripts as the 1.0.2 views, each Liberty model in
a session with its own corner only.

Spare cells
~~~~~~~~~~~

The spares take 1% of the standard-cell area, so that the next change can be
made in the metal layers alone. Each group has one tie-low cell, whose output
drives every input of the group, and the other cells' outputs are open. The
flop's clock is tied low as well, so it is not on the clock tree and draws no
clock power. Every spare is RVT, the flavour with the least leakage, and is
marked ``dont_touch``.

=================== ===== ====================================================
Cell                Count Use
=================== ===== ====================================================
TIELOx1_ASAP7_75t_R 1     ties every input of the group low
NAND2x1_ASAP7_75t_R 2     two-input gate
NOR2x1_ASAP7_75t_R  2     two-input gate
INVx1_ASAP7_75t_R   2     inverter
BUFx2_ASAP7_75t_R   1     buffer
SDFHx1_ASAP7_75t_R  1     scan flop, output QN
=================== ===== ====================================================

A group's nine cells stand side by side in one row, on free sites that no
1.0.2 M2 wire crosses, because the flop has M2 in its layout and every input is
reached on M2. Such stretches lie where the 1.0.2 cells are sparse, so every
group sits level with one of the two rows of banks, beside the core's edges and
the banks. None lies between y 46.32 and 81.12 um, the height of the dense
band between the rows, and eleven stand at its edges, at the mouths of the
channels between the banks. Over the standard-cell area, taken as every site
of the placement rows, the nearest group is 12.9 um away at the median and at
most 52.2 um (Manhattan). The farthest point lies east of the banks at the
height of the band (x 156, y 65 um). Inside the band itself a point is at most
40 um from a group (x 143, y 65 um), so a change in the band must route that
far.

======================================================== ====== ==============
Region                                                   Groups Run
======================================================== ====== ==============
West of the banks (x below 55 um)                        32     signoff-all-11
East of the banks (x above 143.5 um)                     24     signoff-all-11
Channels between the banks, north and south rows         24     signoff-all-11
Band between the two rows of banks (y 46.32 to 81.12 um) 0      signoff-all-11
======================================================== ====== ==============

``build/eco1/flow/eco/eco1_markers.txt`` gives every spare cell's box, from
which the table above is counted by each group's tie cell. The distances were
sampled every 0.54 um along the rows of the 1.0.2 floorplan. Of the 81 groups
placed, 80 were kept. The router's check on the patched database found a
corner spacing marker on M3 at (69.53, 57.52 um) between a patch net and
``net3924``, so ``spare_51`` was taken out and the ECO's 87 nets were routed
again with ``net3924``, and the second check found none.

Release 2.0.2 (eight lanes)
---------------------------

Release 2.0.2 is the eight-lane derivative, the level ``eauze_das_lanes8``,
with the settings crossing mended as in release 1.0.2. It is the function of
release 1.1.2 built with ``LANES`` = 8, so a query-head takes 16 cycles
instead of 32 (the Eauze-DAS specification, section Eight-lane derivative
(release 2.0)). Ports, registers, clocks, resets, modes and port budgets are
those of release 1.x. It has its own outline and about 60% more cells, so for
the top it is a new macro (`Changes for the top`_). ``make lanes8-views``
builds it under ``build/lanes8/flow/`` at 7 threads (``LANES8_CORES``) from
the release 1.1.2 copy of the sources with ``EAUZE_DAS_LANES`` defined as 8.

Its figures come from run signoff-all-11, which ended with ``SIGNOFF PASS
eauze_das_lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record``, and every own check of the level passed.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is derived in the Eauze-DAS specification, section Size and
outline. Every pin keeps the shape, layer and edge of release 1.x (`Pins`_),
and each edge keeps its 1.x order, spread over the longer edge.

=========== ============ ============ ============ ================
Outline     Width        Height       Area         Run
=========== ============ ============ ============ ================
Die         226.152 um   144.720 um   32,728.7 um2 signoff-all-11
Core        217.512 um   136.080 um   29,599.0 um2 signoff-all-11
=========== ============ ============ ============ ================

====== ===== ==== =============================================================== ===================
Edge   Layer Pins Ports                                                           Position (um)
====== ===== ==== =============================================================== ===================
west   M4    370  ``desc_`` (368 data, valid, ready)                              y 4.524 to 140.220
north  M5    77   ``fill_`` (64 data, 11 address, valid, ready)                   x 44.892 to 132.252
east   M4    147  ``res_`` (128 data, 16 tag, valid, last, ready)                 y 4.764 to 139.932
south  M5    77   ``cfg_`` (73), ``rst_cfg_n``, ``clk_cfg``, ``scan_in[15]``,     x 4.572 to 43.020
                  ``scan_out[15]``
south  M5    4    ``test_mode``, ``rst_core_n``, ``clk_core``, ``scan_en``        x 85.596 to 91.596
south  M5    30   ``scan_in[14:0]``, ``scan_out[14:0]``                           x 135.372 to 220.380
====== ===== ==== =============================================================== ===================

The outline, counts and positions were read from the floorplan database of
run signoff-all-11 (``build/lanes8/flow/floorplan/``), and the core starts at (4.32, 4.32) um. The fill
pins sit over the current-map banks (x 44.33 to 132.81 um), and
``desc_valid`` is at y 81.372 um. ``VDD`` and ``VSS`` have 82 shapes each on M9, 80 straps of
0.60 um at 2.70 um for each net and two ring sides (`Power grid`_), and M1 to
M9 are obstructed (`Routing blockage`_).

Clock arrivals
~~~~~~~~~~~~~~

The arrivals are measured as in `Clocks`_. Both modes read the same arrivals,
and the port register limit is 5% of the period in func and 500 ps in shift.

=========== ====== ========= =============== ======== ===================== ================
Clock       Corner Mean      Earliest to     Skew     Port registers, worst Run
                   insertion latest                   from mean (limit)
=========== ====== ========= =============== ======== ===================== ================
clk_core    SS     359.3 ps  328.9 to 382.5  53.6 ps  16.5 ps (47.2 / 500)  signoff-all-11
clk_core    TT     267.3 ps  248.6 to 284.4  35.8 ps  15.8 ps (47.2 / 500)  signoff-all-11
clk_core    FF     216.9 ps  204.8 to 237.4  32.6 ps  20.1 ps (47.2 / 500)  signoff-all-11
clk_cfg     SS     134.9 ps  129.7 to 143.2  13.5 ps  5.0 ps (200 / 500)    signoff-all-11
clk_cfg     TT     100.8 ps  97.0 to 106.5   9.5 ps   3.0 ps (200 / 500)    signoff-all-11
clk_cfg     FF     81.8 ps   77.8 to 86.3    8.5 ps   2.1 ps (200 / 500)    signoff-all-11
=========== ====== ========= =============== ======== ===================== ================

The insertion delays are those of ``make clock-targets`` in both modes
(``build/targets/lanes8/final/clock/func.log`` and ``shift.log``). The port
register column is sign-off's port skew check, whose worst ``clk_core``
register is ``u_fill.write_data[8]`` (fill port) at SS and
``u_intake.reserved[3]`` (result port) at TT and FF. The top's ``clk_core``
must reach the block's pin 359.3 ps at SS before the registers that talk to a
copy, 17.2 ps later than for release 1.x.

Port slack
~~~~~~~~~~

Every interface meets the budgets of `Port budgets`_. The functional view
takes the mean arrival at the clock pin of ``u_cfg_cdc.snapshot[31]``
(``clk_core``) and ``u_regs.settings[54]`` (``clk_cfg``). The table gives each
group's worst path in functional mode from sign-off's path lists
(``build/signoff/eauze_das_lanes8/timing/func/SS/sta.tsv`` and ``FF/sta.tsv``).
Shift mode reads the same hold, and its scan ports keep over 6.6 ns of setup.

===================== ========= ============== ============= ================
Interface             Budget    Setup at SS    Hold at FF    Run
===================== ========= ============== ============= ================
Descriptor, west      613 ps    +1.44 ps       +11.17 ps     signoff-all-11
Window fill, north    425 ps    +83.88 ps      +13.45 ps     signoff-all-11
Results, east         380 ps    +105.53 ps     +54.45 ps     signoff-all-11
Register port, south  2.0 ns    +1,283.12 ps   +13.58 ps     signoff-all-11
Scan chains 0 to 14   282.9 ps  +265.48 ps     +26.29 ps     signoff-all-11
Scan chain 15         1,200 ps  +2,625.09 ps   +21.91 ps     signoff-all-11
===================== ========= ============== ============= ================

Timing at the descriptor port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The smallest setup margin of the level starts at ``desc_valid``: +1.44 ps at
SS to ``u_intake.context_load[0]/D``, and the same pin reaches
``u_intake.in_valid/D`` with +11.17 ps of hold at FF. The pin's input buffer
drives both, so a delay added on either side of the pin trades one against
the other. For the top this means:

* The register that drives ``desc_valid`` must be clocked at the block's mean
  arrival, as for every port. At SS the top's ``clk_core``
  reaches the block's pin 359.3 ps before that register.
* The budget of 613 ps counts no delay outside the block, and at SS the block
  leaves only 1.44 ps of it.
* Flat timing of the top must confirm both paths, because the sign-off
  command's closing notes report hold inside a block 4 to 6 ps worse there
  than alone.

Power and IR drop
~~~~~~~~~~~~~~~~~

The figures are one copy at TT (0.70 V, 25 C) on the final stage's SPEF, as
in `Power`_. ``make lanes8-signoff`` runs ``make power-targets
TARGETS_STAGE=final`` with the derivative's settings, which simulates three
bench runs on the final netlist and writes their activity and ``power.log`` to
``build/targets/lanes8/final/power/``. ``RUN.saif`` is the measurement window
alone, the difference of ``RUN_start.saif`` and ``RUN_end.saif``, dumped from
time zero to each end of it. The SRAM figures rest on the typical-only Liberty
and are estimates.

============= ============= ================= ========= ======= ========== ========== ================
Load          Activity      Window (ns)       Standard  Of full SRAMs      Copy total Run
                                              cells     load    (estimate) (estimate)
============= ============= ================= ========= ======= ========== ========== ================
full load     workload.saif 2,173 to 6,083    34.29 mW  100%    23.89 mW   58.18 mW   signoff-all-11
idle          idle.saif     185 to 3,957      2.92 mW   8.5%    23.85 mW   26.78 mW   signoff-all-11
partial load  sparse.saif   2,135 to 6,420    10.77 mW  31.4%   23.86 mW   34.64 mW   signoff-all-11
============= ============= ================= ========= ======= ========== ========== ================

Partial load is one descriptor every 64 cycles, a quarter of full load, and
both power targets are met (the Eauze-DAS specification, section Power at
eight lanes). Four copies at full load draw about 233 mW at TT (estimate).
The sign-off command's own figure, and the one for the top's IR-drop analysis,
is 71.3 mW at TT on the run ``workload`` (seed 1), with its activity in
``build/signoff/eauze_das_lanes8/activity/activity.tcl``. The SRAMs take
48.0 mW of it, the typical-only Liberty plus 3 mW for each bank (estimate).

At that power sign-off judged the block's static drop alone against the whole
3%, as in `IR drop`_, with each net fed over its 82 M9 shapes. The drop was
0.71% (4.96 mV) on VDD and 1.35% (9.43 mV) on VSS (estimates), which leaves
2.29% and 1.65% for the top. The worst VDD point is at
``bank_clock_delay_36`` (70.44, 45.63 um) and the worst VSS point beside it
at ``bank_clock_delay_37`` (70.44, 45.90 um), both at the north end of the pin
channel between the first two history-map banks.

Views and make targets
~~~~~~~~~~~~~~~~~~~~~~

The scripts of release 1.x write the views, each Liberty model with its own
corner only. The views that this section describes are those that run
signoff-all-11 wrote.

======================= ================================================= =====================
View                    File                                              Make target
======================= ================================================= =====================
GDS                     ``build/lanes8/flow/final/eauze_das.gds``         ``make lanes8-final``
LEF abstract            ``build/lanes8/flow/views/eauze_das.lef``         ``make lanes8-views``
Liberty, SS             ``build/lanes8/flow/views/eauze_das_ss.lib``      ``make lanes8-views``
Liberty, TT             ``build/lanes8/flow/views/eauze_das_tt.lib``      ``make lanes8-views``
Liberty, FF             ``build/lanes8/flow/views/eauze_das_ff.lib``      ``make lanes8-views``
Logical netlist         ``build/lanes8/flow/final/eauze_das.v``           ``make lanes8-final``
Physical netlist        ``build/lanes8/flow/final/eauze_das_physical.v``  ``make lanes8-final``
DEF                     ``build/lanes8/flow/final/eauze_das.def``         ``make lanes8-final``
SPEF                    ``build/lanes8/flow/final/eauze_das.spef``        ``make lanes8-final``
SDC, functional mode    ``build/lanes8/flow/views/eauze_das_func.sdc``    ``make lanes8-views``
SDC, scan shift mode    ``build/lanes8/flow/views/eauze_das_shift.sdc``   ``make lanes8-views``
======================= ================================================= =====================

Changes for the top
~~~~~~~~~~~~~~~~~~~

The register map and handshakes are unchanged. The 1.x figures are those above
and of the Eauze-DAS specification, section Pipeline and schedule.

================================ ====================== ======================
Item                             Release 1.x            Release 2.0.2
================================ ====================== ======================
Rate                             one head per 32 cycles one head per 16 cycles
First beat after accept          20 cycles              16 cycles
Die area                         25,283.6 um2           32,728.7 um2
Supply pin shapes, each net      72                     82
Copy at full load, TT (estimate) 44.01 mW               58.18 mW
Sign-off power, TT (estimate)    64.6 mW                71.3 mW
IR drop left, VDD / VSS          2.41% / 2.18%          2.29% / 1.65%
``clk_core`` mean insertion, SS  376.5 ps               359.3 ps
Setup at SS                      +8.3 ps                +1.4 ps
Hold at FF                       +6.3 ps                +6.9 ps
================================ ====================== ======================

The top must place its copies again for the new outline and pins, build its
grid over the new straps, balance its clock to the new arrivals, and time again
on the 2.0.2 views and, flat, on the 2.0.2 netlist and SPEF. Full rate needs a
descriptor every 16 cycles and a result beat taken every four, and slower
traffic only lowers the rate. In the top's RTL list the block is the release
1.1.2 copy of the sources (``make eco1-source``) with ``EAUZE_DAS_LANES``
defined as 8, or its ``LANES`` parameter set to 8. The SRAM keeps its macro entry and the project's model.

Open items
----------

In run signoff-all-11 every level ended with SIGNOFF PASS: ``eauze_das: 29
passed; not applicable: frozen, antenna, rebuilt, levels, record``,
``eauze_das_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
record`` and ``eauze_das_lanes8: 29 passed`` with the same five not
applicable. Every own check passed but partial-load power at 1.0.2 and
1.1.2, so the design is not signed off. The items below stand in the list of
open items (``signoff/pending``) or as known weaknesses of the final layouts.

====================================== ===================================== ==================
Item                                   Figure                                Run
====================================== ===================================== ==================
Partial-load power, 1.x                56.7% of full load, against 45%       signoff-all-11
                                       (standard cells, typical corner)
Setup margin at SS, 1.x                +8.3 ps, on an input port path        signoff-all-11
                                       (``desc_data[259]``)
Hold margin at FF, 1.x                 +6.3 ps, a scan path to               signoff-all-11
                                       ``u_win_cur.bank_write_data[29]``
Setup margin at SS, 2.0.2              +1.4 ps, on an input port path        signoff-all-11
                                       (``desc_valid``)
Hold margin at FF, 2.0.2               +6.9 ps, a scan path to               signoff-all-11
                                       ``u_warp.sin_y_high[4]``
DRC coverage                           52 of 260 windows at 1.x, 69 of 345   signoff-all-11
                                       at 2.0.2; ``make gds-rules`` judges
                                       the whole die for cuts and short-edge
                                       gaps (``gds_rules``)
Spare groups between bank rows, 1.1.2  0 of 80, the nearest up to 40 um away signoff-all-11
Flat timing of a top                   not run
Top power grid against the abstract    not built
====================================== ===================================== ==================

The partial-load target cannot be met at four lanes, because one descriptor
every 64 cycles is half the full rate, as derived in the Eauze-DAS
specification, section Power at idle and partial load. Flat timing of a top
can read hold inside a block a few picoseconds worse than the block alone, and
a top's flat run should confirm the margins above.
