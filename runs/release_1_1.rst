Release 1.1 (ECO1)
==================

Release 1.1 changes one rule. OOW_COUNT counts a point outside the window
only when its weight is not 0, so heads that software pads with zero-weight
points far outside the map no longer read as ego-motion errors (Eauze-DAS
interface, section Out-of-window counter). Samples, results, rate, latency,
registers, resets and port timing are those of `release 1.0
<release_1_0.rst>`__.

The change is made as an ECO on the release 1.0 layout, whose RTL, bench and
flow scripts stay as they are. So ``make signoff`` still rebuilds 1.0 with the
same final database (SHA-256 ``1d04334f...`` in closing-3, closing-4 and
closing-5). Release 1.1 is the design of commit a786530, with the ECO in
``eco/`` and ``flow/eco1*.tcl``. The run record is `ECO1 (release 1.1)
<eco1.rst>`__.

Change
------

* ``eco/eco1.patch`` holds the RTL, model, case generator, cases and bench
  changes. ``make eco1-source`` applies it to a copy under
  ``build/eco1/src``, which ``signoff/eauze_das_eco1.toml`` names as its design
  and bench. The fault ``tests/faults/eco1_outside_ignores_weight.patch`` puts
  the 1.0 rule back, and the patched bench catches it.
* ``make eco1-synth`` synthesizes the copy with the frozen script.
  ``scripts/eco_cone.py`` finds the registers whose next state changed (the
  two ``outside`` flops, as expected) and one AND2 gate for each on the 1.0
  final netlist.
* ``flow/eco1.tcl`` adds the two gates beside their flops and 81 spare groups
  (1% of the standard-cell area, RVT) on free sites clear of 1.0 M2 wires,
  moving no 1.0 cell. 78 groups stay after the routing check.
* ``flow/eco1_route.tcl`` routes only the changed nets, with every other net
  held as a special net in a scratch session. ``flow/eco1_timing.tcl`` takes
  the new wires onto the patched database, checks them there with the router's
  checker and times them at SS and FF.

.. image:: eco1_change.png

Sign-off
--------

Run closing-5 was ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean checkout of 1e956d6 with an empty ``build/``, which rebuilt release 1.0.
Then ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the same
checkout updated to a786530. It found every 1.0 stage up to date and built
ECO1 on its database::

  SIGNOFF PASS eauze_das: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS eauze_das_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

``signoff run signoff/eauze_das_eco1.toml --release`` on that result (run
release-2) gave::

  SIGNOFF PASS eauze_das_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

Sign-off's frozen figures are 0 cells moved, 0 removed, 0 resized, 704 added
(the two patch gates and 78 spare groups of nine), and 84 nets routed again
(the six nets of the patch and one tie net a group).

============================ ========================= =========================
Figure                       Release 1.0 (closing-3)   Release 1.1 (closing-5)
============================ ========================= =========================
Worst setup, SS / TT / FF    +5.4 / +97.2 / +146.0 ps  +6.4 / +96.3 / +146.7 ps
Worst hold, SS / TT / FF     +14.1 / +14.1 / +8.9 ps   +14.2 / +14.2 / +8.9 ps
============================ ========================= =========================

The worst setup path at SS is the 1.0 input port path ``desc_data[338]`` in
both. Port skew, clock-pin slew, IR drop, power, idle and partial power are
those of 1.0 to the digits given (`ECO1 (release 1.1) <eco1.rst>`__, section
Timing after the change).

As for 1.0, ``make signoff`` ends with an error from ``make power-targets``
(``partial_power``). In closing-5 it also failed in ``make clock-targets`` on
the ECO1 database, which counted the spare flops as unclocked registers.
Commit f7b8957 fixes that script. Run by hand on both final databases of
closing-5 in both modes, it found 5228 of 5228 registers clocked at SS, TT and
FF, with the 78 spare flops apart in ECO1.

In the same checkout at 7c5e004, with every stage of both levels up to date,
``make signoff NUM_CORES=8`` gave ``SIGNOFF PASS eauze_das: 29 passed`` and
``SIGNOFF PASS eauze_das_eco1: 30 passed`` (record checks included). Every own
script passed but ``make power-targets`` (``partial_power``) at both levels.

Build targets
-------------

ECO1 builds on an existing 1.0 final database and never rebuilds it. Each
target writes under ``build/eco1/``.

======================== =================================================================
Target                   Output
======================== =================================================================
``make eco1-source``     ``src/``, the sources with ``eco/eco1.patch`` applied, and
                         ``design.json``
``make eco1-synth``      ``synth/eauze_das.v``, the copy synthesized by the frozen script
``make eco1-cone``       ``cone/cone.rpt``, ``patch.tsv``: changed registers and one gate
                         each
``make eco1``            ``flow/eco/eauze_das.odb``: patch gates and spares placed, changed
                         nets routed and checked, flavour changes and fillers
``make eco1-final``,     ``flow/final/`` and ``views/``, as for 1.0
``make eco1-views``
``make eco1-picture``    ``eco1_change.png``, the change over the 1.0 layout
``make eco1-signoff``    all of the above, the own checks on the ECO1 database, and
                         ``signoff run signoff/eauze_das_eco1.toml``
======================== =================================================================

Known weaknesses
----------------

* The router reports nothing against held shapes (corner spacing, a held wire
  over a new cell). ECO1's routing therefore rests on the router's checker,
  run on the patched database afterwards, and three spare groups were taken
  out on its markers.
* The spares sit on free stretches that no 1.0 M2 wire crosses. Such stretches
  lie where the cells are sparse, so only one of the 78 groups is in the dense
  band between the two rows of banks. A change there must route up to 42 um to
  a spare (Eauze-DAS integration, section Spare cells).
* ``scripts/eco_cone.py`` finds the changed registers and the patch gate by
  random simulation (4,096 vectors). The proof is sign-off's ``equiv``, which
  compares the ECO1 final netlist with the new synthesis register by register.

Not run
-------

One ``make signoff`` from an empty ``build/`` at a single commit that builds
both levels has not been run. Closing-5 built 1.0 from empty at 1e956d6 and
ECO1 in the same checkout at a786530. That whole run would take about 3 h 20
min on eight threads.
