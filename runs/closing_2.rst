Run closing-2: stopped in the routing stage
===========================================

Run closing-2 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean checkout of commit e1c5c98 (the RTL change of 31be1fa, the renamed bank
clock head nets and the ECO's flavour changes), with an empty ``build/``.

Synthesis gave 50,412 cells (closing-1: 50,343). The routing stage's balancing
on the global route changed four bank clock branches (two delay cells added,
two taken out; closing-1 changed none), and the repair that follows stopped::

  route: 0 port registers moved or raised, 0 delayed, 4 bank branches changed
  ss setup: worst slack -38.9 ps, total negative slack -738.8 ps, 54 failing endpoints
  [ERROR EST-0104] inconsistent parasitics state
  Error: route.tcl, 44 EST-0104

Cause: the balancing adds and removes delay cells through the database, and the
parasitics estimator keeps each net so touched on a list of invalid nets. An
estimate from global routing leaves that list as it is (only an estimate from
placement clears it), and every repair command refuses to start while it is
not empty. The stage now estimates from placement and at once from global
routing after the balancing. With that, the same stage on closing-2's clock
tree database (ad-hoc run, four threads) changed the same four branches and
went on into ``repair_design``.

Everything after the routing stage failed for want of its database, so the
sign-off verdict of closing-2 (``SIGNOFF FAIL``, 5 passed) says nothing about
the layout. Not recorded with ``--record``.

The CI of commit e1c5c98 (``make ci`` in a clean clone, six threads) failed
too, in sign-off's mutants check, before any mutant::

  error run: with no mutant on, run test=reset_both,seed=11,verilator+rand+reset+2 of eauze_das_tb
  does not pass on the RTL as Yosys reads it: BENCH FAIL reset_both: a clk_core ready or res_valid
  is 1 while the core is in reset (time 0.943 ns)

Cause: the bench declared both reset ports 0 from the start. In a two-state
simulation a declared value gives no falling edge, so the reset synchronizers'
asynchronous reset never acted before the first clock edge, and with random
initial values the output flop could still read 0 (out of reset) at the first
falling clock edge. In silicon the asynchronous reset acts on the level. The
RTL change only moved the random initial values: the same run passes on the
RTL before and after it. A six-line model of one flop under Verilator showed
the same (declared 0: the flop kept its random value for 4 of 8 seeds; declared
1 and driven to 0 at time 0: reset for all 8). The bench now starts both ports
high and drives them low at time 0, before any clock edge; the run and its
check are unchanged. With that, ``signoff run --only bench,mutants`` passes
(survivor ``u_intake.point_first``, as before).
