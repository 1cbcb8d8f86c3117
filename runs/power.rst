Power at idle, partial and full load
====================================

Closing run
-----------

These are the figures of the closing run, closing-3 (``make signoff
NUM_CORES=8`` from a clean checkout of commit ff11c30), whose ``make
power-targets TARGETS_STAGE=final`` step read the final database
(``build/flow/final/eauze_das.odb``) with the activity files that its ``make
power-activity`` step wrote from the bench's ``workload``, ``idle`` and
``sparse`` runs on the final netlist. Typical corner (TT Liberty, 0.70 V,
25 C), propagated clocks, extracted parasitics. The script printed::

  workload activity build/targets/final/power/workload.saif over 7817.5 ns, 55880 of 55880 ports and cell outputs annotated (100.0 %)
  workload standard-cell power  17.543 mW: internal 11.044, switching 6.430, leakage 0.068 mW
  workload standard-cell power by group: sequential 3.947, combinational 9.625, clock 3.971 mW
  workload SRAM power  23.892 mW (estimate): internal 22.860, switching 0.000, leakage 1.031 mW
  idle     activity build/targets/final/power/idle.saif over 3772.0 ns, 55880 of 55880 ports and cell outputs annotated (100.0 %)
  idle     standard-cell power   2.544 mW: internal 1.975, switching 0.484, leakage 0.085 mW
  idle     standard-cell power by group: sequential 0.689, combinational 0.063, clock 1.792 mW
  sparse   activity build/targets/final/power/sparse.saif over 4285.0 ns, 55880 of 55880 ports and cell outputs annotated (100.0 %)
  sparse   standard-cell power  10.023 mW: internal 6.543, switching 3.412, leakage 0.068 mW
  sparse   standard-cell power by group: sequential 2.329, combinational 4.757, clock 2.937 mW
  idle / workload: 14.5 % (limit at most 15 %)  pass
  sparse / workload: 57.1 % (limit at most 45 %)  FAIL
  FAIL power targets: sparse

================================ ================= ================= =================
Figure                           Full load         Idle              Partial load
================================ ================= ================= =================
Bench run                        ``workload``      ``idle``          ``sparse``
Activity file                    ``workload.saif`` ``idle.saif``     ``sparse.saif``
Annotated ports and cell outputs 55,880 (100%)     55,880 (100%)     55,880 (100%)
Standard-cell power              17.543 mW         2.544 mW          10.023 mW
Clock                            3.971 mW          1.792 mW          2.937 mW
Of full load                     100%              14.5%             57.1%
Limit                                              at most 15%       at most 45%
SRAM power (estimate)            23.892 mW         23.852 mW         23.874 mW
================================ ================= ================= =================

Against eco-1 (below), idle rose from 12.1% to 14.5%, nearly all of it clock
power (1.350 to 1.792 mW): the closing flow's clock tree has the bank clock
branches with their delay chains from the clock root and output buffers after
the clock gates, which run whatever the load. The idle target is met with 0.5
points to spare. The partial load stays bound by the lane count, 0.5 + 0.5 x
14.5% = 57.3% against 57.1% measured (see Partial load, below). Sign-off's own
power check on its workload run gave 64.6 mW for the block, SRAMs included
(estimate).

First measurement, run eco-1
----------------------------

The figures below are the power of the final database of run eco-1 (commit
187686e) at the typical corner (TT Liberty, 0.70 V, 25 C) with extracted
parasitics. The stamp of ``build/flow/final`` gives the ECO database as its
input, with the same SHA-256 as ``build/flow/final/eauze_das.odb``
(``48e66add...``), and the stamps of the ECO and routing stages hold the scripts
of that commit. A new flow run was at its clock tree stage when we took these
figures, so nothing had written to ``build/flow/final`` since run eco-1.

The activity files are those of ``make power-activity TARGETS_STAGE=final``,
written from the bench's ``workload``, ``idle`` and ``sparse`` runs on the
final netlist with the testbench of that commit. The power script now also
prints the standard-cell split, the SRAM estimate, the annotated share, the
corner and the activity file of each load. We ran it by hand with the
environment that ``make power-targets`` passes::

  env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SDC_FUNC=flow/eauze_das_func.sdc \
    TYPICAL_LIBS='<the TT libraries and the SRAM Liberty under build/flow/lib>' \
    POWER_DB=build/flow/final/eauze_das.odb ACTIVITY_DIR=build/targets/final/power \
    openroad -exit -no_init -threads 3 scripts/power_ratio.tcl

``make power-targets TARGETS_STAGE=final NUM_CORES=3`` was not used, because the
testbench, ``design.json`` and the clock tree and routing scripts have changed
since that database. Make would have run the activity and the flow again. The
script took 78 s on three threads.

Results of eco-1
~~~~~~~~~~~~~~~~

The script printed::

  database build/flow/final/eauze_das.odb, propagated clocks, extracted parasitics
  corner tt (typical), 0.70 V, 25 C, standard cells and SRAM from their TT Liberty
  workload activity build/targets/final/power/workload.saif over 7817.5 ns, 55616 of 55616 ports and cell outputs annotated (100.0 %)
  workload standard-cell power  17.388 mW: internal 10.747, switching 6.574, leakage 0.067 mW
  workload standard-cell power by group: sequential 3.965, combinational 10.097, clock 3.327 mW
  workload SRAM power  23.892 mW (estimate): internal 22.860, switching 0.000, leakage 1.031 mW
  idle / workload: 12.1 % (limit at most 15 %)  pass
  sparse / workload: 56.1 % (limit at most 45 %)  FAIL
  FAIL power targets: sparse

================================ ================= ================= =================
Figure                           Full load         Idle              Partial load
================================ ================= ================= =================
Bench run                        ``workload``      ``idle``          ``sparse``
Activity file                    ``workload.saif`` ``idle.saif``     ``sparse.saif``
Window                           8,290 cycles      4,000 cycles      4,544 cycles
Descriptors in the window        260               0                 70
Annotated ports and cell outputs 55,616 (100%)     55,616 (100%)     55,616 (100%)
Standard-cell power              17.388 mW         2.101 mW          9.752 mW
Internal                         10.747 mW         1.581 mW          6.215 mW
Switching                        6.574 mW          0.436 mW          3.470 mW
Leakage                          0.067 mW          0.084 mW          0.067 mW
Sequential                       3.965 mW          0.687 mW          2.341 mW
Combinational                    10.097 mW         0.064 mW          5.018 mW
Clock                            3.327 mW          1.350 mW          2.393 mW
Of full load                     100%              12.1%             56.1%
Limit                                              at most 15%       at most 45%
SRAM power (estimate)            23.892 mW         23.852 mW         23.874 mW
================================ ================= ================= =================

The activity files are in ``build/targets/final/power/``. The window is the
bench's steady stretch of each run, at 0.943 ns a cycle.

Partial load
------------

The partial load misses its limit. At four lanes the full load is one head per
32 cycles, so one descriptor per 64 cycles is half of it. With the energy of a
head independent of the rate, partial / full >= 0.5 + 0.5 x idle / full, which
is 0.5 + 0.5 x 2.101 / 17.388 = 56.0% here, against 56.1% measured. The ratio
cannot fall below 50% however low the idle power is, so the 45% target is not
met at four lanes. The derivation is in the Eauze-DAS specification, section
Clock gating and power.

SRAM estimate
-------------

The SRAM figures rest on the kit's typical-only SRAM Liberty, which charges
1.345 pJ on each clock edge of a bank. The bank clocks are not gated, so the
estimate is about 23.9 mW at every load. Sign-off's power check (signoff-1)
gave 48.1 mW for the SRAMs on its own workload run, which is 24.1 mW from the
same Liberty plus the 3 mW for each SRAM that the sign-off limits add for the
IR-drop check. Our script reads no switching power on the SRAM outputs, where
sign-off charges 0.22 mW for the eight banks, so our estimate is about 1% low.

Activity left over between files
--------------------------------

The power analysis keeps the activity of a pin when the next file is read, so a
file that misses some pins would have taken the earlier load's activity for
them. The script now clears the activity of every port and cell output before
each file. With all pins annotated the figures are unchanged (they equal those
of the commit's own log). On an idle file with every 30th cell renamed (53,803
of 55,616 pins, 96.7%, which passes the annotation check):

=================================== ========================= ===============
Idle file with 3.3% of cells absent Idle standard-cell power  Idle / workload
=================================== ========================= ===============
Before, activity not cleared        2.387 mW                  13.7%
After, activity cleared             2.101 mW                  12.1%
=================================== ========================= ===============

Seen to fail
------------

Both bad inputs are under ``build/power_dev/bad``:

- With ``sparse.saif`` absent, the script stopped before reading the database
  and exited 1 with
  ``FAIL power targets: no activity build/power_dev/bad/missing/sparse.saif``.
- With an ``idle.saif`` in which every eighth cell is renamed, it read the
  workload, then exited 1 with
  ``FAIL power targets: build/power_dev/bad/few/idle.saif annotates 87.7 % of
  ports and cell outputs (at least 95 %)`` (48,753 of 55,616 pins).

Not checked
-----------

For eco-1 the activity files were not written again, and ``make
power-targets`` itself was not run; in closing-3 both ran as steps of ``make
signoff``. Power was taken at the typical corner only. Glitches are not
counted, because the activity comes from a zero-delay simulation. The eight-lane
bound of the specification is derived, not measured.
