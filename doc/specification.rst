Eauze-DAS specification
=======================

Eauze-DAS is the temporal deformable attention sampler of a driver-assist BEV
perception engine. For each query-head it samples a window of the current BEV
feature map at four points and a window of the previous map at four more,
interpolates 32 INT8 channels bilinearly at each point, and returns the
attention-weighted sum of the eight samples as 32 INT16 channels. The block is
one flat ASAP7 hard macro, ``eauze_das``, with eight ``fakeram_256x64`` SRAMs,
clocked at 1.06 GHz (943 ps) and closed at the SS corner (0.63 V, 100 C) with
5% OCV. The SoC carries four instances of it.

Everything seen at the ports and registers, including the exact arithmetic of a
result, is defined in the Eauze-DAS interface document. This document explains
how the block produces it.

Block diagram
-------------

A descriptor enters on the west edge and is held in the input register until
the point sequencer starts it. The sequencer runs a head in 32 slots. In each
slot one current point and one history point are read for one channel group,
so all four banks of both windows are read in every slot.

============================ =========================== =====================================================
Unit                         Module and instances        Job
============================ =========================== =====================================================
Intake and point sequencer   ``das_intake``              input and head registers, slot schedule, head
                                                         context, credits, mode flop, clock-gate enables
Warp unit                    ``das_warp``                history points through the ego-motion, 3 stages,
                                                         point table
Address generator            ``das_addrgen``             window-relative point, corner, fractions, flags,
                                                         bank addresses
Map windows                  ``das_window``              four banks of one map, read and write muxing
                             (``u_win_cur``,
                             ``u_win_hist``)
Corner router                ``das_corner_router``       weight swap by parity, zeroing and pixel
                                                         differences after the read
Gather-interpolate           ``das_interp``              ``LANES`` channels of exact bilinear interpolation
                             (``u_interp_cur``,
                             ``u_interp_hist``)
Fuse and accumulate          ``das_fuse``                weighting, 32-bit accumulation, shift, rounding,
                                                         saturation, result FIFO
Window fill                  ``das_fill``                fill register and SRAM writes
Register port and crossings  ``das_regs``,               registers on ``clk_cfg``, settings and counter
                             ``das_cfg_cdc``             crossings
Wrappers                     ``das_sram_256x64``,        SRAM, clock gate, two-flop synchronizer, reset
                             ``das_clock_gate``,         synchronizer
                             ``das_sync``,
                             ``das_reset_sync``
============================ =========================== =====================================================

Pipeline and schedule
---------------------

The block is built with ``LANES`` = 4, so each interpolation pipeline works on
four channels of one point in a slot, and the sequencer issues one slot a
cycle. A head takes 32 slots. Each channel group is done in two passes of four
slots, the first for channels 0 to 3 of the group and the second for channels 4
to 7, and each pass visits points 0 to 3 in order. Slot s therefore works on
point s mod 4 of channel group s div 8, in pass (s div 4) mod 2. Every slot
samples one current and one history point, and the corner router keeps the low
or the high half of each bank word according to the pass.

Only the first pass of a head (slots 0 to 3) forms its points. The warp unit
produces history point p in slot p, which is exactly when it is first needed,
and writes the current and history point of each slot into its point table.
The other 28 slots read their points back from the table. The fuse unit has
four 32-bit accumulators, one for each lane. At the end of a pass they are
written into one half of a result FIFO entry, and the second pass completes
the beat, so one result beat is finished every eight slots.

The edges below count from the edge at which the descriptor is accepted (edge
0) and follow slot 0 of the head. Slot s takes the same steps s cycles later.

======== ======================================================================
Edge     Step
======== ======================================================================
0        descriptor captured in the input register at the west edge, head
         started
1        head register and head context loaded, point sums of slot 0
         registered
2        warp partial products of the history point, current point delayed to
         match
3        rotated history point, rounded to 1/64 pixel
4        translation and range check, point table written (first pass only)
5        origin subtraction, corner, fractions, flags and bank addresses into
         the registers at the SRAM pins
6        SRAM samples the address
7        SRAM output through the corner router into a register
8        row interpolation
9        column interpolation
10       weight multiply
11       accumulate slot 0 (slots 1 to 3 at edges 12 to 14)
15       channels 0 to 3 of group 0 shifted and saturated into the FIFO entry,
         accumulate slot 4 (slots 5 to 7 at edges 16 to 18)
19       channels 4 to 7 of group 0 into the FIFO entry, ``res_valid`` set
20       beat 0 sampled with ``res_valid`` = 1
28       beat 1
32       next descriptor accepted and started, with ``desc_valid`` held at 1
36       beat 2
44       beat 3, with ``res_last`` = 1
======== ======================================================================

The first beat of a head leaves at edge 20, which is exactly the latency limit,
so no stage can be added at four lanes. Later beats follow every eight cycles
while ``res_ready`` is 1. The workload run of the testbench measures the same
figures (``FIGURE latency_cycles 20`` and ``FIGURE cycles_per_head 32``).

A head lives 44 cycles and the next one starts 32 cycles after it, so two
heads are in the pipeline at once. Each carries its own context (weights, tag,
shift, origins, ego-motion and history enable) in a two-entry head context,
selected by a bit that travels with each slot. The settings part is copied from
the core's current-settings register when the head starts.

With ``LANES`` = 8 (the netlist of ``make synth-lanes8``) a pass covers a
whole channel group, so a head takes 16 slots and a beat is finished every four
slots. The steps up to edge 14 are the same, group 0 enters the FIFO at edge
15, and beats 0 to 3 leave at edges 16, 20, 24 and 28. The next head is
accepted at edge 16, a head lives 28 cycles, and 4 cycles of the latency limit
are left over.

Result FIFO depth
~~~~~~~~~~~~~~~~~

A head starts only when four beats are free in the result FIFO, counting the
beats of heads already in flight, so the pipeline never stalls and no stall
signal fans out across it. The sequencer reserves a head's four beats at edge 1
and frees each one at the edge at which it is taken, so the start decision sees
it a cycle later. With ``res_ready`` held at 1, head N holds beats until edge
44, and head N+1 reserves its own at edge 33, when head N still holds two. At
most six beats are therefore reserved at four lanes. A FIFO of four beats would
make head N+1 wait for the last beat of head N, so heads would start every 45
cycles instead of 32.

The FIFO holds eight beats because eight lanes need them. There head N+1
reserves at edge 17, when head N still holds three, so seven beats are reserved
and the start decision just before it sees exactly four free. Four beats would
make heads start every 29 cycles instead of 16.

Operand holding
~~~~~~~~~~~~~~~

A slot whose point is outside the window, has a zero weight, or is a history
point with history disabled issues no SRAM read (``ce_in`` = 0) and holds the
operand registers of its interpolation and weight stages. Its contribution is
taken as zero by a flag that travels with the slot. The slot-valid and
first-of-pass flags are carried in flip-flops gated only by head activity, and
the accumulator reloads on the first slot of every pass, with the rounding half
step plus the products in use, whatever the flags say.

Arithmetic
----------

The arithmetic is exact and its definition is in the Eauze-DAS interface,
section Sampling and arithmetic. The widths follow from it.

================================= ========== ===================================
Quantity                          Bits       Range
================================= ========== ===================================
point sum (ref + offset)          17 signed  -1024.0 to 1023.97 pixel
warp products c x, s y            32 signed
warp result before range check    20 signed
window-relative position r        18 signed
integer corner i                  12 signed  outside unless -1 to 15
fraction f                        6          0 to 63
row interpolation                 15 signed  -8192 to 8128
row difference                    15 signed  -16320 to 16320
sample s (1/4096 units)           20 signed  -524288 to 520192
weighted sample                   28 signed
sum S of eight                    32 signed  at most 1,069,547,520 in magnitude
================================= ========== ===================================

The interpolation is done in bank order, with P(bx, by) the pixel read from bank
(bx, by). The weight wx of the odd bank column is fx when ix is even and 64 - fx
when ix is odd, and wy follows from fy and iy in the same way. The row stage forms
the even row R = 64 P(0, 0) + wx (P(1, 0) - P(0, 0)) and the difference between
the odd and even rows, D = (64 - wx) (P(0, 1) - P(0, 0)) + wx (P(1, 1) - P(1, 0)).
The column stage forms 64 R + wy D. That is the same as the four-product form
because every step is exact, and it needs fewer partial products.

Example: with ix and iy even, fx = 16, fy = 48 and pixels 10, 20 (upper row) and
-30, 40 (lower row), the row stage gives R = 640 + 16 x 10 = 800 and
D = 48 x (-40) + 16 x 20 = -1600. The column stage gives 51200 + 48 x (-1600) =
-25600, which is -6.25. A weight of 200 makes it -5120000, and with a shift of 10
the output is floor((-5120000 + 512) / 1024) = -5000.

The rounding constant of the output shift is added before the shift. The
largest sum plus the largest constant (2^30) is 2,143,289,344, which is still
below 2^31, so the rounded sum fits 32 signed bits and no case can wrap.

Memories
--------

Each map window is four ``fakeram_256x64`` banks. Bank (x mod 2, y mod 2) holds
the pixels of that parity, so the four corners of any point fall in four
different banks. The word address is {channel group, y div 2, x div 2} and a
word holds the eight channels of one pixel and group. For a point with integer
corner (ix, iy), bank (bx, by) reads column ix if ix has parity bx and ix + 1
otherwise, and the same for rows. The corner router does not move the bank
outputs back into corner order. It swaps the fraction weights instead, which are
known a cycle before the banks answer, and zeroes each bank whose corner is
outside the window. Only the x difference then crosses between the two pin
channels of a window.

Fill and sampling share the single port of each bank. The mode flop of the
intake selects one of them (Eauze-DAS interface, section Mode of the window
ports). While ``scan_en`` is 1 every ``ce_in`` is held at 0, so scan shift
never writes a bank.

The kit's behavioural model of ``fakeram_256x64`` ORs each write into the word.
The project uses its own model (``model/fakeram_256x64.sv``), in which a write
replaces the word, ``rd_out`` is unknown after an edge with ``ce_in`` low, and
an unknown address or write enable with ``ce_in`` high corrupts the whole
array. The SRAM's Liberty is typical only, so its timing carries a 10% derate
and every figure that rests on it is an estimate.

Clocks, resets and crossings
----------------------------

``clk_core`` clocks everything but the register port, which runs on
``clk_cfg``. The two are asynchronous.

Each reset port is asserted asynchronously and released by a two-flop
synchronizer in its own domain, followed by one plain flip-flop. The plain
flip-flop makes both edges of the internal reset clocked, so a ready or valid
output that is ANDed with it never changes between clock edges. Only the
synchronizer flip-flops have an asynchronous reset, because no ASAP7 scan flop
has one. In ``test_mode`` the synchronizers are bypassed.

Settings cross from ``clk_cfg`` to ``clk_core`` as one held word set with a
four-phase request and acknowledge, each through a two-flop synchronizer. The
held set has no reset and is loaded only while both the request and the
synchronized acknowledge are low, so a reset of either domain can never change
it while the core may be loading it. The core loads it into its current-settings
register as soon as the request arrives, and every head copies its settings from
that register when it starts. An apply therefore completes without descriptor
traffic.

After a core reset the core has no settings. A flip-flop that is 0 from the
reset until the first set arrives keeps ``desc_ready`` at 0. From the cycle
after the reset ends a copy of it, held at 0 in reset, asks for the held set:
it is synchronized into ``clk_cfg`` and registered there, where it starts a
transfer. A core without settings loads only a request whose synchronized copy
rises 15 ``clk_core`` cycles or more after its reset ended, and acknowledges
any earlier one without a load. At the functional clocks that is 17.9 ns or
more after the last fall of ``rst_core_n``, while a transfer that starts no
later than the first ``clk_cfg`` edge of a configuration reset whose port fell
within 8 ns of ``rst_core_n`` reaches the core within 15.8 ns of that fall. So
the core never takes a set from before such a configuration reset, whatever
COMMAND writes and core resets came before it, and the transfer that its own
request starts always arrives after the wait. The flip-flop's own level is
synchronized into ``clk_cfg`` as well and keeps the pending-apply flag at 1
until the core has settings. After a configuration reset the pending-apply
flag comes up set, so the reset values of the registers are applied like any
other set.

Each address generator flags a point for the out-of-window count in the first
pass (slots 0 to 3) at edge 5. In release 1.0 the flag is set for every point
outside the window. From release 1.1 (ECO1) it also needs the point's use flag,
which is already there for the SRAM read: the weight is not 0 and, for a history
point, history is enabled. Padding points with weight 0 therefore no longer
count. ECO1 changes only these two flag registers (``u_addrgen_cur.outside``
and ``u_addrgen_hist.outside``).

The out-of-window count lives on ``clk_core``. A snapshot of it crosses to
``clk_cfg`` by the same kind of handshake, over and over, so OOW_COUNT is never
more than about 14 ``clk_cfg`` cycles old (the interface promises 24).

Every crossing's data comes from flip-flops that are stable while the request
is high, and every crossing path is bounded by a ``set_max_delay`` of one
``clk_core`` period.

Clock gating and power
----------------------

Every pipeline stage of every unit sits behind a clock gate (``das_clock_gate``,
an ICG with its test enable on ``scan_en``). Each gate is enabled by a flop that
is computed one cycle ahead from the slot valid and the point's window flags,
and the internal reset is ORed into every enable, so a synchronous reset reaches
flops whose gate would otherwise be closed. The enable flop drives the ICG
directly because the gates sit near the clock root, where the clock arrives
early.

The input and fill registers are the exception, since their data arrives in the
cycle in which it is captured. Their gates are enabled by the registered
``desc_ready`` and ``fill_ready``, so they are clocked at idle while a ready is
high, and that is counted in the idle figure.

Power at idle and partial load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power targets compare the standard-cell power of the block at three loads
with its power at full load. The SRAMs are left out of the comparison. Each
load is one run of the testbench on the final netlist, and its activity is
measured over a window of steady traffic:

============ ========= ===============================================================
Load         Bench run Traffic in the window
============ ========= ===============================================================
full load    workload  descriptors back to back, one head per 32 cycles at four lanes
idle         idle      clock running, no descriptor or fill, ``desc_ready`` at 1
partial load sparse    one descriptor every 64 cycles
============ ========= ===============================================================

The specification limits idle to 15% and partial load to 45% of full load.
``make power-activity`` writes the activity files from these
runs, and ``make power-targets`` reads them into the final database at the
typical corner with extracted parasitics and prints each load's power, the
share of ports and cell outputs that the activity annotates (at least 95%, or
the check fails), and the two ratios. Every SRAM figure rests on the SRAM's typical-only Liberty and is an
estimate.

At four lanes the partial-load target cannot be met. The block uses a fixed
energy E for each head on top of the power P_idle that it draws with the clock
running and no heads. At f heads per second the standard-cell power is
P_idle + E f. Full load is one head per 32 cycles, and one descriptor per 64
cycles is exactly half that rate, which gives::

  P_partial = P_idle + E f_full / 2 = P_idle + (P_full - P_idle) / 2

  P_partial / P_full = 0.5 + 0.5 x P_idle / P_full

The energy of a head can only grow at the lower rate. At full load the pipeline is never empty, so
the clock gates of the stages stay open from one head to the next, while at
partial load they open and close around every head. The equation is therefore
a lower bound, partial / full >= 0.5 + 0.5 x idle / full. Even with no power at
idle the ratio would be 50%, so no saving at idle can bring it to 45%. At eight
lanes the same traffic is a quarter of the full rate, the bound becomes
0.25 + 0.75 x idle / full, and it stays under 45% for any idle ratio up to
26.7%. The 45% target fits that rate. The block is built at four lanes, so the
target stands missed, at the load the specification states.

The table holds the figures of ``make power-targets TARGETS_STAGE=final`` on
the final database of run closing-3 (commit ff11c30). The bound row is the
derivation above at the measured idle ratio. The measured partial load lies
0.2 points under it. The derivation assumes that the idle power is drawn
unchanged under load, which was not measured, so the bound holds only to about
that accuracy; it still leaves the ratio 12 points above the target.

=================================== ============= ============ =========== ======= ==========
Load                                Standard-cell Of full load Limit       Status  SRAM power
                                    power                                          (estimate)
=================================== ============= ============ =========== ======= ==========
full load                           17.54 mW      100%                             23.9 mW
idle                                2.54 mW       14.5%        at most 15% met     23.9 mW
partial load                        10.02 mW      57.1%        at most 45% missed  23.9 mW
bound, 0.5 + 0.5 x idle / full      \-            57.3%
=================================== ============= ============ =========== ======= ==========

The SRAMs' estimate hardly changes with the load, because the SRAM model
charges its energy on every clock edge whether or not the bank is enabled, and
the bank clocks are not gated.

Floorplan
---------

The outline is a rectangle 1.6 wide to 1 high at 53% starting utilization of
the synthesized area (standard cells and SRAMs). At RTL freeze (the RTL of
commit 52438fd) the netlist at ``LANES`` = 4 has 50,343 cells in 6,330 um2 of
standard-cell outline, and the eight SRAMs take 5,618 um2, so the core needs
11,948 / 0.53 = 22,543 um2. With the height a whole number of 2.16 um steps
(eight rows), so that a bank flush with either core edge has its pins on the M4
tracks, the core is 189.756 x 118.800 um (1.597 to 1). A 4.32 um margin for the
core ring gives a die of 198.396 x 127.440 um (25,283 um2). The outline is
frozen with the RTL: ``flow/floorplan.tcl`` holds these figures, and
``scripts/check_floorplan.py`` holds the placed design to them. The one RTL
change after the freeze (the fuse weight registers hold in held slots, commit
31be1fa) gives 50,412 cells and leaves the outline as it is.

* West band: input and head registers against the west edge, sequencer, warp,
  address generator. Register port and crossings in the south-west corner.
* North edge: the four current-map banks in a row, flush with the core edge, as
  two facing pairs (MY then R0) that share a pin channel. The fill pins sit above
  them on M5.
* South edge: the four history-map banks, arranged the same way.
* Middle band: the corner routers under their rows, then the row interpolation
  of each pipeline beside its map.
* East band: column interpolation and weight multiply where the middle band is
  full, fuse and accumulate, result FIFO and the result pins.

Signals route on M2 to M7. Power uses the standard-cell rails on M1 and via
stacks up to straps on M8 and M9, with the block's supply pins on M9. The SRAMs'
M4 supply stripes are reached by via stacks from the straps that cross them,
with no power strap on M3 to M7.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the registers, so the
insertion delay of the tree cancels out. With 28 ps of setup uncertainty, each
class of path has this much of the 943 ps period inside the block:

=========================== ========== ==============================================
Path                        Inside     Structure
=========================== ========== ==============================================
desc_data to input register 302 ps     port buffer, wire to the west edge, flop setup
desc_ready to port          302 ps     flop clock-to-output, wire, port buffer
fill port                   490 ps     direct to and from flops at the north edge
res_ready to FIFO           535 ps     FIFO pop and output register load
res_* outputs               535 ps     from flops at the east edge
register port (clk_cfg)     1972 ps    of a 4 ns period
SRAM read to router flop    about 655  218 ps clock-to-output with 10% derate
register to SRAM pin        about 810  50 ps SRAM setup with 10% derate
flop to flop                about 800  after clock-to-output, setup and 5% derate
=========================== ========== ==============================================

Crossings between ``clk_core`` and ``clk_cfg`` are bounded by one ``clk_core``
period with ``set_max_delay -ignore_clock_latency``.

Scan
----

Full scan uses 16 chains, each within one clock domain: 15 on ``clk_core`` and
1 on ``clk_cfg``, so no lockup latch is needed. Flip-flops are mapped to cells
with a scan twin and swapped for it in placement, and the chains are stitched by
location. No chain ends on a synchronizer's first stage. In ``shift`` mode both
clock ports run at 10 ns.

Eight-lane derivative (release 2.0)
-----------------------------------

The eight-lane derivative is the same block built with ``LANES`` = 8. It is the
level ``eauze_das_lanes8``, flat, with the top module ``eauze_das``, and it
carries the function of release 1.1, so OOW_COUNT follows the ECO1 counting
rule. Its sources are the release 1.1 copy at ``LANES`` = 8. The testbench
instantiates the block without a parameter, so simulation takes the lane count
from ``EAUZE_DAS_LANES``, which is defined as 8 for this level and gives four
lanes when it is not defined. Ports, registers, clocks, resets, modes and port
budgets are those of release 1.x. The derivative runs one head every 16
cycles, the sustained rate at which the partial-load target can be met, and it
has an outline of its own.

Schedule at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~

A pass covers a whole channel group, so a head takes 16 slots, and slot s works
on point s mod 4 of channel group s div 4. The corner router keeps the whole
bank word, and the fuse unit writes a whole FIFO entry at the end of each
group. The steps up to edge 14 are those of the table in `Pipeline and
schedule`_. Group 0 enters the FIFO at edge 15, where ``res_valid`` is set, and
beats 0 to 3 are sampled at edges 16, 20, 24 and 28. The next descriptor is
accepted and started at edge 16, so a head lives 28 cycles and two heads are in
flight. The workload run of the testbench on the RTL at eight lanes gives
``FIGURE cycles_per_head 16`` and ``FIGURE latency_cycles 16``.

The result FIFO holds eight beats. The sequencer reserves a head's four beats
at the edge after the head starts (edge 1) and frees a beat at the edge at
which it is taken. A start at edge s is decided in the cycle before it, from
the count registered at edge s - 1, so a beat taken at edge t allows a start at
edge t + 1 at the earliest. A head starts only when at most four beats are
reserved.

Take head N accepted at edge 0, with ``res_ready`` held at 1. Head N+1 can
start at edge 16 only if the count at edge 15 is no more than four. Head N
holds its four beats until edge 16, and the last beat of head N-1 was taken at
edge 12, so the count is exactly four and head N+1 starts on time. The
reservation then peaks at seven beats at edge 17.

Every stage added between the input register and the result FIFO delays each
beat by one cycle. With k added stages the last beat of head N-1 is taken at
edge 12 + k, which must be no later than edge 15. Up to three stages therefore
keep one head every 16 cycles, with the first beat at edge 19 at most. A
fourth stage would still meet the latency limit with its first beat at edge
20, but head N+1 would wait for the last beat of head N-1 and start at edge 17.
The head after it is on time again, so heads would start 17 and 16 cycles apart
in turn, which the testbench rejects. A fourth stage therefore needs a ninth
beat. No stage has been added so far. An added stage must also meet these
rules:

* The current and history paths get it alike, and it is switched by
  ``LANES``.
* The drain count of the sequencer (``DRAIN_CYCLES``, 11) grows by one for
  each stage, so that the slot tag clocks run until the last slot of a head has
  reached the FIFO. Otherwise the last tag stage of the fuse unit stops on a
  valid end-of-group slot, and the FIFO counts a new beat in every cycle.
* A ninth beat sets both ``FIFO_BEATS`` of the intake and ``ENTRIES`` of the
  fuse unit to 9, and the FIFO write pointer must then wrap at nine, because
  the present three-bit pointer wraps at eight.
* Head N reads its context last when its final beat enters the FIFO at edge
  27 + k, and head N+2 reloads the same context entry at edge 33. The two-entry
  head context therefore holds for every stage count that the latency limit
  allows.

Power at eight lanes
~~~~~~~~~~~~~~~~~~~~

Full load at eight lanes is one head every 16 cycles, so one descriptor per 64
cycles is a quarter of full load. The derivation of `Power at idle and partial
load`_ then gives a lower bound of::

  P_partial / P_full >= 0.25 + 0.75 x P_idle / P_full

The targets stay as they are, at most 45% at partial load and at most 15% at
idle. At the idle limit the bound is 36.25%, and it reaches 45% only at an idle
ratio of 26.7%, so the partial-load target fits this rate. The partial-load
target is claimed at this level, while releases 1.0 and 1.1 keep their miss
listed with its figure. On the derivative's first final database, standard
cells at TT take 30.08 mW at full load, 2.57 mW at idle (8.5%) and 9.46 mW at
one descriptor per 64 cycles (31.5%), within both targets (run
lanes8-signoff-1).

Size and outline
~~~~~~~~~~~~~~~~

The RTL of the derivative is frozen at commit 2e0020b: the release 1.1 sources
with ``LANES`` = 8 and nothing else changed. Its netlist (``make lanes8-synth``,
the frozen synthesis script) has 82,623 cells in 10,069.1 um2 of standard
cells, and the eight SRAMs take 5,617.9 um2. A later change at eight lanes needs
a reason from a report, a review or a failing test.

We derive the outline as in release 1.x, from 53% starting utilization of the
freeze netlist's cells and SRAMs at 1.6 to 1, with the core height a whole
number of 2.16 um steps and a 4.32 um margin for the core ring on each side.
The core needs 15,687.0 / 0.53 = 29,598 um2. At 1.6 to 1 that is 136.01 um
high, which rounds up to 63 steps (136.080 um). The width is then 29,598 /
136.080 = 217.505 um, which rounds up to 4,028 sites of 0.054 um (217.512 um),
and the core is 1.598 to 1.

===================== ============ ============ ============
Frozen outline        Width        Height       Area
===================== ============ ============ ============
core                  217.512 um   136.080 um   29,599.0 um2
die                   226.152 um   144.720 um   32,728.7 um2
===================== ============ ============ ============

``flow/lanes8/outline.tcl`` holds the core, which ``flow/floorplan.tcl`` reads
for this level and ``scripts/check_floorplan.py`` holds the placed design to,
together with the 2.16 um height rule. The die area joins the level's limits
as a goal on ``die_area_um2``.

The floorplan keeps the topology of release 1.x. The four current-map banks sit
on the north edge and the four history-map banks on the south edge, each row as
two facing pairs (MY then R0) flush with the core edge, and the fill pins stay
above the north row. The middle band between the rows is 136.080 - 2 x 42.0 =
52.08 um high, about 52 um against 35 um in release 1.x, and it takes the row
interpolation of both pipelines at twice the width. Intake, warp and address
generation stay in the west band, and the fuse unit, the result FIFO and the
result pins in the east band. The bank rows start 40 um from the west core edge
rather than in the middle of the core. The west band holds only the front end,
which does not grow with the lanes, so lane logic that the middle band cannot
hold spreads east toward the fuse unit. With centred rows it spread to both
sides, and a lane split across a bank row missed setup by 54.6 ps at
placement.
