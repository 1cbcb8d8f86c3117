Runs
====

Every run that decided something, in order. Slack in ps at SS (setup) and FF
(hold), before the clock tree and hold repair, so hold is on ideal clocks.
Overflow is the global route's after placement. Area is the synthesized
standard-cell area, and the SRAMs add 5,618 um2 of outline.

================ ======== ================= ======== ========= ======== ======== ===== =================== ===========================
Run              Commit   Stage reached     SS WNS   SS TNS    FF hold  Overflow DRC   Cells, area         Record
================ ======== ================= ======== ========= ======== ======== ===== =================== ===========================
synth-8          ede153e  synthesis         \-       \-        \-       \-       \-    97,214, 11,523 um2  `trial_synthesis.rst`_
synth-4          ede153e  synthesis         \-       \-        \-       \-       \-    59,151, 7,153 um2   `trial_synthesis.rst`_
place-1          ede153e  placement         -111.9   -2944.7   -13.7    0        \-    59,151, 7,153 um2   `place_timing.rst`_
place-2          none     placement         -25.6    -80.7     -16.5    0        \-    50,743              `place_timing.rst`_
place-3          none     placement         -156.1   -1205.3   -13.3    \-       \-    55,017              `place_timing.rst`_
place-4          b0fb1f8  placement, scan   -45.8    -70.0     -14.2    \-       \-    50,228, 6,318 um2   `place_timing.rst`_
place-5          8b58e44  placement, scan   +7.5     0.0       -14.2    \-       \-    50,228, 6,318 um2   `place_timing.rst`_
place-6          8b58e44  placement, scan   +7.5     0.0       -14.2    0        \-    50,228, 6,318 um2   `place_trial.rst`_
route-1          52438fd  detailed route    +4.2     0.0       +5.0     0        0     59,176 after tree   `route_trial.rst`_
signoff-0        52b23d2  whole sign-off    +12.7    0.0       -8.4     \-       188   route-1 layout      `signoff_trial.rst`_
route-2          164996c  detailed route    +14.4    0.0       -19.9    0        0     13,035 um2 placed   `route_2.rst`_
signoff-2        164996c  whole sign-off    +10.3    0.0       -19.9    \-       12    route-2 layout      `route_2.rst`_
eco-1            187686e  ECO, full reroute +0.3     0.0       -8.7     \-       0     54,399 cells        `route_2.rst`_
signoff-1        187686e  whole sign-off    +0.27    0.0       -8.74    \-       0     eco-1 layout        `signoff_1.rst`_
eco-2            none     ECO trial         -16.2    -17.1     +3.5     \-       0     +3,146 cells        `route_2.rst`_
eco-t            none     ECO trial         \-       \-        \-       \-       \-     route-2 database    `eco_routing.rst`_
cts-3..11        none     clock tree        +0.5     0.0       -45.2    \-       \-    nine trials         `port_skew.rst`_
closing-1        c41e933  detailed route    +1.4     0.0       -1.7     0        0     54,699 cells        `eco_routing.rst`_
closing-1        a8eda1a  whole sign-off    +8.2     0.0       -0.19    \-       0     54,750 cells        `closing_1.rst`_
closing-2        e1c5c98  routing stage     -38.9    -738.8    -0.8     0        \-    50,412 synthesized  `closing_2.rst`_
closing-3        ff11c30  whole sign-off    +5.4     0.0       +8.9     0        0     54,663 cells        `closing_3.rst`_
closing-3        1e16a19  sign-off again    +5.4     0.0       +8.9     \-       0     closing-3 layout    `closing_3.rst`_
release-1        1e16a19  sign-off release  +5.4     0.0       +8.9     \-       0     closing-3 layout    `closing_3.rst`_
closing-4        1e16a19  whole sign-off    +5.4     0.0       +8.9     0        0     54,663 cells        `closing_3.rst`_
eco1-t1          none     ECO1 route trial  \-       \-        \-       \-       \-    1.0 final database  `eco1.rst`_
eco1-t2          none     ECO1 route trial  \-       \-        \-       \-       \-    1.0 final database  `eco1.rst`_
eco1-dev         3c10a71  ECO1 sign-off     +5.4     0.0       +8.9     \-       4     +722 cells          `eco1.rst`_
eco1-rec         a55b0bb  ECO1 sign-off     +6.4     0.0       +8.9     \-       0     +704 cells          `eco1.rst`_
closing-5        1e956d6  whole sign-off    +5.4     0.0       +8.9     0        0     54,663 cells        `eco1.rst`_
closing-5        a786530  ECO1 sign-off     +6.4     0.0       +8.9     \-       0     +704 cells          `eco1.rst`_
release-2        a786530  ECO1 release      +6.4     0.0       +8.9     \-       0     closing-5 ECO1      `eco1.rst`_
closing-5        7c5e004  both sign-offs    +6.4     0.0       +8.9     \-       0     closing-5 layouts   `eco1.rst`_
lanes8-synth-1   2e0020b  synthesis         \-       \-        \-       \-       \-    82,623, 10,069 um2  `lanes8_synthesis.rst`_
lanes8-place-1   2e0020b  placement, scan   -54.6    -221.9    -11.8    0        \-    82,623, 10,069 um2  `lanes8_placement.rst`_
lanes8-place-d70 none     placement, scan   -50.8    -238.9    -12.1    \-       \-    density 0.70        `lanes8_placement.rst`_
lanes8-place-d80 none     placement, scan   -87.3    -495.2    -10.8    \-       \-    density 0.80        `lanes8_placement.rst`_
lanes8-place-w50 none     placement, scan   +20.1    0.0       -13.6    0        \-    west band 50.652 um `lanes8_placement.rst`_
lanes8-place-w40 none     placement, scan   +23.8    0.0       -14.1    0        \-    west band 40 um     `lanes8_placement.rst`_
lanes8-place-4   eb891d8  placement, scan   +23.8    0.0       -14.1    0        \-    82,623, 10,069 um2  `lanes8_placement.rst`_
lanes8-pass-1    eb891d8  first full pass   +12.0    0.0       +5.5     0        0     86,624 cells        `lanes8_first_pass.rst`_
lanes8-signoff-1 1b0f5df  whole sign-off    +25.0    0.0       -2.1     \-       0     86,624 cells        `lanes8_first_pass.rst`_
signoff-all-1    ade0541  three sign-offs   +25.0    0.0       -2.1     \-       0     2.0 figures shown   `lanes8_first_pass.rst`_
lanes8-hold-1    7f8f244  hold stage        \-       \-        +0.48    \-       \-    2 flavour changes   `lanes8_hold.rst`_
lanes8-signoff-2 8aa9aea  whole sign-off    +25.0    0.0       +0.48    \-       0     86,624 cells        `lanes8_hold.rst`_
lanes8-signoff-3 dbe355e  whole sign-off    +25.0    0.0       +0.48    \-       0     86,624 cells        `lanes8_hold.rst`_
lanes8-release-1 080e1d2  release sign-off  +25.0    0.0       +0.48    \-       0     86,624 cells        `lanes8_hold.rst`_
signoff-all-2    25fe356  clean, 3 levels   +24.95   0.0       -2.08    \-       0     2.0 figures shown   `clean_build.rst`_
lanes8-signoff-4 65cabda  2.0 from ECO on   +24.95   0.0       +0.48    \-       0     86,624 cells        `clean_build.rst`_
faults-l8-2      32c21d8  faults, 2.0       \-       \-        \-       \-       \-    17 of 17 caught     `release_2_0.rst`_
lanes8-hold-3    78d3d92  hold stage        \-       \-        +2.63    \-       \-    3 flavour changes   `release_2_0.rst`_
lanes8-hold-5    291098e  hold stage        \-       \-        +3.62    \-       \-    4 flavour changes   `release_2_0.rst`_
lanes8-release-2 291098e  release sign-off  +24.95   0.0       +3.62    \-       0     86,624 cells        `release_2_0.rst`_
signoff-all-3    291098e  clean, 3 levels   +24.95   0.0       +3.62    \-       0     2.0 figures shown   `release_2_0.rst`_
cdc-d15-old      1510ae3  crossing tb       \-       \-        \-       \-       \-    108 of 108 failed   `settings_crossing.rst`_
cdc-d15          45bd16f  crossing tb       \-       \-        \-       \-       \-    108 of 108 passed   `settings_crossing.rst`_
signoff-all-4    901b900  placement         -302.9   -9990.0   -11.9    \-       \-    stopped, SDC        `settings_crossing.rst`_
faults-d15       f967d48  faults, 1.x, 2.0  \-       \-        \-       \-       \-    13 and 18 caught    `settings_crossing.rst`_
signoff-all-5    a47e754  clean, 1.x        +6.24    0.0       +5.74    \-       0     50,242 cells        `settings_crossing.rst`_
signoff-all-5    a47e754  ECO1 on 1.0.1     +6.24    0.0       +5.17    \-       0     50,257 cells        `settings_crossing.rst`_
lanes8-run-6     a88c6fa  2.0.1, from route +4.82    0.0       +3.86    \-       0     82,611 cells        `settings_crossing.rst`_
cdc-d15b-old     a88c6fa  crossing tb       \-       \-        \-       \-       \-    108 of 108 failed   `second_core_reset.rst`_
cdc-d15b         8487268  crossing tb       \-       \-        \-       \-       \-    108 of 108 passed   `second_core_reset.rst`_
faults-d15b      83e18dd  faults, 3 levels  \-       \-        \-       \-       \-    13, 1 and 18 caught `second_core_reset.rst`_
signoff-all-6    8487268  clean, 1.x, ECO   -158.5   -13783.2  -52.5    \-       \-    50,370 synthesized  `second_core_reset.rst`_
signoff-all-6    8487268  2.0, hold stage   +7.6     0.0       +5.26    \-       \-    82,737 synthesized  `second_core_reset.rst`_
cts-trial-1      8f3dbf3  clock tree        -175.9   -5505.9   -116.6   \-       \-    1.0.2 placement     `second_core_reset.rst`_
cts-diag-1       8487268  clock tree rounds \-       \-        \-       \-       \-    41 moves onto gates `second_core_reset.rst`_
cts-diag-2       8f3dbf3  clock tree rounds \-       \-        \-       \-       \-    1.0.1 and 1.0.2     `second_core_reset.rst`_
cts-trial-2      d8d3612  clock tree rounds \-       \-        \-       \-       \-    1.0.2 and 2.0.2     `second_core_reset.rst`_
signoff-all-7    d8d3612  clean, 1.0.2      +11.54   0.0       +6.08    \-       0     50,362 cells        `second_core_reset.rst`_
signoff-all-7    d8d3612  ECO1 on 1.0.2     +11.54   0.0       +6.08    \-       0     50,308 cells        `second_core_reset.rst`_
signoff-all-7    d8d3612  2.0.2             -9.04    -9.04     +5.26    \-       0     82,729 cells        `second_core_reset.rst`_
refprobe-1       41592ae  signoff-all-7 dbs -8.80    -8.80     +5.2     \-       \-    2.0.2 final stage   `second_core_reset.rst`_
signoff-all-8    4269098  clean, 1.0.2      +2.20    0.0       +6.22    \-       0     50,362 cells        `second_core_reset.rst`_
signoff-all-8    4269098  ECO1 on 1.0.2     \-       \-        \-       \-       \-    not built           `second_core_reset.rst`_
signoff-all-8    4269098  2.0.2             +8.44    0.0       -8.21    \-       0     82,729 cells        `second_core_reset.rst`_
l8-trial-1       ac6df14  2.0.2 from ECO    +0.7     0.0       +6.0     \-       \-    signoff-all-8 dbs   `second_core_reset.rst`_
e1-trial-1       3aece48  ECO1 rounds       \-       \-        \-       \-       \-    stopped, round 3    `second_core_reset.rst`_
fp-gds-1         ecc55a1  floorplans, GDS   \-       \-        \-       \-       \-    16 V8 cuts out      `layout_rules.rst`_
fp-gds-2         7f692f4  floorplans, GDS   \-       \-        \-       \-       \-    no V8 cut out       `layout_rules.rst`_
gcd-stock        none     stock gcd, GDS    \-       \-        \-       \-       \-    M1 82, M3 8 gaps    `layout_rules.rst`_
gcd-eol          none     stock gcd, GDS    \-       \-        \-       \-       \-    M1 16 gaps          `layout_rules.rst`_
gcd-eol-vip      none     stock gcd, GDS    \-       \-        \-       \-       \-    no gap              `layout_rules.rst`_
pin-access-1     none     pin access        \-       \-        \-       \-       \-    0 of 171,715 bare   `layout_rules.rst`_
route-gds-1      15d4e1a  1.0 route, GDS    -8.2     -8.2      -5.3     \-       0     no gap, no cut out  `layout_rules.rst`_
signoff-all-9    15d4e1a  clean, 1.0.2      +8.3     0.0       +6.3     \-       0     50,362 cells        `layout_rules.rst`_
signoff-all-9    15d4e1a  ECO1 on 1.0.2     \-       \-        \-       \-       \-    stopped, placement  `layout_rules.rst`_
signoff-all-9    15d4e1a  2.0.2             \-       \-        \-       \-       \-    stopped, ECO route  `layout_rules.rst`_
power-probe-1    none     stock gcd, power  \-       \-        \-       \-       \-    no wire annotated   `layout_signoff.rst`_
signoff-all-10   02e0966  1.0.2, ECO stage  +5.4     \-        +6.3     \-       \-    stopped, sign-off   `layout_signoff.rst`_
signoff-all-10   02e0966  ECO1 on 1.0.2     +7.2     \-        +6.3     \-       0     stopped, views      `layout_signoff.rst`_
signoff-all-10   02e0966  2.0.2             \-       \-        \-       \-       \-    stopped, final      `layout_signoff.rst`_
signoff-all-11   dd0c70e  clean, 1.0.2      +8.3     0.0       +6.3     \-       0     50,362 cells        `layout_signoff.rst`_
signoff-all-11   dd0c70e  ECO1 on 1.0.2     +8.3     0.0       +6.3     \-       0     50,308 cells        `layout_signoff.rst`_
signoff-all-11   dd0c70e  2.0.2             +1.4     0.0       +6.9     \-       0     82,729 cells        `layout_signoff.rst`_
signoff-all-11   ecae8ab  resumed, 3 levels \-       \-        \-       \-       \-    power, sign-off     `layout_signoff.rst`_
================ ======== ================= ======== ========= ======== ======== ===== =================== ===========================

From route-2 on, slack is on extracted wires: the stage's own extraction for
route-2 and eco-1, sign-off's for the sign-off runs, whose worst setup is over
every corner and mode (SS here) and whose hold is at FF. DRC is the router's
violation count for routing runs, and for sign-off runs the markers in rules
that stock blocks keep clean, on the 52 of 260 windows that the deck drew.
Signoff-0 and signoff-2 ran by hand on the layout of the run before them, as
trials; signoff-1 is the whole run of the final layout.

Runs marked "none" used intermediate RTL that was not committed. Place-5 ran the
scan flow of commit 8b58e44 before its constraints named only the synchronizers'
D pins, and place-6 is the same flow as committed. Route-1 gives timing at global
route after repair, on estimated wires, and the router's own violation count. It
stopped at filler placement before writing its database.

.. _trial_synthesis.rst: trial_synthesis.rst
.. _lanes8_synthesis.rst: lanes8_synthesis.rst
.. _lanes8_placement.rst: lanes8_placement.rst
.. _lanes8_first_pass.rst: lanes8_first_pass.rst
.. _lanes8_hold.rst: lanes8_hold.rst
.. _clean_build.rst: clean_build.rst
.. _release_2_0.rst: release_2_0.rst
.. _settings_crossing.rst: settings_crossing.rst
.. _second_core_reset.rst: second_core_reset.rst
.. _layout_rules.rst: layout_rules.rst
.. _layout_signoff.rst: layout_signoff.rst
.. _place_timing.rst: place_timing.rst
.. _place_trial.rst: place_trial.rst
.. _route_trial.rst: route_trial.rst
.. _signoff_trial.rst: signoff_trial.rst
.. _route_2.rst: route_2.rst
.. _signoff_1.rst: signoff_1.rst
.. _eco_routing.rst: eco_routing.rst
.. _port_skew.rst: port_skew.rst

Eco-t is an ECO that routes only the touched nets (a scratch version of the
stage), tried by hand on the route-2 database and stopped at 30% of the
router's first pass, at 531,324 violations. Cts-3 to cts-11 are nine runs of the
clock tree stage while its bank and port register passes were written, on the
placement of commit cabd320; none was committed as run, their slack columns give
the worst of the nine, and their findings are in `port_skew.rst`_,
`sram_hold.rst`_ and `clock_estimates.rst`_. Closing-1 is ``make signoff
NUM_CORES=8`` from a clean checkout of c41e933; its first row gives its routing
stage's own extraction, its second the sign-off run of its final stage redone at
a8eda1a. Closing-2 stopped in the routing stage (EST-0104); its row gives the
global route after the balancing, before repair. Closing-3 is the closing run,
from a clean checkout of ff11c30, and its second row the sign-off command run
again in the same checkout at 1e16a19, which only removes four pending rows;
release-1 is ``signoff run --release`` on that result. Closing-4 is the whole
clean run at 1e16a19, with the same databases as closing-3.

Eco1-t1 and eco1-t2 are the first two attempts at routing only ECO1's changed
nets, stopped in the router's first pass (``eco1.rst``). Eco1-dev is the first
ECO1 layout on the closing-5 1.0 database, whose sign-off failed on spares
under 1.0 wires; eco1-rec is the layout of the flow of a55b0bb on the same
database, built and signed off by hand in the working folder before closing-5. Closing-5 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
from a clean checkout of 1e956d6 with an empty ``build/``, which rebuilt
release 1.0 with the final database of closing-3 and closing-4; its second row
is ``make signoff`` in the same checkout updated to a786530, which found every
1.0 stage up to date, signed 1.0 off again and built and signed off ECO1.
Release-2 is ``signoff run signoff/eauze_das_eco1.toml --release`` on that ECO1
layout. The last closing-5 row is ``make signoff NUM_CORES=8`` without
``--record`` in the same checkout at 7c5e004, with every stage of both levels
up to date; its slack column is ECO1's, and 1.0's stayed at +5.4 ps.

.. _eco1.rst: eco1.rst
.. _closing_1.rst: closing_1.rst
.. _closing_2.rst: closing_2.rst
.. _closing_3.rst: closing_3.rst

.. _sram_hold.rst: sram_hold.rst
.. _clock_estimates.rst: clock_estimates.rst

Cdc-d15-old is ``make cdc-sim`` with the ``command_reset`` test on the
crossing RTL of 1510ae3, and cdc-d15 the same on 901b900. Signoff-all-4 is
``make signoff`` from a clean checkout of 901b900, stopped after placement; its
row is that placement, whose worst path ran from the new ``held_answer``
without a crossing exception. Signoff-all-5 is ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from a clean checkout of a47e754 with an empty
``build/``. It built and signed off releases 1.0.1 and 1.1.1. Its 2.0 chain
stopped in the route stage on a fault of that stage's script, and the chain
was stopped by hand. Lanes8-run-6 is ``make lanes8-signoff
SIGNOFF_ARGS=--record`` from a clean checkout of a88c6fa, which mends that
script, given signoff-all-5's derivative stages up to the clock tree, whose
inputs are unchanged (each stage was found up to date). Its first detailed
route ran beside the 1.0.1 ECO stage's after the lock that makes them take
turns was released by hand, which changes no result.

Cdc-d15b-old is ``make cdc-sim`` with the testbench of 8487268, whose
``second_core_reset`` test is new, on the crossing RTL of a88c6fa, and cdc-d15b
the same on the RTL of 8487268. Faults-d15b is ``signoff run --only
lock,design,bench,faults`` at each level in the working copy of 83e18dd, whose
design 8487268 keeps.
Signoff-all-6 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean checkout of 8487268 with an empty ``build/``. Its first row is the 1.x
ECO stage, after which the chain was stopped by hand during its own checks;
its second row is the 2.0 chain's hold stage; that chain was stopped by hand
in its views stage. Cts-trial-1 is the clock tree stage of 8f3dbf3 alone on
signoff-all-6's placed 1.0.2 database, with slack before its timing repair.
Cts-diag-1 is the clock tree stage of 8487268 stopped after its balancing
rounds on signoff-all-6's placed 1.0.2 database, cts-diag-2 that of 8f3dbf3 on
the placed 1.0.1 and 1.0.2 databases of signoff-all-5 and signoff-all-6, and cts-trial-2 the stage of d8d3612 stopped before its bank
clocks, on both placed databases of signoff-all-6; none times the result.
Signoff-all-7 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean checkout of d8d3612 with an empty ``build/``; its rows are sign-off's
figures at each level.
Refprobe-1 is short OpenROAD sessions on signoff-all-7's databases: the order
of constraints and parasitics, and power by instance at idle; its row is the
final stage of 41592ae on the eight-lane ECO database. Signoff-all-8 is ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of 4269098
with an empty ``build/``; its rows are sign-off's figures. L8-trial-1 is
``make lanes8-final`` and ``lanes8-signoff`` at ac6df14 on copies of
signoff-all-8's eight-lane databases, from the ECO stage on, and e1-trial-1
``make eco1-final`` and ``eco1-signoff`` at 3aece48 on copies of its 1.0.2
databases, from the ECO1 routing rounds on; its run at ff2027d raced an
earlier make in the same folder and is not used.

Fp-gds-1 and fp-gds-2 are the floorplan databases of both levels at ecc55a1
and 7f692f4, streamed to GDS and read by the cut rule of
``scripts/check_gds_rules.py``. Gcd-stock, gcd-eol and gcd-eol-vip are the
flow's stock ``gcd`` design on this kit, routed with the flow's defaults at 4
threads, with the kit's technology LEF, with the end-of-line copy of 15d4e1a,
and with that copy and V1 pads inside the pins; their rows give the check's
short-edge gaps. Pin-access-1 is ``pin_access`` with that copy and via in pin
on the placed 1.0 database of a ``make signoff`` from a clean checkout of
7f692f4, which was stopped after placement when 15d4e1a took its place.
Route-gds-1 is the route stage's 1.0 database of signoff-all-9, written as
DEF and streamed by ``scripts/stream_gds.py`` outside the run; its slack is the
route stage's own, before the ECO stage.
Signoff-all-9 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean checkout of 15d4e1a with an empty ``build/``, stopped when its session
ended; its 1.0.2 row is sign-off's figures. Power-probe-1 is the flow's stock
``gcd``, routed by the flow's defaults at 4 threads, timed at TT with and
without its SPEF after ``extract_parasitics``.
Signoff-all-10 is the same from a clean checkout of 02e0966, stopped when its
session ended, and its slack is that of the ECO stages' own timing.
Signoff-all-11 is the same from a clean checkout of dd0c70e, resumed in its
clone at ecae8ab, where only the power targets and the sign-off commands ran
again; its rows are sign-off's figures.

The project's own checks of utilization, Vt mix, gating share, port register
skew, clock slew and idle and partial power on the placed and clock-tree
databases are in `target_checks.rst`_.

.. _target_checks.rst: target_checks.rst
