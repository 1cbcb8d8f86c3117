Eauze-DAS design review
=======================

The plan was reviewed against the statement of work before any RTL was written,
and later a second time from the plan and the requirements alone. Each finding
below has a failing case that was worked through step by step, the fix that is
now in the design, and the testbench run or flow run that covers it. Cycle
numbers count from the accept of a descriptor. Bench runs are named by their
``+test`` argument.

Each serious finding (R1 to R6, S1 to S5 and D15) also has a patch in
``tests/faults/`` that takes its fix out of the RTL in the most direct way. The
sign-off configuration lists them as faults, and the faults check plants each
one in a copy of the project and sees the bench fail. The runs that fail are
named in the comment above each entry of ``signoff/eauze_das.toml``. S5 is
caught by an assertion in ``das_cfg_cdc`` that the held set stays put while the
request or its acknowledge is up, because a zero-delay simulation loads either
complete set and shows no mixture at the ports. The derivative's configuration,
``signoff/eauze_das_lanes8.toml``, carries the same patches on the release 1.1
copy of the sources, with P1 and the ECO1 fault, and four faults of the
eight-lane schedule (a result reservation one beat short, a start that waits
for a fifth free beat, and ``res_last`` and the bank group decoded from the
four-lane slot bits). Each of the seventeen failed the bench at eight lanes
in run faults-l8-2. D15 is caught by the crossing testbench alone, which its
fault entry runs at both levels.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Heads A and B are accepted at cycles 0 and 16 and an apply lands at 17.
       With the per-head state held once, A's slots 12 to 15 subtract B's
       origin and A's beats 1 to 3 use B's shift, weights and tag.
     - Two-entry head context selected by a bit that travels with each slot.
       Settings are copied into it when a head starts.
     - ``apply``: applies at every cycle offset across a head boundary at full
       rate, every head checked against one complete set.
   * - R2
     - serious
     - History disabled and current point 0 with zero weight. At slot 4 the
       accumulator must restart group 1 but its gate is closed, so beat 1
       carries groups 0 and 1 added.
     - Slot-valid and first-of-group flags in flops gated only by head activity.
       The accumulator loads zero or the sample on each group's first slot.
     - ``edges``: zero weights and outside points on the first and last slot
       of every group, history on and off. ``vectors`` has the same cases.
   * - R3
     - serious
     - After idle, ``desc_valid`` rises with ``desc_ready`` high while the input
       register's one-cycle-ahead gate enable is still 0, so the descriptor is
       acknowledged and never captured.
     - Input and fill registers gated by the registered ``desc_ready`` and
       ``fill_ready``.
     - ``sparse`` (one descriptor per 64 cycles and single descriptors after
       long gaps), ``fill``.
   * - R4
     - serious
     - ``res_ready`` low with four beats in the FIFO and no traffic, so the
       FIFO's gate is off. A synchronous reset never reaches the pointers and
       stale beats are offered after it.
     - The internal reset is ORed into every clock-gate enable.
     - ``reset_core``: core reset with the FIFO full and ``res_ready`` low,
       then traffic in the first cycle after the reset ends. The FIFO pointers
       are not gated in this design, so the planted fault shows through the
       out-of-window count, whose gate is.
   * - R5
     - serious
     - The kit's SRAM model ORs each write into the word, so a refill reads the
       old word ORed with the new one.
     - Own SRAM model in which a write replaces the word.
     - ``fill``: a window refilled with different data and sampled again.
   * - R6
     - serious
     - Both readies high at idle and ``fill_valid`` and ``desc_valid`` rise
       together, so the head reads a window that is being refilled.
     - One mode flop drives both readies, with an idle cycle at each switch.
     - ``fill``: fill bursts and descriptors together and at random gaps, each
       head checked against the window at its accept.
   * - R7
     - moderate
     - ``rst_core_n`` asserts in a cycle in which ``fill_ready`` is high. The
       beat is accepted at the next edge but its write is cleared.
     - Readies and ``res_valid`` ANDed with the clocked internal reset. A beat
       accepted at the edge at which the reset starts is still written.
     - ``reset_core``, ``reset_cfg``, ``reset_both``: each reset asserted in
       every cycle of a transfer.
   * - R8
     - moderate
     - The SRAM samples its address at the end of the cycle after it is
       registered, so the first table was one cycle short.
     - Table corrected, first beat at cycle 16 with 8 lanes and 20 with 4.
     - ``workload``: ``FIGURE latency_cycles``.
   * - R9
     - moderate
     - Reference x of -500.0 plus offset -20.0 wraps in 16 bits to +504.0, and
       with the origin at 492 the point reads pixel 12 instead of zero. (The
       plan's own example, -250.0 plus -10.0, stays in range and does not
       wrap.)
     - Point sums, warp and origin subtraction at least 17 bits wide, with a
       coordinate outside Q9.6 flagged outside the window.
     - ``edges`` and ``vectors`` at both ends of Q9.6 for both maps, and the
       model's unit tests.
   * - R10
     - moderate
     - Apply written and ``rst_core_n`` asserted before the core takes the
       settings, so the core keeps old settings while the registers show new
       ones.
     - Apply-pending status bit. The core asks for the applied set after every
       reset of its own.
     - ``reset_core`` and ``reset_both``: resets in each cycle of an apply
       transfer, status and next heads checked.
   * - R11
     - moderate
     - M5 straps over the SRAMs put power on a signal layer and on the layer of
       the fill pins.
     - Straps only on M8 and M9, via stacks down to the rails and to the SRAMs'
       M4 stripes.
     - Floorplan check of supply layers, and the static IR check at 3 mW per
       SRAM in the sign-off run.
   * - R12
     - moderate
     - The middle band between the SRAM rows is near 70% local density while
       the west and east bands sit near 37%.
     - Lanes may use the space beside the SRAM rows and column interpolation
       moves east where needed.
     - Trial placement density and congestion maps in runs/.
   * - R13
     - minor
     - SRAM hold time is 55 ps with derate and a scan flop's clock-to-output at
       FF is 36 to 38 ps, so every SRAM input is about 27 ps short.
     - Hold buffers at the SRAM inputs, with room left in the pin channels.
     - Hold at FF in the sign-off run.
   * - R14
     - minor
     - During scan shift the banks take random writes, and an unknown address
       corrupts a whole bank in simulation.
     - Every ``ce_in`` held low while ``scan_en`` is high.
     - Scan shift simulation through every chain with the SRAM contents checked.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A current point at window-relative x = -0.5, y = 4.0 has corners in
       columns -1 and 0. Taking it as outside drops pixel (0, 4), while x = 15.5
       keeps its half pixel, so the two edges disagree.
     - A point is outside only when all four corners are outside. One flag
       drives the SRAM enables, operand holding and the counter.
     - ``edges`` and ``vectors`` at ix = -1, 15, -2 and 16 on all four sides,
       and the model's unit tests.
   * - S2
     - serious
     - ``rst_core_n`` falls 200 ps before an edge while ``desc_valid`` and
       ``desc_ready`` are high. An asynchronous reset drops ``desc_ready`` in
       mid-cycle, inside the outside logic's setup window.
     - A plain flop after each reset synchronizer, so both edges of the
       internal reset are clocked. Only that signal gates ports and
       synchronous resets.
     - ``reset_core``, ``reset_cfg``, ``reset_both``: asserted at random phases,
       with the readies checked to change only at edges.
   * - S3
     - serious
     - An apply has completed and ``rst_core_n`` alone is pulsed. Nothing is sent
       again, so later heads run with cleared settings while the registers show
       the applied ones.
     - After every core reset the core asks for the applied set again, and
       ``desc_ready`` stays 0 until it has arrived.
     - ``reset_core``: heads after a core reset checked against the last
       applied set.
   * - S4
     - serious
     - Software stops descriptors, writes new settings and an apply, and polls
       apply-pending. With the set loaded only into the next head's context,
       pending never clears.
     - A current-settings register on ``clk_core`` is loaded and acknowledged as
       soon as the request arrives. Each starting head copies it.
     - ``apply``: an apply with no descriptor traffic completes.
   * - S5
     - serious
     - ``rst_cfg_n`` alone while an apply waits with its request high. The held
       set is cleared on the same edge while the core may still load it, so a
       head can take a mixture of two sets.
     - The held set has no reset and changes only while request and
       synchronized acknowledge are both low, also after a ``clk_cfg`` reset.
     - ``reset_cfg`` and ``reset_both``: resets in each cycle of an apply
       transfer, every head checked against one complete set.

Eight-lane derivative
---------------------

The plan of the eight-lane derivative (release 2.0) was worked through against
the requirements and against the RTL, specification, testbench, Makefile and
run records of release 1.x. D1 to D6 are its findings. Their fixes are part of
the derivative's plan, and the specification, section Eight-lane derivative
(release 2.0), states those that concern the design. D7 to D9 were found later
in the eight-lane RTL and the Makefile. Each of these three was shown in a
short simulation of a scratch copy of the sources, outside the project's runs.
D9 is fixed in the Makefile, and D7 and D8 are rules for a stage that has not
been added. Edges count from the accept of head N at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - moderate
     - The plan counted four latency cycles as free at eight lanes. A head
       reserves its four beats at edge 1, and a taken beat reaches the start
       decision one cycle later. With four added stages the last beat of head
       N-1 leaves at edge 16, so head N+1 starts at 17 and the head after it at
       33. Heads start 17 and 16 cycles apart in turn and the locked bench
       fails ``workload`` (descriptors not accepted at a constant interval). A
       scratch copy with four delay registers in front of the fuse unit, whose
       tag clocks were kept running (see D7), showed this pattern, and with
       three it ran at 16 cycles per head and latency 19. A stage for the
       fan-out of fractions and weights is also needless, because the RTL keeps
       one register copy of each weight per lane.
     - At most three added stages with the eight-beat FIFO, and a ninth beat
       for a fourth. No fan-out stage. A weight copy that misses timing is
       duplicated before its data arrives.
     - ``workload`` of the locked bench on the RTL at eight lanes, in the lock,
       design and bench checks of the derivative's sign-off configuration:
       passed, 16 cycles per head, latency 16. The same runs on the
       synthesized and final netlists passed in the first full pass (gatesim
       24 of 24, run lanes8-signoff-1).
   * - D2
     - moderate
     - Releases 1.0 and 1.1 miss the partial-load target at 57.1% for good, so
       ``make signoff`` could never pass once they are built beside the
       derivative, even with the derivative near its expected 32%.
     - The partial-load target is claimed at the derivative, and 1.0 and 1.1
       keep ``partial_power`` listed. ``make signoff`` reports a listed miss as
       open with its figure and fails on any other. The 1.x row never covers
       the derivative's own power targets.
     - The derivative's power targets passed outright in its first full pass
       (idle 8.5%, one descriptor per 64 cycles 31.5%, run lanes8-signoff-1).
       ``scripts/listed_miss.py`` passes a 1.x power miss only where its keys
       are listed (``partial_power``; the locked pending list takes no other
       row) and the log ends exactly as listed, and was
       seen to fail on an unlisted key and on another failure line. ``make
       signoff`` with every stage up to date (run signoff-all-1) printed the
       1.x miss as open at both 1.x levels. From a clean checkout: not run
       yet.
   * - D3
     - moderate
     - The ECO1 database is not bit-repeatable (runs closing-5 and eco1-rec
       differ in the wires of one net, as the ECO1 run record shows), and
       ``flow/floorplan.tcl`` held the 1.0 outline as literals. A rule of equal
       SHA-256 for every frozen database then either forbids every shared edit
       or cannot tell a harmless one.
     - 1.0 keeps the SHA-256 of its synthesized netlist and final database at
       eight threads. ECO1 keeps its placement SHA-256 and its sign-off
       figures. The derivative has its own outline settings, and eight-lane RTL
       changes are switched by ``LANES``.
     - Checksums of the 1.0 netlist and database and of the ECO1 placement, and
       the sign-off rows of the runs table, in the derivative's first full run
       and in the release run. After the shared edits of the derivative (the
       lane define in ``eauze_das`` and the level settings in
       ``flow/floorplan.tcl``), the 1.0 netlist (``72eaf1b5...``), floorplan
       database (``1e652783...``) and, with every later stage up to date, final
       database (``1d04334f...``), the ECO1 netlist (``f8a4838b...``) and ECO1
       placement (``6d1e8cf2...``) are those of closing-5, in the working
       build at eight threads. A rebuild from a clean checkout: not run yet.
   * - D4
     - moderate
     - Both chains side by side need 8 + 8 threads on 15 cores, and two flat
       detailed routes at once (about 17 GB for 1.0 and about 34 GB for 105,000
       cells, scaled from 19 GB for 59,000 cells in the sign-off command's
       help) pass 48 GB. The changed-nets routing of ECO1 relied on no cell
       moving or resizing, which a timing repair cannot promise.
     - 8 threads for the 1.x chain and 7 for the derivative. Peak memory is
       measured at the derivative's first route, and no two detailed routes run
       together where their sum passes about 44 GB. The derivative's full ECO
       reroute (about 75 minutes) is budgeted, and the changed-nets method is
       used only where the edits fit it.
     - Run record of the first full pass with stage times and peak memory
       (``runs/lanes8_first_pass.rst``): detailed routing peaked at 21.5 GB in
       the route stage and 22.7 GB in the ECO stage, against 16.1 and 16.6 GB
       for 1.0, so two routes together stay under 44 GB. ``make signoff``
       still lets them take turns. The ECO stage routed every net again (54
       minutes). ``make signoff`` from an empty ``build/`` at 25fe356 ended in
       4 h 22 min with exit status 0 (signoff-all-2,
       ``runs/clean_build.rst``); its largest process took 23.4 GB.
   * - D5
     - moderate
     - ``make ci`` took 704 s at release 1.1. Placing the derivative adds about
       8 minutes of global placement alone, before its synthesis, bench and
       early sign-off run, so CI would reach about 30 minutes. The plan also
       left out the derivative's mutants and coverage.
     - Only the derivative is placed in CI. The frozen levels keep their lock,
       design, bench and fault checks, and the derivative adds mutants once its
       bench passes and coverage from its freeze. The levels run side by side.
     - ``make ci`` time measured in a clean clone and recorded in the README:
       895 s at commit 259fe10 through ``.ci/run`` with nothing else running,
       and 921 s at ac25fed with the derivative's clock tree stage beside it.
       With the locked folder beside the clone, as CI lays it (D12), 1,022 s at
       815b822 and 1,059 s at 7e9ffb7, beside a ``make signoff`` of all three
       levels, and 939 s at 977efa0 on an otherwise idle machine.
   * - D6
     - minor
     - A 32,300 um2 core at 1.6 to 1 is 227.3 x 142.1 um, a die of 35,560 um2
       and not 35,000. The core height must also be a whole number of 2.16 um
       steps.
     - Outline ranges corrected. The outline is derived from the freeze netlist
       under the 2.16 um rule, and the trial outline is 217.512 x 136.080 um
       (63 steps).
     - The derivative's floorplan check (outline and height steps) passed on
       its placed database, 14 of 14 items, and its height item failed on a
       scratch floorplan 135.540 um high (62.75 steps). The ``die_area_um2``
       goal joins the locked limits with the frozen outline (32,728.7 um2).
   * - D7
     - moderate
     - An added stage without a longer drain. ``DRAIN_CYCLES`` in
       ``das_intake`` (11) keeps the slot tag clocks running until the last
       slot of a head has passed the last tag stage of ``das_fuse``, and not a
       cycle longer. With one more stage the clocks stop while that stage holds
       a valid end-of-group slot, so the FIFO counts a beat in every cycle and
       ``res_valid`` rises with no head outstanding.
     - Each added stage adds one to ``DRAIN_CYCLES``, switched by ``LANES``
       with the stage. The specification states the rule. No stage has been
       added, so the RTL is unchanged.
     - Found by reading ``DRAIN_CYCLES`` in ``das_intake`` and the tag stages
       of ``das_fuse``. A scratch copy with one delay register in front of the
       fuse unit failed ``workload`` and ``sparse`` at once ("res_valid with no
       head outstanding") and passed with a drain of 12. No project run covers
       it until a stage is added, and then ``workload`` and ``sparse`` do.
   * - D8
     - minor
     - A ninth beat made only by setting ``ENTRIES`` in ``das_fuse`` and
       ``FIFO_BEATS`` in ``das_intake`` to 9. The three-bit write pointer of
       the FIFO still wraps at eight, so entries 0 and 8 load together while
       the one-hot read select turns over nine, and beats leave with the wrong
       data, tag and last flag.
     - The write pointer wraps at ``ENTRIES``. The specification states the
       rule. The RTL is unchanged, because no fourth stage has been added.
     - Found by reading the FIFO write pointer in ``das_fuse`` and the credit
       limit in ``das_intake``. A scratch copy with four delay registers, the
       fuse unit's tag clocks kept running and nine entries failed ``workload``
       with the three-bit pointer, and ran at 16 cycles per head and latency 20
       with a pointer that wraps at nine. No project run covers it.
   * - D9
     - moderate
     - ``make operand-hold`` builds the bench with Verilator from the RTL files
       alone, with neither ``EAUZE_DAS_LANES`` nor a ``LANES`` override. The
       derivative's make settings give it a directory of its own, but the top
       module then defaults to four lanes, so the operand holding of the
       eight-lane block is never checked.
     - The recipe passes ``EAUZE_DAS_LANES`` to Verilator from ``LANES``, which
       the derivative's make settings set to 8, and prints the rate that the
       run measured.
     - Found by reading the operand-hold recipe and the derivative's make
       settings in the Makefile, and the ``EAUZE_DAS_LANES`` default in
       ``eauze_das``. A scratch build with the recipe's Verilator options on
       the derivative's files ran ``workload`` at 32 cycles per head. With
       ``EAUZE_DAS_LANES`` = 8 added, ``edges`` and ``workload`` passed with
       operand holding checked, at 16 cycles per head. With the fix,
       ``make operand-hold`` at eight lanes passed ``edges`` and ``workload``
       with ``FIGURE cycles_per_head 16``.
   * - D10
     - moderate
     - Bank rows centred in x as in release 1.x. At eight lanes the middle
       band cannot hold both pipelines, so lane logic spills to both sides of
       each bank row, and the placer split lane 6 of the current map across the
       north row. Its row stage missed setup by 54.6 ps at placement, with 140
       um of wire on 600 ps of logic. A denser placement moved the split to a
       history lane.
     - The bank rows start 40 um from the west core edge, so the front end
       keeps the west band and lane logic spills only east, toward the fuse
       unit.
     - Trial placements lanes8-place-1 (centred, -54.6 ps) and lanes8-place-w40
       (+23.8 ps), and the derivative's floorplan check
       (``runs/lanes8_placement.rst``).
   * - D11
     - moderate
     - An RTL change switched by ``LANES`` still changes the four-lane netlist.
       A new port of the corner router, unused at four lanes, changed the 1.0
       netlist's SHA-256, because ABC maps a netlist whose order differs. The
       rule of D3 then allows no eight-lane RTL change in a shared file, only
       preprocessor-level switching, which the statement of work does not
       name.
     - Open. The derivative needed no RTL change to meet timing at placement.
       A later change must show the 1.0 netlist checksum unchanged before it
       lands.
     - Found in the placement timing work (``runs/lanes8_placement.rst``).
   * - D12
     - major
     - The locked folder held two lists of open items, ``tb/pending`` and
       ``signoff/pending``. The command's lock check then stopped with "there
       are two lists of open items, tb/pending and signoff/pending; keep one"
       wherever that folder sat beside the project, whatever the project
       held, and it refuses a pending row for lock. CI runs lock at every
       level, so CI failed on this error alone (233 s).
     - Closed. The locked folder now holds ``signoff/pending`` alone. The
       stand-in that passed this one error as open was removed with every use
       of it, and the command's own lock check decides again.
     - ``signoff run --only lock`` in a clone of commit cf884b2 with the new
       locked folder beside it: "PASS lock 3 of 3 items passed" at
       ``eauze_das``, ``eauze_das_eco1`` and ``eauze_das_lanes8``. CI at
       291098e runs it at all three levels with the locked folder beside the
       clone (run ci-6).
   * - D13
     - moderate
     - The flow's stages load the slow and fast corners in one session. There
       the port budgets' mean-arrival reference is another register, and the
       derivative's ECO stage read +5.5 ps of hold at FF on ``desc_valid`` to
       ``u_intake.desc_ready_reg/D``, where sign-off, one corner in a session,
       read -2.1 ps. The ECO's hold repair, at a 10 ps margin on its own
       figures, therefore left the miss.
     - A stage of the derivative, ``hold``, between the ECO and final stages:
       hold at FF is judged in a session for each mode with the fast corner
       alone, setup room in a session for each mode with the slow corner
       alone, and misses are mended by flavour changes, which move no wire
       (``flow/hold_alone.tcl``, ``scripts/hold_alone.py``). Release 1.x passes
       hold at sign-off and its stages are unchanged.
     - Sessions on the derivative's final database and extraction (the flow's
       extraction equals sign-off's FF parasitics byte for byte but for the
       date): FF alone -2.08 ps with the flow's Liberty copies and with sign-off's
       copies alike; both corners loaded -1.00 ps, with the reference at
       ``u_win_hist.bank_write_data[24]/CLK`` in place of
       ``u_fuse.g_entry[0].g_chunk[0].chunk_entry[112]/CLK``; the ECO stage's
       own session +5.47 ps, its reference arrival at 210.26 ps against 202.71
       and the capture clock at 258.12 ps against 250.12. lanes8-hold-1 made
       two flavour changes and read +0.48 ps; its sign-off is in
       ``runs/lanes8_hold.rst``.
   * - D14
     - moderate
     - The hold stage's first rule took the candidate with the most setup
       room, and stopped at +0.48 ps on ``desc_valid`` to
       ``u_intake.desc_ready_reg/D``, short of its own 3 ps margin. With the
       guard lowered it took the OR4x1 to RVT, which gave 2.2 ps of hold for
       21.7 ps of setup. The path is also the setup path at SS, so every ps of
       hold costs setup. In the hold check at FF the capture clock of that
       port register arrives 47.4 ps after the clock of the reference register
       that the port budgets count from (250.12 against 202.71 ps). About 22
       ps of that is the 5% OCV derate on some 225 ps of insertion delay, late
       for the capture and early for the reference, and the rest is the
       register's own place in the tree (11.7 ps after the mean at FF in
       ``make clock-targets``).
     - Each candidate is tried alone in the judging sessions, for the
       endpoint's hold at FF and the setup through the cell at SS, and the
       changes with the most hold per ps of setup are kept while 25 ps of
       setup room is left on every path through them. A clock-side fix (the
       register moved up its tree) or a new delay cell would both reroute
       wires and cost the same setup, because the short arc is the long arc.
     - Trials on the ECO database: one flavour step gains 1.22 to 1.83 ps at
       FF for 4.4 to 11.8 ps at SS. lanes8-hold-3 (old rule, guard 30 ps)
       stopped at +2.63 ps; lanes8-hold-5 (new rule) made four changes in one
       round and read +3.62 ps at FF in the functional mode, with at least
       26.6 ps of setup room left at SS (``runs/release_2_0.rst``).
   * - D15
     - serious
     - A core without settings can take a set from before a configuration
       reset whose port falls within 8 ns of ``rst_core_n``. With
       ``rst_core_n`` falling 5 to 8 ns before the ``clk_cfg`` edge at which
       a COMMAND write of APPLY (or CLEAR_COUNT alone) ends, the transfer of
       the written set, the registered need and the configuration reset all
       start at the next edge. After a first core reset whose need
       ``clk_cfg`` has already registered, a second core reset with a
       configuration reset within 8 ns of it lets a transfer start at the
       edge at which the configuration reset starts, with the last applied
       set. Either way the core loads the pre-reset set and accepts
       descriptors with it for about 35 ns before the reset set arrives.
     - A core without settings loads only a request whose synchronized copy
       rises 15 ``clk_core`` cycles or more after its reset ended
       (``settings_wait``), at least 17.9 ns after the last fall of
       ``rst_core_n``; a transfer that starts by the first edge of such a
       configuration reset is seen within 15.8 ns of that fall. The need
       that starts the core's own transfer (``settings_asking``) rises only
       after the reset ends, so that transfer arrives after the wait.
       ``settings_missing`` is synchronized on its own for APPLY_PENDING.
     - ``command_reset`` and ``second_core_reset`` of the crossing
       testbench (``make cdc-sim``). ``second_core_reset`` sweeps a second
       core reset and a configuration reset within 8 ns of it across the
       ``clk_cfg`` edge after the first reset's need has been registered,
       with and without a COMMAND write ending at the edge before, and with
       the second fall inside the first reset. On the RTL of a88c6fa 108 of
       108 runs failed it (47 to 71 of 192 rounds each); on the mended RTL
       108 of 108 pass both tests. The fault entry
       ``d15_no_wait_after_core_reset`` takes the wait out, at 1.x and at
       eight lanes.
