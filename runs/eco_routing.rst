Routing stage and ECO
=====================

In route-2 the routing stage left hold at FF at -19.9 ps on the SRAM inputs,
one slew miss and 35 port registers over 35 ps from the mean, so the ECO had
work to do. It then routed every net again, which moved every wire, took back
the 10 ps hold margin it had repaired with (-8.74 ps in signoff-1) and cost 45
minutes. The ECO should be a small change to a routed database that already
meets timing.

Routing stage
-------------

The routing stage now does on the global route's parasitics what the ECO did on
extracted ones: it balances the port registers and the bank clock branches
again, repairs setup with 5 ps of margin and hold with 15 ps (20 ps at the SRAM
inputs), and gives hold buffers to the few endpoints that repair gives up on.
The M2 guards at the clock gates' ENA and SE pins go in before global routing
and come out after detailed routing, so the routing stage's own layout has
them too. Run closing-1 (``make signoff`` from a clean checkout of commit
c41e933, eight threads)::

  route: 128 M2 blockages at clock gate pins
  global route: 10 s
  route: 0 port registers moved or raised, 0 delayed, 0 bank branches changed
  route: 1 hold buffers at endpoints that hold repair left
  ss setup: worst slack 2.0 ps (global route, repaired)
  ss hold: worst slack 15.7 ps
  ff hold: worst slack 7.4 ps

Detailed routing took 2,496 s and left 0 router violations and 0 antenna
violations. Global routing had no overflow (15.4% usage). On the stage's own
extraction, against route-2:

============================ ============ ============ ============
Routing stage, extracted     route-2      closing-1    change
============================ ============ ============ ============
setup, SS                    +14.4 ps     +1.4 ps
hold, SS                     +20.7 ps     +1.8 ps
hold, FF                     -19.9 ps     -1.7 ps      2 endpoints
port registers from the mean 50.3 ps      33.9 ps      worst, SS
slew or capacitance misses   1            2
============================ ============ ============ ============

Setup gained less between global route (+2.0 ps) and extraction (+1.4 ps)
than in route-2 (+3.0 to +14.4 ps). The two hold misses are write-data inputs
of ``u_win_hist.u_bank11`` (-1.7 and -0.6 ps), whose clock came 7 ps after the
earliest feeding group once extracted, where global route had it 4 ps before.

Routing only the touched nets
-----------------------------

The ECO was tried again with an incremental global route around the repair (no
full global route first), on the route-2 database with four threads: 72 cells
added or resized, 149 nets to route. The router's first pass read the kept
wires as violations::

  Completing 20% with 0 violations.      elapsed time = 00:04:56
  Completing 30% with 531324 violations. elapsed time = 00:08:09
  Completing 50% with 531324 violations. elapsed time = 00:12:30

It was stopped there. The installed router cannot route only the touched nets
of a routed database, so the ECO keeps its full reroute along a new global
route, and the routing stage is what has to deliver timing. The ECO now starts
only at 42 ps of port skew (sign-off allows 47.2, and the stage's extraction
agreed with sign-off within 0.4 ps on eco-1), and it no longer moves leaves of
the ungated tree or hangs registers on its trunk.

ECO of closing-1
----------------

The two SRAM hold misses and two slew or capacitance misses were enough to start
the ECO, so it repaired and routed every net again (``flow/eco.tcl``)::

  eco: before, setup 1.4 ps at ss, hold -1.7 ps at ff, 2 slew or capacitance violations,
       0 port registers over 42 ps from the mean
  eco: 55 cells added or resized, touching 110 nets; 55564 nets routed again
  eco detailed route: 2652 s
  eco: after, setup 6.5 ps at ss, hold 4.1 ps at ff, 0 slew or capacitance violations,
       0 routing violations, 0 antenna violations

The full reroute cost 44 minutes again. Its summary line gives hold at FF only;
at SS its extraction reads -2.6 ps on one shift path
(``u_win_hist.bank_write_data[47]/QN`` to ``u_fuse.product_cur[95]/SI``), which
the reroute made and no later stage repairs. The ECO stays a full reroute until
the router can route only the touched nets, and it should check hold at SS
after its reroute as it does at FF.

Flavour changes after the reroute
---------------------------------

The full reroute moves every wire, so no margin taken before it is certain to
hold. From commit e1c5c98 the ECO extracts again after its reroute and mends
each endpoint still under 4 ps of setup or hold slack by changing the flavour
of one cell of its path at a time: for hold, the cell with the most setup slack
through its output (at least 50 ps) becomes slower (SLVT to LVT, LVT to RVT);
for setup, the cell with the most hold slack (at least 15 ps) becomes faster.
The kit's flavours of a cell share its layout, pins and size, so no wire moves
and no new route is needed. The rerouted database is written before that
extraction, which drops the router's patches from the database, and a second
session (``flow/eco_flavour.tcl``) makes the changes on it and places fillers,
so that each implant finds fillers of its own.

On the closing-1 ECO database, in an ad-hoc session with the same procedure,
the one SS hold miss took one change::

  hold u_fuse.product_cur[95]/SI: -2.6 ps, u_win_hist.bank_write_data[47] from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
  hold u_fuse.product_cur[95]/SI: +14.4 ps, met

after which the worst hold slack there read +4.3 ps at SS and +4.1 ps at FF,
and the worst setup slack +6.5 ps at SS, unchanged. The result of the stage in
the closing flow is in ``closing_3.rst``.
