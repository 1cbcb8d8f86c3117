# Eauze-DAS

Eauze-DAS is the temporal deformable attention sampler of a driver-assist BEV
perception engine. For each query-head it bilinearly samples a 16 x 16 pixel,
32-channel INT8 window of the current BEV map at four points and of the
previous map at four ego-motion-warped points, and returns the
attention-weighted sum as 32 INT16 channels in four 128-bit beats. Each grade
is one flat ASAP7 hard macro with eight `fakeram_256x64` SRAMs, clocked at
1.06 GHz (943 ps) and closed at SS (0.63 V, 100 C) with 5% OCV, hold also at
TT and FF.

Release 2.0, `eauze_das_lanes8`, is the current grade: the release 1.1
function at eight lanes, one query-head every 16 cycles, on a die of 226.152 x
144.720 um. Releases 1.0 and 1.1 (`eauze_das`, `eauze_das_eco1`) are the
four-lane grade it derives from, one query-head every 32 cycles on 198.396 x
127.440 um; 1.1 changes one counting rule of 1.0 as an ECO on its layout.
Releases 1.0.2, 1.1.2 and 2.0.2 are the same three levels with the settings
crossing mended (Eauze-DAS design review, D15): after both resets the core
takes the reset set first, also when a second core reset comes, with the
configuration reset, while the first one's settings are on their way. Each is
laid out anew. The earlier releases 1.0.1, 1.1.1 and 2.0.1 (the design of
`a88c6fa`) still let the core take a pre-reset set in that case.

![release 2.0.2 layout](runs/release_2_0_2_layout.jpg)

## Targets and results

| Target | Goal | 1.0.2 | 1.1.2 | 2.0.2 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 | PASS, 30 | FAIL, setup |
| Bench, gate simulation | twelve runs pass | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 |
| Equivalence to synthesis and RTL | proved | pass | pass | pass |
| Faults caught | every one | 13 of 13 | 1 of 1 (its own) | 18 of 18 |
| Mutants, all / control | 85% / 70% | 96.7% / 100% | 96.7% / 100% | 96.7% / 100% |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| Cycles per head; first beat | 32 (2.0: 16); 20 | 32; 20 | 32; 20 | 16; 16 |
| Die area | 25,284 um2 (2.0: 32,729) | 25,283.6 um2 | 25,283.6 um2 | 32,728.7 um2 |
| Setup, SS / TT / FF | no violation | +11.5 / +100.1 / +144.4 ps | +11.5 / +100.1 / +144.4 ps | -9.0 / +93.8 / +147.7 ps |
| Hold, SS / TT / FF | no violation | +15.1 / +11.0 / +6.1 ps | +15.1 / +11.0 / +6.1 ps | +7.4 / +11.6 / +5.3 ps |
| Port register skew, SS / TT / FF | 47.15 ps | 23.7 / 18.0 / 18.8 ps | 23.7 / 18.0 / 18.8 ps | 16.9 / 19.6 / 24.0 ps |
| Clock-pin slew at TT | 60 ps | 24.8 ps | 24.8 ps | 27.6 ps |
| DRC, LVS, opens, shorts | clean | clean | clean | clean |
| Static IR drop, VDD / VSS | 3% | 0.64% / 0.82% (est.) | 0.64% / 0.82% (est.) | 0.71% / 1.34% (est.) |
| Power at TT, workload | none | 64.8 mW (est.) | 64.8 mW (est.) | 71.5 mW, 48.0 of it SRAM (est.) |
| Idle; one descriptor per 64 cycles | 15%; 45% of full | 15.01%, open; 57.4%, open | 15.01%, open; 57.4%, open | 9.0%; 31.8% |
| Scan shift, reset, operand hold | pass | pass | pass | pass |
| Utilization, floorplan / final | 53% | 53.01% / 57.69% | 58.02% final | 52.95% / 56.76% |
| Gated flops; SLVT share | 90%; 25% | 94.99%; 0.93% | 93.54%; 0.92% | 95.95%; 0.22% |
| Standard cells, synthesized / final | about 50,000 | 50,362 / 54,863 | 50,308 / 55,594 | 82,729 / 86,648 |

All figures come from run signoff-all-7: `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of `d8d3612` with an empty
`build/`, the locked folder beside it and an empty HOME. Sign-off's own
figures are in `runs/signoff.csv`, the own checks' in its logs under
`build/targets/`. Estimates rest on the SRAM's typical-only Liberty.
[Settings crossing after a second core reset](runs/second_core_reset.rst)
records the fix, the clock tree work and this run.

## Closed and open

Releases 1.0.2, 1.1.2 and 2.0.2 are the design of `d8d3612`, and run
signoff-all-7 built and judged all three from one clean checkout. None of the
three is signed off. `41592ae` changes the flow at every level (see Open), and
no layout of that flow has been judged yet.

Releases 1.0.2 and 1.1.2 pass every check of the sign-off command
(`SIGNOFF PASS eauze_das: 29 passed`, `SIGNOFF PASS eauze_das_eco1: 30
passed`) but miss two power targets of their own checks. One descriptor per
64 cycles draws 57.4% of full-load standard-cell power against 45%, which
four lanes cannot meet (it is half their full rate), and idle draws 15.01%
against at most 15%. `partial_power` stays listed in `signoff/pending`. The
locked pending list takes no new rows, so the idle miss is not listed, and
`make signoff` fails on it at this layout.

Release 2.0.2 fails the sign-off command's setup check by 9.0 ps at SS, on one
endpoint, from `desc_valid` to `u_intake.desc_ready_reg/D` through a hold
buffer (HB4xp67) that the ECO stage put there. The ECO stage read +7.6 ps on
that path, and the hold stage, with FF alone, +5.26 ps of hold. Its own checks
all passed (idle 9.0%, one descriptor per 64 cycles 31.8%).

The earlier releases 1.0 (`1e16a19`), 1.1 (`a786530`) and 2.0 (the design of
`291098e`) carry the crossing fault of D15 after both resets, and 1.0.1, 1.1.1
and 2.0.1 (the design of `a88c6fa`, which signoff-all-5 and lanes8-run-6
signed off) the case of a second core reset. Their records stay in `runs/`.

The RTL of `83e18dd` mends the second-reset case: a core without settings
loads only a request that its synchronizer raises 15 `clk_core` cycles or more
after its reset ended, so it takes no set from before a configuration reset
that follows its own within 8 ns, whatever core resets came before. The
crossing testbench's `second_core_reset` fails on the RTL of `a88c6fa` (108 of
108 runs) and passes on the new RTL, and the faults check catches the wait
taken out at 1.x and at eight lanes. The first layout of that RTL
(signoff-all-6) did not close at 1.x, because the clock tree stage's balancing
hung leaf buffers on the outputs of weak clock gates. Since `d8d3612` no
balancing move lands on a clock gate's output, and 1.0.2's tree came out with
48.2 ps of skew at SS, against 95.9 ps for 1.0.1
([Settings crossing after a second core reset](runs/second_core_reset.rst)).

Open:
- Release 2.0.2's setup miss on `desc_valid` (9.0 ps at SS). Every stage
  after the clock tree read its constraints before any parasitics, so the
  register that the port delays count from was chosen on unwired timing, one
  16.6 ps earlier at SS than sign-off's choice on extracted wires, and the ECO
  stage read +7.6 ps where sign-off read -9.0 ps. Since `41592ae` each of
  those stages reads them after its first parasitics; the final stage then
  reads -8.80 ps on signoff-all-7's eight-lane database (run refprobe-1).
- The idle target at both 1.x releases (15.01%, not listed) and
  `partial_power` (57.4%, listed). Since `41592ae` the clock tree stage takes
  out the clock buffers that its balancing left without loads; on 1.0.2's
  layout 17 such buffers drew 0.146 mW at idle (run refprobe-1).
- One `make signoff` from a clean checkout of the flow of `41592ae` over all
  three levels has not finished.
- The 1.x tree's mean insertion delay rose to 376.7 ps at SS on the routed
  layout (333.8 ps at 1.0.1), and with it the idle clock power.
- CI takes longer than its 20-minute aim: 1,703 s at `bcc9f7f` (ci-11) and
  1,812 s on an idle machine at `a6f3da5` (ci-10). Later commits change no
  file that CI's targets run; the Makefile changed only in `make signoff`.
- Flat timing of a top and a top power grid against the abstract are not run.
- ECO1's routed database is not reproducible byte for byte: `flow/eco1.tcl`
  sorts the nets to route by object handle, so their wires are replayed in
  another order. Its sign-off figures are equal.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS signs a level off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, ImageMagick's
`convert`, GNU make and Python 3 with pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, and run-time copies go under `build/`.

- `make test` runs the model tests and the bench at four lanes.
- `make ci`, which `.ci/run` runs, checks every level side by side: lock,
  design, bench and faults at 1.0 and 1.1, with the reset and crossing
  testbenches, and `signoff run --early` on each one's synthesized netlist,
  where taps are not judged; lock, design, bench, coverage, mutants and
  faults at 2.0, its reset simulation, the flow through placement, scan shift
  and `signoff run --early` on the placed database.
- `make signoff` builds all three levels through GDS and views, runs the own
  checks and the sign-off command at each (`SIGNOFF_ARGS=--record` writes
  `runs/signoff.csv`). The 1.x chain runs at 8 threads beside 2.0 at 7, and
  only their detailed routes take turns. It fails on any failure but a miss
  that `signoff/pending` lists, which it prints as open.
- Each level also builds alone: `make views` (1.0, `build/flow/`), `make
  eco1-views` (1.1, `build/eco1/`, on a 1.0 database) and `make lanes8-views`
  (2.0, `build/lanes8/flow/`); `make signoff-release1`, `eco1-signoff` and
  `lanes8-signoff` add the own checks and the sign-off command.
- The own checks are `make design-targets`, `clock-targets`, `power-targets`,
  `scan-sim`, `reset-sim`, `cdc-sim` and `operand-hold`.

A stage runs again only when the content of its inputs or its settings
changes, and the thread count is one of them. CI passed at `bcc9f7f` in
1,703 s with the locked folder beside a clean clone and an empty HOME (ci-11),
and at `a6f3da5` in 1,812 s on an otherwise idle machine (ci-10). From an empty `build/`, `make signoff` at `d8d3612` built and judged all
three levels in 4 h 54 min, largest process 23.3 GB, and exited with status 2
(signoff-all-7). The block's use at a top is in
[Eauze-DAS integration](doc/integration.rst), its function in the
[specification](doc/specification.rst) and [interface](doc/interface.rst), and
every run in [Runs](runs/runs.rst).

## Known weaknesses

The run records and the design review give each in full.
- One mutant survives at every level (the reset value of `u_intake.point_first`).
- The four reset synchronizer flops are not in the scan chains.
- Sign-off's DRC draws 52 of 260 windows at 1.0.
- The ECO stages route every net again (70 minutes of detailed routing at 2.0.1).
- ECO1's routing rests on the checker, since the router ignores held shapes.
- No ECO1 spare group lies between the bank rows at 1.1.1, so a change there routes up to 36 um.
- The ECO1 patch is found by random simulation, and `equiv` is its proof.
- After database edits, routing must estimate from placement (EST-0104).
- Hold at FF (+6.1 ps at 1.0.2 and 1.1.2, +5.3 ps at 2.0.2) has a small margin, and 2.0.2 misses setup at SS by 9.0 ps.
- The clock tree stage judges each balancing move on the arrivals from before its round, so moves onto one net add up (eight u_fuse entry gates onto one buffer at 1.0.2).
- Chains stitched by leaf carry more wire than chains stitched by location.
- Equivalence holds `scan_en` and `test_mode` at 0.
- Release 1.x's stages judge hold with both corners loaded; only 2.0's hold stage judges FF alone.
- The hold stage's shift-mode session times no D-pin path (the kit's SE condition), so those are judged in the functional mode.
- Each ps of hold on `desc_valid` costs 3 to 9 ps of setup at SS, since that path is also the setup path.
- An eight-lane RTL change in a shared file moves the 1.0 netlist's checksum (review D11).
