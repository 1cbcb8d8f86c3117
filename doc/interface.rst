Eauze-DAS interface
===================

This document gives everything that is visible at the ports and registers of
``eauze_das``. The testbench is written from it, so every rule that a check
needs is stated here once.

Clocks and resets
-----------------

========== ========================= ============================================
Port       Clock                     Use
========== ========================= ============================================
clk_core   943 ps (1.06 GHz)         descriptor, window fill and result ports
clk_cfg    4.0 ns (250 MHz)          register port, asynchronous to clk_core
rst_core_n asynchronous, active low  resets the clk_core domain
rst_cfg_n  asynchronous, active low  resets the clk_cfg domain
========== ========================= ============================================

In scan shift (mode ``shift``) both clock ports run at 10 ns.

``clk_cfg`` can stop between register accesses once APPLY_PENDING reads 0.
Both clocks run while a reset acts.

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The reset of a domain *starts* at the first rising edge of its
clock after its reset port falls, and *ends* three rising edges after the port
rises. All state of the domain changes only at clock edges, so a ready or valid
output never changes between edges.

A transfer that completes at the edge at which a reset starts still counts as a
transfer on the port (see `Reset of one domain`_). From that edge until the
reset ends, ``desc_ready``, ``fill_ready``, ``res_valid`` and ``cfg_ack`` are 0.

The readies stay 0 in the first cycle after a core reset ends too. The table
counts rising edges of ``clk_core`` from the first one after ``rst_core_n``
rises, so the reset ends at edge 3.

========== ================== =========================================
Ready      Rises at edge      Condition
========== ================== =========================================
fill_ready 4                  ``fill_valid`` is 1 between edges 3 and 4
desc_ready 5 at the earliest  the settings have arrived
========== ================== =========================================

``desc_ready`` has no exact cycle, because the settings come from the
``clk_cfg`` side and their arrival depends on the phase between the clocks.
With ``test_mode`` at 1 the synchronizers are bypassed, so a reset of either
domain ends at the first rising edge after its port rises, and each edge
number above is two smaller.

========== =============================================
Reset      Minimum low time
========== =============================================
rst_core_n 2 clk_core cycles (1.886 ns)
rst_cfg_n  2 clk_cfg cycles (8.0 ns)
========== =============================================

The two resets can be asserted in any order, alone or together. At power-up
no settings have been applied yet, and the handshake flip-flops of both domains
hold unknown values until their resets act. ``rst_core_n`` must then stay low
until at least 3 ``clk_cfg`` cycles and 4 ``clk_core`` cycles after ``rst_cfg_n``
has fallen (15.8 ns at the functional periods). Otherwise the core can take the
unknown held set as its first settings before the reset set arrives.

Ports
-----

=============== === ===== ======== ===============================================
Port            Dir Width Clock    Description
=============== === ===== ======== ===============================================
desc_valid      in  1     clk_core descriptor offered
desc_data       in  368   clk_core descriptor (`Descriptor format`_)
desc_ready      out 1     clk_core descriptor can be accepted
fill_valid      in  1     clk_core window fill beat offered
fill_addr       in  11    clk_core map, pixel row, pixel column, channel group
fill_data       in  64    clk_core eight INT8 channels of one pixel
fill_ready      out 1     clk_core fill beat can be accepted
res_valid       out 1     clk_core result beat offered
res_last        out 1     clk_core last beat of a head (beat 3)
res_data        out 128   clk_core eight INT16 channels of one channel group
res_tag         out 16    clk_core tag of the head
res_ready       in  1     clk_core result beat can be accepted
cfg_req         in  1     clk_cfg  register access requested
cfg_we          in  1     clk_cfg  1 for a write
cfg_addr        in  6     clk_cfg  register word address
cfg_wdata       in  32    clk_cfg  write data
cfg_ack         out 1     clk_cfg  access done, one cycle
cfg_rdata       out 32    clk_cfg  read data while ``cfg_ack`` is 1 for a read, else 0
test_mode       in  1     none     0 in functional mode
scan_en         in  1     none     0 in functional mode
scan_in         in  16    none     scan chain inputs
scan_out        out 16    none     scan chain outputs
=============== === ===== ======== ===============================================

In functional mode ``test_mode`` and ``scan_en`` are 0, ``scan_in`` is ignored
and ``scan_out`` carries no information. In shift mode ``desc_valid``,
``fill_valid`` and ``cfg_req`` are held at 0.

Valid and ready
~~~~~~~~~~~~~~~

The descriptor, window fill and result ports use the same rule. A transfer
happens at every rising edge of ``clk_core`` at which valid and ready are both
1. The sender keeps valid and its data stable until the transfer. The receiver
can change ready in any cycle, with or without valid. Every ready and
``res_valid`` comes straight from a flip-flop, so none of them depends on an
input in the same cycle.

Descriptor format
-----------------

Coordinates are signed Q9.6: 16 bits in units of 1/64 pixel, from -512.0 to
511.984375. Fields are packed from bit 0 upward.

========= ============ =====================================================
Bits      Field        Description
========= ============ =====================================================
15:0      ref_x        reference point x, Q9.6
31:16     ref_y        reference point y, Q9.6
159:32    cur_offset   current-map offsets of points 0 to 3, Q9.6
287:160   hist_offset  history-map offsets of points 0 to 3, Q9.6
351:288   weight       attention weights 0 to 7, unsigned 8 bits
367:352   tag          returned with every result beat
========= ============ =====================================================

Offset p of the current map has x in bits 32p+47:32p+32 and y in bits
32p+63:32p+48. Offset p of the history map sits 128 bits higher. Weight i is in
bits 8i+295:8i+288. Weights 0 to 3 belong to current points 0 to 3 and weights
4 to 7 to history points 0 to 3.

Window fill
-----------

Each map has a window of 16 x 16 pixels and 32 INT8 channels. A fill beat
writes eight channels of one pixel.

========= ======= =========================================
Bits      Field   Description
========= ======= =========================================
10        map     0 for the current map, 1 for the history map
9:6       row     pixel row y, 0 to 15
5:2       column  pixel column x, 0 to 15
1:0       group   channel group; channels 8 group to 8 group + 7
========= ======= =========================================

Channel 8 group + k is byte k of ``fill_data`` (bits 8k+7:8k), as a signed
INT8. A beat replaces the whole word, and beats are written in the order they
were accepted, so of two beats to one address the later one wins. Window
contents are not changed by either reset. A pixel that was never written after
power-up has unknown contents, so software fills a window before it samples it.

Results
-------

Each head gives four result beats, one for each channel group in order 0 to 3.
Channel 8 group + k of the head is bits 16k+15:16k of ``res_data``, a signed
INT16. ``res_tag`` carries the head's tag on every beat and ``res_last`` is 1 on
beat 3 only. Heads leave in the order their descriptors were accepted.

Sampling and arithmetic
-----------------------

Points
~~~~~~

For each point p from 0 to 3 the block forms, with no loss of range:

* current point c = ref + cur_offset[p], both coordinates;
* history point h = ref + hist_offset[p], then warped to
  w = R h + t with the ego-motion registers (`Warp`_).

A current point is *out of range* if c has a coordinate outside the Q9.6 range
[-32768, 32767] (in 1/64 pixel). A history point is out of range if h or w has
one, so a history point whose sum h is out of range stays outside even when the
warp would bring it back. No sum is ever wrapped into range.

Window position
~~~~~~~~~~~~~~~

The window of a map covers pixels origin to origin + 15 in each direction,
where the origin is a signed whole pixel from the registers. For a point with
coordinate u (1/64 pixel) and origin o, the window-relative position is
r = u - 64 o, its integer corner is i = floor(r / 64) and its fraction is
f = r - 64 i, from 0 to 63.

The four corners are (ix, iy), (ix + 1, iy), (ix, iy + 1) and (ix + 1, iy + 1).
A corner outside 0 to 15 in either direction reads as zero.

A point is *outside the window* when it is out of range or none of its four
corners is inside: ix < -1, ix > 15, iy < -1 or iy > 15. A point with ix = -1
or ix = 15 still has one column inside, and that column is sampled. A point
outside the window contributes zero. Which such points the out-of-window counter
counts depends on the release (see below).

Bilinear sample
~~~~~~~~~~~~~~~

For channel k the sample is exact, in units of 1/4096:

  s = (64 - fx)(64 - fy) P(ix, iy) + fx (64 - fy) P(ix + 1, iy)
    + (64 - fx) fy P(ix, iy + 1) + fx fy P(ix + 1, iy + 1)

where P is the INT8 pixel value, or zero for a corner outside the window. The
sample s lies in [-524288, 520192].

Example: a current point at window-relative x = -0.5, y = 4.0 has ix = -1,
fx = 32, iy = 4, fy = 0. Its corners in column 0 are inside. With P(0, 4) = 100
the sample is 32 x 64 x 100 = 204800, which is 50.0.

Weighted sum and output
~~~~~~~~~~~~~~~~~~~~~~~

For channel k of a head:

  S = sum over p of weight[p] s_cur(p) + weight[4 + p] s_hist(p)

S is exact and fits 32 bits. When history is disabled (``CTRL.HIST_EN`` = 0)
every history term is zero. With the output shift n from ``CTRL.SHIFT``:

  y = saturate16( floor( (S + R) / 2^n ) ),  R = 2^(n-1) for n > 0, else 0

which is a right shift rounded half up. saturate16 clamps to [-32768, 32767].

Example: S = 204800 x 255 = 52224000 with n = 12 gives
(52224000 + 2048) / 4096 = 12750.5, so y = 12750. With n = 8 the result
204000.5 saturates to 32767. S = -6 with n = 2 gives floor(-4 / 4) = -1, and
S = -7 gives floor(-5 / 4) = -2.

Warp
~~~~

The history point h = (x, y) is mapped with the Q1.14 cosine c and sine s and
the Q9.6 translation (tx, ty):

  x' = floor( (c x - s y + 2^13) / 2^14 ) + tx
  y' = floor( (s x + c y + 2^13) / 2^14 ) + ty

The products are exact and the result is rounded half up to 1/64 pixel before
the translation is added.

Example: c = 0x2D41 (0.70709), s = 0x2D41, h = (64, 0) gives
c x = 741440 and x' = floor(749632 / 16384) = 45, so x' = 0.703125 pixel.

Register port
-------------

A register access starts when ``cfg_req`` is 1 and ends at the edge at which
``cfg_req`` and ``cfg_ack`` are both 1. The master holds ``cfg_req``,
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable until then. ``cfg_ack`` is 1
for exactly one cycle, in the second cycle of the access. The one exception is a
read of OOW_COUNT after a configuration reset, which is acknowledged only once a
copy of the count taken after that reset has arrived (within 24 ``clk_cfg``
cycles of the reset's end). A write takes effect when the access ends. Read data
is on ``cfg_rdata`` in the cycle in which ``cfg_ack`` is 1. A request held
through a configuration reset starts its access in the first cycle after the
reset ends.

Registers
~~~~~~~~~

Addresses are word addresses on ``cfg_addr``. An address not listed reads 0 and
ignores writes, and is still acknowledged.

======= ============ ==== ========== ==============================================
Address Name         Type Reset      Fields
======= ============ ==== ========== ==============================================
0x00    CTRL         RW   0x00000000 bit 0 HIST_EN, bits 12:8 SHIFT (0 to 31)
0x01    COMMAND      W    none       bit 0 APPLY, bit 1 CLEAR_COUNT; reads 0
0x02    STATUS       R    0x00000001 bit 0 APPLY_PENDING
0x03    OOW_COUNT    R    none       out-of-window points, modulo 2^32
0x04    ORIGIN_CUR   RW   0x00000000 bits 9:0 x, bits 25:16 y, signed pixels
0x05    ORIGIN_HIST  RW   0x00000000 bits 9:0 x, bits 25:16 y, signed pixels
0x06    ROTATION     RW   0x00004000 bits 15:0 cosine, bits 31:16 sine, Q1.14
0x07    TRANSLATION  RW   0x00000000 bits 15:0 tx, bits 31:16 ty, Q9.6
======= ============ ==== ========== ==============================================

Unused bits read 0. Origins, cosine, sine and translation are two's complement
signed. The reset values give no rotation, no translation, shift 0 and history
disabled.

Settings and apply
~~~~~~~~~~~~~~~~~~

CTRL, ORIGIN_CUR, ORIGIN_HIST, ROTATION and TRANSLATION together are the
*settings*. Writing them changes nothing in the sampling. Writing 1 to
COMMAND.APPLY sends the whole set to the core, which uses it for every head
that starts after it has arrived. APPLY_PENDING is 1 from the end of the write
until the core has taken the set. It returns to 0 within 20 ``clk_cfg`` cycles
of the later of the write and the end of the last reset, while both clocks
run. A head always uses one complete set, either
the reset set or the set of one apply, never a mixture.

The exact head at which a new set takes effect depends on the clocks, so the
guarantees are these:

* Once a head has used a set, no head accepted after it uses an older set.
* A head accepted after software has read APPLY_PENDING = 0 following an apply
  uses that set or a newer one.
* A head whose first result beat left before the apply was written used an
  older set.

An apply needs no descriptor traffic to complete. Settings registers written
while APPLY_PENDING is 1 may or may not be part of the pending set, so
software writes them only while APPLY_PENDING is 0. Two applies written while
one is pending give at least one more transfer, with the values of the
registers at its start.

Out-of-window counter
~~~~~~~~~~~~~~~~~~~~~

The core looks at four current points per head, and at four history points per
head while history is enabled, and counts each point once per head. A head's
points reach the count within 12 ``clk_core`` cycles of the head's start. Which
of them it counts depends on the release:

=========== ===================================================================
Release     Points counted
=========== ===================================================================
1.0         every point outside the window
1.1 (ECO1)  every point outside the window whose weight is not 0: weight p for
            current point p, weight 4 + p for history point p
=========== ===================================================================

Software pads the unused points of a head with weight 0 and offsets far outside
the map. From release 1.1 such points no longer count, so a padded head reads
as no ego-motion error. Samples and results are the same in both releases,
because a point with weight 0 contributes zero either way.

OOW_COUNT shows a copy of the core's count that is
refreshed continuously. A read returns a value that the core's count held no
more than 24 ``clk_cfg`` cycles before the read was acknowledged.

Writing 1 to COMMAND.CLEAR_COUNT clears the core's count. The clear travels
with the settings transfer (APPLY_PENDING is 1 until it is done) and keeps the
settings that were last applied unless APPLY is written in the same access. In
the core cycle of the clear, points counted in that cycle are kept: the count
becomes their number. Reads after APPLY_PENDING returns to 0 and a further 24
``clk_cfg`` cycles show no count from before the clear. A clear that has not
reached the core when a configuration reset starts can be lost.

Mode of the window ports
------------------------

Sampling and window fill share each SRAM's single port. A mode flop selects
one of them, so ``desc_ready`` and ``fill_ready`` are never 1 together.

* In sample mode, ``fill_valid`` = 1 drops ``desc_ready`` at the next edge.
  The mode turns to fill once every accepted descriptor has issued all its
  window reads. ``fill_ready`` then stays 1 while ``fill_valid`` is 1.
* In fill mode, ``fill_valid`` = 0 at an edge turns the mode back to sample.

Each switch leaves at least one cycle in which neither ready is 1. As a result
every head reads the window contents written by all fill beats accepted before
its descriptor, and by none accepted after it. A stream of fill beats with
``fill_valid`` held at 1 holds off descriptors for as long as it lasts.

Throughput and latency
----------------------

``LANES`` is a parameter of the RTL, 8 or 4, fixed at synthesis.

========================================= ========== ==========
Figure                                    LANES = 8  LANES = 4
========================================= ========== ==========
cycles per head, sustained                16         32
first result beat after accept, cycles    16         20
========================================= ========== ==========

The latency is the number of ``clk_core`` edges after the edge at which the
descriptor is accepted, up to and including the first edge at which
``res_valid`` is sampled 1 for the head's first beat (accept at edge 0 and the
first beat sampled at edge 16 give 16), with the pipeline empty, ``res_ready`` held at 1 and no fill. With
``desc_valid`` and ``res_ready`` held at 1 and no fill or register traffic,
descriptors are accepted exactly once every 16 (or 32) cycles.

The result FIFO holds 8 beats. A head starts only when four beats are free in
it, so ``res_ready`` held at 0 stops the intake after at most three heads past
the FIFO and never loses a beat.

Reset of one domain
-------------------

Core reset alone (``rst_core_n``)
  Every head in flight and every beat not yet transferred is lost, including a
  descriptor accepted at the edge at which the reset starts. A fill beat
  accepted at that edge is still written. The core's count is cleared. Window
  contents are kept. The register port carries on. When the reset ends the core
  asks for the last applied settings again, and ``desc_ready`` stays 0 until
  they have arrived (APPLY_PENDING can read 1 during that time). ``fill_ready``
  can rise before then.

Configuration reset alone (``rst_cfg_n``)
  Every register returns to its reset value (the core's count is not cleared,
  see `Register port`_), and an access in progress is
  dropped, even one that completes at the edge at which the reset starts. The
  reset set is then applied as if APPLY had been written (APPLY_PENDING reads 1
  until it has arrived), so heads that start after that use the reset set.
  Descriptor, fill and result traffic carries on meanwhile, and heads that
  start before it has arrived use the previous set.

Both resets
  As both above. The block accepts its first descriptor after the reset set
  has arrived in the core, provided ``rst_cfg_n`` falls no later than 8 ns after
  ``rst_core_n``. When it falls later, the core can first receive the previously
  applied set, as after a core reset alone, and the reset set follows as after a
  configuration reset alone.

After the last reset ends, ``desc_ready`` rises within 64 ``clk_core`` cycles
while ``clk_cfg`` runs and ``rst_cfg_n`` is 1, provided no fill is offered and
the result FIFO has room.
