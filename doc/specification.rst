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
the point sequencer starts it. The sequencer runs a head in 16 slots. In each
slot one current point and one history point are read for one channel group,
so all four banks of both windows are read in every slot.

============================ =========================== =====================================================
Unit                         Module and instances        Job
============================ =========================== =====================================================
Intake and point sequencer   ``das_intake``              input and head registers, slot schedule, head
                                                         context, credits, mode flop, clock-gate enables
Warp unit                    ``das_warp``                history points through the ego-motion, 3 stages
Address generator            ``das_addrgen``             window-relative point, corner, fractions, flags,
                                                         bank addresses, point table
Map windows                  ``das_window`` (``u_win_cur``, four banks of one map, read and write muxing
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

The slots of a head are group-major: slots 0 to 3 are points 0 to 3 of channel
group 0, slots 4 to 7 the same points for group 1, and so on. One result beat is
therefore finished every four slots, and the fuse unit needs only one 32-bit
accumulator for each channel of a group. The warp unit produces history point p
in slot p of the first group pass, which is exactly when it is first needed. The
address generator keeps the four points of each map in a point table and
replays them for groups 1 to 3.

The cycles below count from the edge at which the descriptor is accepted
(cycle 0), with ``LANES`` = 8.

===== ==========================================================================
Cycle Step
===== ==========================================================================
0     descriptor captured in the input register at the west edge
1     head register and head context loaded; point sums for slot 0
2-4   warp of the history point, delay-matched copy of the current point
5     origin subtraction, corner, fractions, flags, bank addresses into the
      registers at the SRAM pins
6     SRAM samples the address at the end of the cycle
7     SRAM output through the corner router into a register
8     row interpolation
9     column interpolation
10    weight multiply
11    accumulate point 0 (points 1 to 3 in cycles 12 to 14)
15    shift, round and saturate into the result FIFO's output register
16    first beat sampled with ``res_valid`` = 1
===== ==========================================================================

The first beat of a head leaves 16 cycles after its accept, against a limit of
20. Later beats follow every four cycles. With ``LANES`` = 4 each group is done
in two halves of four channels, a head takes 32 slots and the first beat leaves
at cycle 20, which leaves no room for an added stage.

A head lives about 28 cycles and the next one starts 16 cycles after it, so two
heads are in the pipeline at once. Each carries its own context (weights, tag,
shift, origins, ego-motion and history enable) in a two-entry head context,
selected by a bit that travels with each slot. The settings part is copied from
the core's current-settings register when the head starts.

Result FIFO depth
~~~~~~~~~~~~~~~~~

A head starts only when four beats are free in the result FIFO, counting the
beats of heads already in flight, so the pipeline never stalls and no stall
signal fans out across it. With ``res_ready`` held at 1, head N holds its four
beats from its start (cycle 1) until its last beat leaves (cycle 28). Head N+1
starts at cycle 17, when head N still holds three. Eight beats therefore let
heads start every 16 cycles, and four would stall every head by 12 cycles.

Operand holding
~~~~~~~~~~~~~~~

A slot whose point is outside the window, has a zero weight, or is a history
point with history disabled issues no SRAM read (``ce_in`` = 0) and holds the
operand registers of its interpolation and weight stages. Its contribution is
taken as zero by a flag that travels with the slot. The slot-valid and
first-of-group flags are carried in flip-flops gated only by head activity, and
the accumulator loads zero or the first sample on the first slot of each group
whatever the flags say.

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
reset until the first set arrives keeps ``desc_ready`` at 0, and its level is
synchronized into ``clk_cfg``, where it starts a transfer of the held set. After
a configuration reset the pending-apply flag comes up set, so the reset values
of the registers are applied like any other set.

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
frozen with the RTL; ``flow/floorplan.tcl`` computes it from the netlist and
``scripts/check_floorplan.py`` checks it against these rules.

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
