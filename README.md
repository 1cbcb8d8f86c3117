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
| Sign-off verdict | SIGNOFF PASS | PASS, 29 | FAIL, not built | FAIL, hold |
| Bench, gate simulation | twelve runs pass | 16 of 16; 24 of 24 | 16 of 16; not built | 16 of 16; 24 of 24 |
| Equivalence to synthesis and RTL | proved | pass | not built | pass |
| Faults caught | every one | 13 of 13 | 1 of 1 (its own) | 18 of 18 |
| Mutants, all / control | 85% / 70% | 96.7% / 100% | 96.7% / 100% | 96.7% / 100% |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| Cycles per head; first beat | 32 (2.0: 16); 20 | 32; 20 | 32; 20 | 16; 16 |
| Die area | 25,284 um2 (2.0: 32,729) | 25,283.6 um2 | not built | 32,728.7 um2 |
| Setup, SS / TT / FF | no violation | +2.2 / +96.8 / +138.9 ps | not built | +8.4 / +99.1 / +147.8 ps |
| Hold, SS / TT / FF | no violation | +15.1 / +13.4 / +6.2 ps | not built | +11.2 / +8.3 / -8.2 ps |
| Port register skew, SS / TT / FF | 47.15 ps | 24.8 / 19.4 / 21.4 ps | not built | 16.5 / 17.7 / 22.0 ps |
| Clock-pin slew | 60 ps | 25.1 ps | not built | 27.5 ps |
| DRC, LVS, opens, shorts | clean | sign-off clean; short-edge gaps not measured | not built | sign-off clean; 16 V8 cuts outside M8, gaps not measured |
| Static IR drop, VDD / VSS | 3% | 0.59% / 0.82% (est.) | not built | 0.71% / 1.34% (est.) |
| Power at TT, workload | none | 64.6 mW, 48.1 of it SRAM (est.) | not built | 71.3 mW, 48.0 of it SRAM (est.) |
| Idle; one descriptor per 64 cycles | 15%; 45% of full | 14.2%; 57.0%, open | not built | 8.7%; 31.6% |
| Scan shift, reset, operand hold | pass | pass | reset pass; others not built | pass |
| Utilization, floorplan / final | 53% | 53.01% / 57.68% | not built | 52.95% / 56.72% |
| Gated flops; SLVT share | 90%; 25% | 94.99%; 0.73% | not built | 95.95%; 0.19% |
| Standard cells, synthesized / final | about 50,000 | 50,362 / 54,890 | 50,308 / not built | 82,729 / 86,591 |

All figures come from run signoff-all-8: `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of `4269098` with an empty
`build/`, the locked folder beside it and an empty HOME. Sign-off's own
figures are in `runs/signoff.csv`, the own checks' in its logs under
`build/targets/`. Estimates rest on the SRAM's typical-only Liberty.
[Settings crossing after a second core reset](runs/second_core_reset.rst)
records the fix, the clock tree and flow work and these runs.

## Closed and open

Release 1.0.2 is signed off by run signoff-all-9 at `15d4e1a`: `SIGNOFF PASS
eauze_das: 29 passed`, setup +8.3 ps at SS, hold +6.3 ps at FF, IR drop 0.82%
(est.), drc 0 markers, and `make gds-rules` on its whole final GDS passed (no
cut outside its metals, no short-edge gap). Its own checks passed but
`partial_power` (57.0%, listed); idle drew 14.2%. The table below still gives
signoff-all-8. Releases 1.1.2 and 2.0.2 are not signed off: their chains of
signoff-all-9 were still running (ECO1 placement, 2.0's ECO stage). Commit `15d4e1a`
carries the second-reset mend (the RTL of `83e18dd`), the floorplan that keeps
the banks' grid halo off the core ring (`aecff57`), the routing rules that
keep short-edge gaps (a run-time technology LEF with 25 nm end-of-line
spacing on M1 to M3, and V1 pads inside the pins they land on), the ECO
stage's second hold pass (`ac6df14`) and ECO1's routing rounds that route a
held signal net again with the patch net that it meets (`3aece48`,
`ff2027d`). Run signoff-all-9, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of `15d4e1a`, lays out all three
levels with them.
Its 1.0 route stage ended with no router marker, and that database, streamed
to GDS outside the run, holds no cut outside its metals and no short-edge gap
(route-gds-1). With the new rules, detailed routing took 7,948 s at 1.0.

The table gives the last complete run, signoff-all-8 at `4269098`, whose
layouts predate those changes. Only 1.0.2 passed the sign-off command there
(`SIGNOFF PASS eauze_das: 29 passed`); one descriptor per 64 cycles drew 57.0%
of full-load power against 45%, which four lanes cannot meet, since that is
half their full rate (`partial_power`, listed). ECO1 left one routing marker
on M2 after four rounds, so 1.1.2 was not built, and 2.0.2 missed hold by 8.2
ps at FF from `desc_valid` to `u_intake.desc_ready_reg/D`.

Whole-die rules of the delivered releases. Releases 2.0 (`291098e`) and 2.0.1
(`a88c6fa`), like signoff-all-8's 2.0.2, carry 16 V8 cuts that stick out of
the M8 core ring, at x = 62.671 um, y = 2.84 to 3.64 um and 141.08 to 141.88
um (the kit's V8.AUX.1): their floorplan scripts equal those of `ecc55a1`,
whose eight-lane floorplan holds them, and no later stage draws on M8 or M9.
The floorplan of releases 1.0, 1.1, 1.0.1 and 1.1.1 holds no cut outside its
metals. No delivered release was measured for short-edge gaps. The flow's
stock `gcd`, routed with the kit's LEF, had 82 on M1 and 8 on M3, so the
releases routed with that LEF probably carry them too
([Cuts and short-edge gaps over the whole die](runs/layout_rules.rst)).
Sign-off's DRC passed on all of them, because it samples 10 um windows of a
die this large and its deck flags a short edge only against another short
edge. `make gds-rules` now judges both rules over each level's whole GDS, and
the fault of the command stays listed (`gds_rules`).

The RTL of `83e18dd` mends the second-reset case: a core without settings
loads only a request that its synchronizer raises 15 `clk_core` cycles or more
after its reset ended, so it takes no set from before a configuration reset
that follows its own within 8 ns, whatever core resets came before. The
crossing testbench's `second_core_reset` fails on the RTL of `a88c6fa` (108 of
108 runs) and passes on the new RTL, and the faults check catches the wait
taken out at 1.x and at eight lanes
([Settings crossing after a second core reset](runs/second_core_reset.rst)).
The earlier releases 1.0 (`1e16a19`), 1.1 (`a786530`) and 2.0 carry the
crossing fault of D15 after both resets, and 1.0.1, 1.1.1 and 2.0.1 (the
design of `a88c6fa`, which signoff-all-5 and lanes8-run-6 signed off) the case
of a second core reset.

Open:
- Sign-off of 1.0.2, 1.1.2 and 2.0.2 from run signoff-all-9.
- `partial_power` at 1.x (listed).
- `gds_rules`: sign-off's DRC samples windows and misses short-edge gaps
  against long edges; `make gds-rules` stands in.
- The 1.x flow loads both corners in one session, and sign-off one, so their
  setup figures differ by a few ps.
- CI takes longer than its 20-minute aim (1,230 s at `7f692f4` on landing,
  1,812 s on an idle machine at `a6f3da5`).
- Flat timing of a top and a top power grid against the abstract are not run.
- ECO1's routed database is not reproducible byte for byte: `flow/eco1.tcl`
  sorts the nets to route by object handle, so their wires are replayed in
  another order. Its sign-off figures are equal.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS signs a level off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, ImageMagick's
`convert`, GNU make and Python 3 with pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, and run-time copies go under `build/`: the
Liberty files, unpacked, and the technology LEF with a 25 nm end-of-line
spacing on M1 to M3 (`scripts/tech_lef.py`), which every stage reads.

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
  `scan-sim`, `reset-sim`, `cdc-sim`, `operand-hold` and `gds-rules`. The
  last judges each level's whole final GDS for V1 to V8 cuts outside their
  metals and for short-edge gaps (`scripts/check_gds_rules.py`), which
  sign-off's sampled DRC windows can miss; `make gds-rules-test` runs it on
  three small layouts that `tests/gds_rules/run_tests.py` writes, one clean
  and two with faults.

A stage runs again only when the content of its inputs or its settings
changes, and the thread count is one of them. CI passed at `4269098` in
1,317 s with the locked folder beside a clean clone and an empty HOME (ci-12),
and at `a6f3da5` in 1,812 s on an otherwise idle machine (ci-10). From an
empty `build/`, `make signoff` at `4269098` built and judged all three levels
in 4 h 8 min, largest process 23.1 GB, and exited with status 2
(signoff-all-8). The block's use at a top is in
[Eauze-DAS integration](doc/integration.rst), its function in the
[specification](doc/specification.rst) and [interface](doc/interface.rst), and
every run in [Runs](runs/runs.rst).

## Known weaknesses

The run records and the design review give each in full.
- One mutant survives at every level (the reset value of `u_intake.point_first`).
- The four reset synchronizer flops are not in the scan chains.
- Sign-off's DRC draws 52 of 260 windows at 1.0, and its deck flags a short
  edge only against another short edge; `make gds-rules` stands in over the
  whole die for the cut and short-edge rules alone.
- The ECO stages route every net again, and with the short-edge rules one detailed route of 1.0 takes 2 h 12 min at 8 threads (signoff-all-9).
- ECO1's routing rests on the checker, since the router ignores held shapes.
- No ECO1 spare group lies between the bank rows at 1.1.1, so a change there routes up to 36 um.
- The ECO1 patch is found by random simulation, and `equiv` is its proof.
- After database edits, routing must estimate from placement (EST-0104).
- Hold at FF and setup at SS leave only a few ps at each level (see the table).
- The clock tree stage judges each balancing move on the arrivals from before its round, so moves onto one net add up (eight u_fuse entry gates onto one buffer at 1.0.2).
- Chains stitched by leaf carry more wire than chains stitched by location.
- Equivalence holds `scan_en` and `test_mode` at 0.
- Release 1.x's stages judge hold with both corners loaded; only 2.0's hold stage judges FF alone.
- The hold stage's shift-mode session times no D-pin path (the kit's SE condition), so those are judged in the functional mode.
- Each ps of hold on `desc_valid` costs 3 to 9 ps of setup at SS, since that path is also the setup path.
- An eight-lane RTL change in a shared file moves the 1.0 netlist's checksum (review D11).
