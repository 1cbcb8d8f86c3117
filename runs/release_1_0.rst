Release 1.0
===========

Release 1.0 is the design of commit 1e16a19: ``eauze_das`` at ``LANES`` = 4,
one query-head every 32 cycles, 198.396 x 127.440 um. Later commits leave its
RTL, bench, flow scripts and database unchanged and add release 1.1, records
and documents.

Sign-off
--------

The closing run, closing-3, was ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from a clean checkout of ff11c30 (`Run closing-3
<closing_3.rst>`__). It ended in::

  SIGNOFF FAIL eauze_das (not signed off): 27 passed; failed: slack

Slack failed only because four hold rows of ``signoff/pending`` had nothing
left under them. Commit 1e16a19 removes those rows and nothing else. In the
same checkout, updated to it, ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` found every stage up to date and gave::

  SIGNOFF PASS eauze_das: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

and ``signoff run signoff/eauze_das.toml --release`` on that result (run
release-1) gave::

  SIGNOFF PASS eauze_das: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every check of the sign-off command passes, at SS, TT and FF in both modes.
The partial-load power target is not met, and it lies outside the command's
checks (57.1% of full load against 45%, bound by the four lanes,
``partial_power`` in ``signoff/pending``). So ``make signoff`` itself still
exits with an error from ``make power-targets``.

The whole run was repeated from an empty ``build/`` at 1e16a19 as closing-4
(``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, 2 h 7 min). It gave the
same final database (equal SHA-256), the same ``runs/signoff.csv``, and::

  SIGNOFF PASS eauze_das: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Targets and results
-------------------

Figures come from run closing-3 (its sign-off command run again at 1e16a19 in
the same checkout) unless a row names another run. Figures that rest on the
SRAM's typical-only Liberty (paths at the banks, SRAM power, IR drop) are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
     - Status
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks pass; ``--release`` 29 pass (clean checkout
       of ff11c30: SIGNOFF FAIL on four stale pending rows only)
     - closing-4, closing-3 at 1e16a19, closing-5
     - met
   * - Function, twelve bench runs
     - all pass
     - 16 of 16 items; all twelve runs on the synthesized and the final
       netlist from four starts (gatesim 24 of 24)
     - closing-3
     - met
   * - Equivalence, final netlist to synthesized netlist and RTL
     - proved
     - pass (equiv, rtl)
     - closing-3
     - met
   * - Review faults caught (R1 to R6, S1 to S5, P1)
     - every one
     - 12 of 12
     - closing-3
     - met
   * - Mutants, all / control
     - at least 85%
     - 96.7% (29 of 30, survivor ``u_intake.point_first``) / 20 of 20
     - closing-3
     - met
   * - Coverage, lines / branches
     - 90% / 90%
     - 100% / 100%
     - closing-3, CI
     - met
   * - Cycles per head
     - at most 32
     - 32 at ``LANES`` = 4
     - bench ``workload``
     - met
   * - First beat after accept
     - at most 20 cycles
     - 20
     - bench ``workload``
     - met
   * - Die area
     - at most 25,284 um2
     - 25,283.6 um2
     - closing-3
     - met
   * - Setup, SS, TT and FF, both modes
     - no violation
     - SS +5.4 ps (``func``, input port ``desc_data[338]``), TT +97.2 ps,
       FF +146.0 ps
     - closing-3
     - met
   * - Hold, SS, TT and FF, both modes
     - no violation
     - SS +14.1 ps, TT +14.1 ps, FF +8.9 ps
     - closing-3
     - met
   * - Port registers within 5% of the period of the clock mean
     - 47.15 ps
     - 35.2 / 28.0 / 23.6 ps at SS / TT / FF
     - closing-3
     - met
   * - Clock-pin slew at TT
     - at most 60 ps
     - 25.1 ps
     - closing-3
     - met
   * - Slew and capacitance, every corner
     - Liberty limits
     - 0 pins over
     - closing-3
     - met
   * - DRC, LVS
     - no marker in rules that stock blocks keep clean; LVS clean
     - pass (258 rules); 0 shorts, 0 of 55,685 nets open
     - closing-3
     - met
   * - Static IR drop
     - at most 3% per rail
     - 0.63% VDD, 0.79% VSS (estimate)
     - closing-3
     - met
   * - Power at TT, workload
     - none
     - 64.6 mW, of it 48.1 mW the SRAMs' estimate
     - closing-3
     - estimate
   * - Standard-cell power, full load / idle / one descriptor per 64 cycles
     - none
     - 17.54 / 2.54 / 10.02 mW, SRAMs 23.9 mW more (estimate), typical corner
     - ``make power-targets``, closing-3
     - estimate
   * - Idle power / full load
     - at most 15%
     - 14.5%
     - ``make power-targets``, closing-3
     - met
   * - One descriptor per 64 cycles / full load
     - at most 45%
     - 57.1%
     - ``make power-targets``, closing-3
     - open
   * - Operands held in held slots
     - held
     - held in every stage, edges and workload runs
     - ``make operand-hold``, closing-3
     - met
   * - Scan chains, shift through every chain of the final netlist
     - 16, pass
     - 16 chains (303 to 328 flops) and 8 SRAMs, 0 misses
     - ``make scan-sim``, closing-3
     - met
   * - Four-state reset, crossing unit testbench
     - pass
     - pass; 108 of 108 runs
     - ``make reset-sim``, ``make cdc-sim``, closing-3
     - met
   * - Utilization at the floorplan / final
     - 53%
     - 52.99% / 57.54%
     - ``make design-targets``, closing-3
     - met
   * - Flops behind clock gates
     - at least 90%
     - 95.08%
     - ``make design-targets``, closing-3
     - met
   * - SLVT share
     - at most 25% of cells
     - 0.32%
     - ``make design-targets``, closing-3
     - met
   * - Standard cells
     - about 50,000
     - 50,412 synthesized, 54,663 in the final database
     - closing-3
     - met
   * - Router violations, antenna
     - 0
     - 0 and 0
     - closing-3
     - met

Lane count and partial load
---------------------------

The statement of work accepts four lanes at 32 cycles per head. The first
synthesis gave 97,214 cells at eight lanes and 59,151 at four, so four lanes
came nearest the planned 50,000 (`Trial synthesis and the choice of LANES
<trial_synthesis.rst>`__). At four lanes one descriptor per 64 cycles is half
the full rate, so partial-load power cannot fall below about 0.5 + 0.5 x the
idle ratio of full load (57.3% at the measured 14.5%, Eauze-DAS
specification, section Power at idle and partial load). The 45% target stays
open at this release.

Project's own checks
--------------------

The project's own scripts cover what sign-off does not measure:

* utilization, Vt mix and gating share (``make design-targets``);
* insertion delay, skew and port register skew in both modes at every corner
  (``make clock-targets``);
* idle and partial power (``make power-targets``), from the activity files
  ``build/targets/final/power/workload.saif``, ``idle.saif`` and
  ``sparse.saif`` that ``make power-activity`` writes from the bench's own
  runs on the final netlist;
* operand holding in held slots (``make operand-hold``);
* the crossing unit testbench (``make cdc-sim``);
* the scan shift and four-state reset simulations.

Each was seen to fail on a bad input (`Target checks on the placed,
clock-tree and final databases <target_checks.rst>`__, `Settings crossing
unit testbench <../tests/cdc/README.rst>`__, `Power at idle, partial and full
load <power.rst>`__, `Operand holding in the fuse unit <operand_hold.rst>`__).

RTL freeze and outline
----------------------

The RTL was frozen at commit 52438fd. Its netlist (``make synth``) had 50,343
cells in 6,330 um2 of standard-cell outline, and the eight SRAMs take 5,618
um2. The one change since, at 31be1fa (asked for by ``make operand-hold`` on
run closing-1), gives 50,412 cells. The specification derives the outline from
53% starting utilization at 1.6 to 1. Since the freeze it is fixed in
``flow/floorplan.tcl``, and ``scripts/check_floorplan.py`` holds the placed
design to it in ``make place``.

============================================ ========== ========== ==================================
Outline                                      Width      Height     Area
============================================ ========== ========== ==================================
Core, at (4.32, 4.32) um                     189.756 um 118.800 um 22,543 um2 (1.597 to 1)
Die, with a 4.32 um ring margin              198.396 um 127.440 um 25,283.6 um2 (goal at most 25,284)
============================================ ========== ========== ==================================

An RTL change needs a reason on record (a report, a review finding or a
failing test), named in its commit message and in ``runs/``.

Build targets
-------------

``make signoff`` builds every stage from the netlist to GDS and the hand-off
views, runs the scan shift, reset, crossing and operand-hold simulations and
the project's target scripts on the final database, then ``signoff run
signoff/eauze_das.toml``, and fails if any part does. From an empty
``build/`` it takes about two and a half hours on eight threads (2 h 18 min in
closing-3), most of it the two detailed routes (routing and ECO). Each stage
writes under ``build/flow/``, and the views stay out of git.

======================== =====================================================================
Target                   Output
======================== =====================================================================
``make synth``           ``synth/eauze_das.v``
``make floorplan``,      ``floorplan/``, ``place/`` databases, with ``scan_chains.txt``
``make place``
``make cts``             ``cts/eauze_das.odb``, chains stitched again (``cts/scan_chains.txt``)
``make route``           ``route/eauze_das.odb``
``make eco``             ``eco/eauze_das.odb``, one round of repair on extracted wires and
                         flavour changes after its reroute, or the routed database unchanged
``make final``           ``final/eauze_das.odb``, ``.def``, ``.v`` (logical netlist),
                         ``_physical.v`` (physical netlist), ``.spef``, ``.gds``
``make views``           ``views/eauze_das.lef``, ``eauze_das_func.sdc``,
                         ``eauze_das_shift.sdc``, Liberty ``eauze_das_ss.lib``, ``_tt.lib``,
                         ``_ff.lib``
======================== =====================================================================

Closed at this release
----------------------

* The specification (four-lane schedule, power bound at four lanes), the
  interface, the integration notes and the design review, and a bit-exact
  Python model with 104 tests and 107 generated cases that the bench checks
  bit for bit.
* Full-size RTL at ``LANES`` = 4, frozen at 52438fd and changed once since,
  at 31be1fa, so that the fuse weight registers hold in held slots. The
  self-checking bench has twelve runs, with resets at every cycle of the
  crossings, the readies' first cycle after a core reset and the test-mode
  bypass. Every review finding is planted as a patch that the bench catches,
  and the crossing unit testbench stands beside it.
* The flow from netlist to GDS with hand-off views, and the outline frozen with
  the RTL. The closure work (`Hold at the SRAM write-data inputs
  <sram_hold.rst>`__, `Port register skew on clk_core <port_skew.rst>`__,
  `Clock tree on the wires it gets <clock_estimates.rst>`__, `Routing stage
  and ECO <eco_routing.rst>`__, `Setup while the clock moved
  <setup_margin.rst>`__) took SRAM input hold from -8.74 ps (signoff-1) to a
  worst hold of +8.9 ps at FF and port skew from 58.8 to 35.2 ps, with every
  sign-off check of closing-3 passing.

Known weaknesses
----------------

* One mutant survives because nothing at the ports can show it: the reset
  value of ``u_intake.point_first``. Only a point-table entry that is
  rewritten before use changes.
* The four reset synchronizer flops have an asynchronous reset and no scan
  twin, so they stay out of the chains.
* Sign-off's DRC draws its own windows (52 of 260). No window outside its draw
  was checked.
* The release's own ECO stage (``make eco``) routes every net again (39
  minutes on eight threads in closing-3) and moves every wire. In closing-3 it
  took one scan step's hold to +1.3 ps at FF, and a flavour change on the
  rerouted wires brought it back to +10.3 ps. The stage is frozen and keeps
  its full reroute. ECO1 routes only its changed nets (`Release 1.1 (ECO1)
  <release_1_1.rst>`__).
* The routing stage and the ECO edit the database directly. After such edits
  the routing stage must estimate from placement before it estimates from the
  global route, or repair stops (EST-0104, run closing-2). The ECO's port
  register moves have the same exposure and did not run in closing-3.
* Setup at SS has +5.4 ps on an input port path, and idle power is 0.5 points
  under its limit. Both margins are small.
* Until commit dc27169 the bench declared both reset ports low from the start,
  which in a two-state simulation gives the synchronizers no falling edge. One
  run with random initial values failed on that in sign-off's mutant baseline
  (`Run closing-2 <closing_2.rst>`__). The ports now fall at time 0.
* The chains stitched by leaf have more flop-to-flop wire than the chains
  stitched by location at placement.
* The equivalence check compares only with ``scan_en`` and ``test_mode`` at 0,
  and no scan output. The chains are checked by the scan shift simulation.
