Target checks on the placed, clock-tree and final databases
============================================================

The targets of the statement of work that the sign-off command does not measure
are held by three scripts of our own, each run by make:

=============================================== ======================== ======================================
Targets                                         Make target              Scripts
=============================================== ======================== ======================================
Utilization, Vt mix, gating share               ``make design-targets``  ``scripts/design_targets.py``
Port register skew, insertion delay, clock slew ``make clock-targets``   ``scripts/clock_targets.tcl``
Idle and partial-load power                     ``make power-targets``   ``scripts/power_activity.py``,
                                                                         ``scripts/power_ratio.tcl``
=============================================== ======================== ======================================

``design-targets`` and ``power-targets`` read the placed database unless
``TARGETS_STAGE`` names a later stage, and ``clock-targets`` reads the clock-tree
database unless ``CLOCK_TARGETS_STAGE`` says otherwise. Each script prints one line
for each figure with its limit, then PASS or FAIL, and exits non-zero on a miss or
when it cannot run. The clock-tree database is the first one that stage made,
before its script was committed, and every figure below rests on placement
parasitics, so all are estimates. Power is taken at the typical corner, and the
SRAMs' own power is left out of it.

Results
-------

The first two columns are from the route-1 flow (clock tree of commit 52438fd,
placement estimates). The last is from the final database of run route-2 after its
ECO (commit 187686e), as ``make signoff`` runs them (``TARGETS_STAGE=final``,
``CLOCK_TARGETS_STAGE=final``), on extracted wires where the script extracts.

====================================== ============ ============== ============== ============== ======
Figure                                 Limit        Placed         Clock tree     Final          Status
====================================== ============ ============== ============== ============== ======
Utilization at the floorplan           53 +/- 0.5%  53.00%         53.00%         53.00%         met
Utilization of the database            none         55.3%          58.6%          57.39%
SLVT share of standard cells           at most 25%  0.0%           0.3%           0.35%          met
Flops behind a clock gate              at least 90% 95.08%         95.08%         95.08%         met
Idle over full load                    at most 15%  3.5%           11.7%          12.1%          met
One descriptor per 64 cycles over full at most 45%  52.2%          55.9%          56.1%          missed
Port register skew from the mean, SS   47.2 ps      (ideal)        62.7 ps        58.4 ps        missed
Clock-pin slew, worst, every corner    320 ps       (ideal)        260.1 ps       138.7 ps       met
Registers reached by a clock, shift    all 5,228    265            265            5,228          met
====================================== ============ ============== ============== ============== ======

On the final database (``make design-targets``, ``make clock-targets``,
``make power-targets``, all with ``NUM_CORES=8``)::

  SLVT share: 0.35 % of 54399 standard cells (limit at most 25 %)  pass
  gating share: 95.08 % of 5220 flip-flops behind a clock gate (limit at least 90 %), ungated 162 from port clk_cfg, 95 from port clk_core  pass
  ss clk_core insertion delay: mean 273.4 ps, 238.2 to 335.9 ps over 4915 registers (no limit)
  tt clk_core insertion delay: mean 205.3 ps, 172.8 to 262.7 ps over 4915 registers (no limit)
  ff clk_core insertion delay: mean 166.9 ps, 136.2 to 222.7 ps over 4915 registers (no limit)
  ss result port registers: 1202, skew 63.6 ps, worst 58.4 ps from the clock's mean at u_rst_core_sync.rst (clk_core) (limit 47.2 ps)  FAIL
  workload standard-cell power  17.388 mW over 7817.5 ns, 55616 of 55616 ports and cell outputs annotated
  idle     standard-cell power   2.101 mW over 3772.0 ns, 55616 of 55616 ports and cell outputs annotated
  sparse   standard-cell power   9.752 mW over 4285.0 ns, 55616 of 55616 ports and cell outputs annotated
  idle / workload: 12.1 % (limit at most 15 %)  pass
  sparse / workload: 56.1 % (limit at most 45 %)  FAIL

The activity files behind those power figures are
``build/targets/final/power/workload.saif``, ``idle.saif`` and ``sparse.saif``,
written by ``make power-activity TARGETS_STAGE=final`` from the bench's
``workload``, ``idle`` and ``sparse`` runs on the final netlist.

The first run of the clock script on the final database read 199.8 ps of mean
insertion delay at SS where sign-off read 273.4 ps: extraction annotates one
corner only. The script now writes the extracted parasitics once and reads them
for every corner, and then agrees with sign-off's clocks check (58.4 against
58.8 ps at the worst port register). In shift mode the script lifts the case
analysis on ``scan_en`` to trace the clock through the gates, and reaches every
register. The scan shift simulation (``make scan-sim SCAN_SIM_STAGE=final``)
passed through all 16 chains of the final netlist with the 8 SRAMs unchanged,
and the four-state reset simulation (``make reset-sim``) passed.

The clock-tree run at SS gave::

  ss clk_core insertion delay: mean 338.6 ps, 289.6 to 411.9 ps over 4915 registers (no limit)
  ss fill port registers: 79, skew 57.0 ps, worst 62.7 ps from the clock's mean at u_fill.write_valid[1] (clk_core) (limit 47.2 ps)  FAIL
  ss result port registers: 1202, skew 84.3 ps, worst 57.4 ps from the clock's mean at u_rst_core_sync.rst (clk_core) (limit 47.2 ps)  FAIL
  ss register port registers: 146, skew 14.6 ps, worst 9.6 ps from the clock's mean at u_regs.settings[72] (clk_cfg) (limit 200.0 ps)  pass

and the power run::

  workload standard-cell power  20.759 mW over 7817.5 ns, 60350 of 60350 ports and cell outputs annotated
  idle     standard-cell power   2.422 mW over 3772.0 ns, 60350 of 60350 ports and cell outputs annotated
  sparse   standard-cell power  11.605 mW over 4285.0 ns, 60350 of 60350 ports and cell outputs annotated
  idle / workload: 11.7 % (limit at most 15 %)  pass
  sparse / workload: 55.9 % (limit at most 45 %)  FAIL

The skew limit is 5% of the period or 30 ps, whichever is larger, as the sign-off
command holds ASAP7 port registers to the mean clock arrival. No SDC sets a
clock-path slew limit yet, so the clock pins are held to the kit Liberty's
max_transition.

How the activity is made
------------------------

The database's netlist is written with ``write_verilog``, and its cells get
models from the kit Liberty through Yosys (the clock gates, which Liberty gives as a
state table, are written by the script). A generated top gives the netlist the
design's bus ports, and a second top module in ``build/`` opens the SAIF file, so
the testbench stays as it is. Verilator runs the ``workload``, ``idle`` and
``sparse`` runs three times each. The first must end in BENCH PASS and gives the
``load_start_ns`` and ``load_end_ns`` figures, and the other two dump from time
zero to each end of the window. The window's activity is their difference, so a
net's value before the window is never counted as a toggle. Only ports and cell
outputs are traced, because a load takes its driver's activity in the power
analysis. As a check, the first clock-tree buffer toggles 16,580 times in the
workload window of 8,290 cycles, and a clock gate of the address generator never
toggles at idle.

Verilator 5.046 stops with an internal error (``V3Localize.cpp:210: AstVarRef not
under function``) when a traced signal is an alias of a variable that the
testbench's forked tasks write. Every input of the netlist is therefore copied by a
process of its own in the generated top, which changes no timing the testbench sees.

The clock tree names some buffers and their output nets alike, which Verilog does
not allow in one module, so such nets are renamed in the simulated copy.

Decisions and open items
------------------------

**Partial load.** With ``LANES`` = 4 the full load is one head every 32 cycles, so
one descriptor every 64 cycles is half of it, and the datapath's share of the power
halves with it. The 45% target assumes the 16-cycle rate of eight lanes, where the
same traffic is a quarter of full load. The miss follows from the lane count and
stands open with it.

**Clock gates in shift mode.** The kit Liberty's CLK to GCLK arcs of the
ICGx cells carry ``when`` conditions, and with ``scan_en`` held at 1 by case
analysis OpenSTA disables the rising arc. Sign-off times those registers through
the gates; the project's script now lifts the case on ``scan_en`` to trace the
tree, and reaches all 5,228 registers in shift mode.

**Port register skew.** On the final database two registers,
``u_rst_core_sync.rst`` and the first stage of ``u_sync_settings_needed_seen``,
sit 51 to 59 ps after the mean of ``clk_core``, over the 47.2 ps bound
(``runs/signoff_1.rst``).

**Clock-pin slew.** Sign-off holds register and SRAM clock pins to 60 ps at TT,
and read at most 24.7 ps on the final layout. The project's script holds every pin
of the clock nets, buffer inputs too, to Liberty's limit, and read at most 138.7 ps
(at a leaf buffer that the ECO moved up onto the register trunk).

Seen to fail
------------

Each check was run on bad inputs kept under ``build/targets/bad``:

- ``design_targets.py`` failed on a missing database, on a copy with every third
  LVT cell swapped to its SLVT twin (SLVT 33.2%), on a copy with one flop in five
  moved onto the clock port (gating 76.1%) and on a floorplan copy with 20,000 cells
  removed (utilization 43.2%).
- ``clock_targets.tcl`` failed on a missing database, on the placed database, whose
  ideal clocks drive unbuffered nets (1,914 ps clock-pin slew), and on the clock-tree
  database with a copy of the functional SDC that adds
  ``set_max_transition -clock_path 60``, which the script then reads as the limit.
- ``power_activity.py`` failed on a missing database, on a run name that the bench
  does not have, and on the copy with flops moved onto the clock port, whose netlist
  fails the ``idle`` run.
- ``power_ratio.tcl`` failed on a missing database, on a missing activity file, on
  the workload activity given as the idle one (100%), and on activity files with
  renamed instances (46,555 of 52,351 pins annotated).

Run times with three threads: ``design-targets`` 2 s, ``clock-targets`` about 50 s
for each mode, ``power-activity`` about 4 minutes (3 minutes of it the Verilator
build, each simulation under 10 s) and ``power-targets`` about 30 s.

The figures of the first two columns rest on placement parasitics and are
estimates; power is at the typical corner without the SRAMs' own power, and is
an estimate throughout.
