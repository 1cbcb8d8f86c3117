First whole sign-off run, on the route-1 layout
================================================

Run signoff-0 is ``signoff run signoff/eauze_das.toml -j 8`` (signoff 1.6d),
whole, on the routed and filled database that route-1 left in the build folder.
That stage had stopped at filler placement; the database was filled afterwards
with the corrected filler list, and the stage log of that step was overwritten by
a later, stopped run, so its exact command is not on record. The final stage
(``flow/final.tcl``) and the GDS stream (``scripts/stream_gds.py``) then ran on
it by hand, with the scripts of the working tree after commit 52b23d2. The run
took about 9.5 minutes on 8 cores. It is a trial: it judges the route-1 layout,
not any committed flow, and decided the fixes below.

Verdict and checks
------------------

``SIGNOFF FAIL``: 16 checks passed (lock, design, size, bench, coverage,
placement, grid, macros, lvs, corners, sdc, routing, mutants, faults; the goals
check is open on ``bench_cycles_per_head`` as listed in ``signoff/pending``).
The failures and what each decided:

- **rtl, structure, crossings, gatesim, equiv, power, ir**: ``ERROR: Cannot add
  cell `\clock_delay_0' because a signal with the same name was already
  created``. The clock tree stage named the delay buffers and their nets alike
  (``clock_delay_N``), which Verilog cannot hold. The nets are now
  ``clock_delayed_N``.
- **equiv**: ``the synth netlist lacks the RTL's ports desc_data, fill_addr,
  fill_data, res_data, res_tag and 5 more``. Synthesis split the ports into
  bits (``splitnets -ports``). The ports now stay buses.
- **parasitics**: ``20 of 60139 loaded nets have no or partial parasitics:
  clock_delay_0 ...``. The same name clash: the netlist lost those nets.
- **drc**: ``V1.S.3: 188 of 'Min. corner-to-corner spacing between two V1
  instances, both without a 5 nm M2 end-cap: 30nm' ...; stock blocks have
  none`` (52 of 260 windows checked). Every marker sits at an end of a power
  stack's V1 array (x modulo 1.35 um is 0.20 or 0.34 um). pdngen draws those
  arrays with 2 nm of M2 beyond the end cuts, and the router, which knows only
  the LEF's cut spacing, put signal and cell vias 27.7 nm from them. The
  floorplan now adds an M2 patch reaching 8 nm beyond the end cuts of each of
  the 22,390 arrays, so that the 27 nm of V1.S.4 applies.
- **slack**: ``hold/func/FF: -0.008386 ns, desc_data[359] to
  u_intake.in_data[359]/D; 21 of 11083 endpoints miss`` (also shift/FF, and
  -0.9 ps at TT). Port inputs with a minimum delay of 0 from the mean clock
  arrival, repaired at global route with a 5 ps margin, lost up to 13 ps to
  extraction. The routing stage now repairs hold with 15 ps, and an ECO stage
  repairs what is left on extracted wires.
- **electrical**: ``slew/func/SS: 4 pins over; worst output4155/A 0.3643 ns
  (at most 0.32), u_cfg_cdc.count[13]/SI 0.3481 ns``. Long port and scan nets.
  The routing stage's repair now keeps 25% slew margin, and the ECO stage
  repairs the rest on extracted wires.
- **clocks**: ``port_skew/func/SS/clk_core: 0.048466 ns (at most 0.04715),
  u_fill.write_valid[1]/CLK at 0.3367, mean 0.2883``. The clock tree stage now
  moves each clk_core port register more than 30 ps from the mean at SS to a
  nearby leaf of its own clock gate nearer the mean.
- **record**: ``runs/signoff.csv has no row for eauze_das``. The whole run of
  the final layout records its row.

What passed is worth noting too: setup at every corner and mode (worst
+12.7 ps at SS), clock-pin slew (the register and SRAM clock pins, at most
40 ps at SS on placement estimates; the 250 ps of the project's own script is at
buffer inputs of the tree), and the LVS check, which traced the GDS's metal
to the cells' pins (ASAP7 has no LVS deck, and the SRAMs are black boxes taken
as their LEF pins).

Figures of this run: ``setup_slack_ns=0.012749 hold_slack_ns=-0.008386
synth_cells=50159 die_area_um2=25256 core_area_um2=22517 cell_area_um2=7586.3
wire_length_um=2.7955e+05 timed_endpoints=22574 exceptions=12``. Paths that
touch the SRAMs rest on their typical-only view, so those figures are estimates.

The project's own extraction on the same database (``extract_parasitics`` with
the platform's rules, both corners) read FF hold -8.0 ps and the same four slew
violations, against -8.4 ps from sign-off, which is why the ECO stage judges on
its own extraction.
