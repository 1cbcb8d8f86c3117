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
configuration reset, while the first one's settings are on their way.

![release 2.0.2 layout](runs/release_2_0_2_layout.jpg)

## Targets and results

| Target | Goal | 1.0.2 | 1.1.2 | 2.0.2 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 | PASS, 30 | PASS, 29 |
| Bench, gate simulation | twelve runs pass | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 |
| Equivalence to synthesis and RTL | proved | pass | pass | pass |
| Faults caught | every one | 13 of 13 | 1 of 1 (its own) | 18 of 18 |
| Mutants, all / control | 85% / 70% | 96.7% / 100% | 96.7% / 100% | 96.7% / 100% |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| Cycles per head; first beat | 32 (2.0: 16); 20 | 32; 20 | 32; 20 | 16; 16 |
| Die area | 25,284 um2 (2.0: 32,729) | 25,283.6 um2 | 25,283.6 um2 | 32,728.7 um2 |
| Setup, SS / TT / FF | no violation | +8.3 / +94.6 / +135.8 ps | +8.3 / +94.6 / +135.2 ps | +1.4 / +99.6 / +148.9 ps |
| Hold, SS / TT / FF | no violation | +20.2 / +14.6 / +6.3 ps | +20.2 / +14.6 / +6.3 ps | +19.1 / +12.3 / +6.9 ps |
| Port register skew, SS / TT / FF | 47.15 ps | 24.2 / 21.8 / 23.8 ps | 24.2 / 21.8 / 23.8 ps | 16.5 / 15.8 / 20.1 ps |
| Clock-pin slew | 60 ps | 25.3 ps | 25.3 ps | 27.2 ps |
| DRC, LVS, opens, shorts | clean | clean | clean | clean |
| Whole-die cuts and short-edge gaps | none | none | none | none |
| Static IR drop, VDD / VSS | 3% | 0.59% / 0.82% (est.) | 0.59% / 0.82% (est.) | 0.71% / 1.35% (est.) |
| Power at TT, workload | none | 64.6 mW, 48.1 of it SRAM (est.) | 64.6 mW, 48.1 of it SRAM (est.) | 71.3 mW, 48.0 of it SRAM (est.) |
| Idle; one descriptor per 64 cycles | 15%; 45% of full | 13.7%; 56.7%, open | 13.7%; 56.7%, open | 8.5%; 31.4% |
| Scan shift, reset, operand hold | pass | pass | pass | pass |
| Utilization, floorplan / final | 53% | 53.01% / 57.68% | 53.01% / 58.01% | 52.95% / 56.72% |
| Gated flops; SLVT share | 90%; 25% | 94.99%; 0.74% | 93.55%; 0.73% | 95.95%; 0.19% |
| Standard cells, synthesized / final | about 50,000 | 50,362 / 54,887 | 50,308 / 55,609 | 82,729 / 86,592 |

All figures come from run signoff-all-11: `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of `dd0c70e` with an empty
`build/`, the locked folder beside it and an empty HOME, resumed at `ecae8ab`
after a fault of the power script. Sign-off's own figures are in
`runs/signoff.csv`. The own checks write their logs under `build/targets/`,
and the activity behind each power figure lands beside them
(`build/targets/final/power/`, `eco1/final/power/` and `lanes8/final/power/`,
one `RUN.saif` for each bench run). Idle and partial load are the standard
cells' power at TT on the final stage's extracted wires. Sign-off's DRC
samples windows, so the whole final GDS is judged for cuts and short-edge
gaps by `make gds-rules`. Estimates rest on the SRAM's typical-only Liberty.

## Closed and open

All three levels give SIGNOFF PASS in one `make signoff`, and every own check
passes but the listed `partial_power` at 1.0.2 and 1.1.2. The design is
therefore not signed off: one descriptor per 64 cycles draws 56.7% of
full-load power at four lanes, against 45%, and four lanes cannot meet that
target, since one descriptor per 64 cycles is half their full rate. Release
2.0.2 meets it with 31.4%.

The three x.2 releases carry the RTL of `83e18dd`: a core without settings
loads only a request that its synchronizer raises 15 `clk_core` cycles or more
after its reset ended, so it takes no set from before a configuration reset
that follows its own within 8 ns, whatever core resets came before. The
crossing testbench's `second_core_reset` fails on the RTL before it and
passes on it ([Settings crossing after a second core reset](runs/second_core_reset.rst)).
Their layouts keep the banks' grid halo off the M8 core ring and are routed
with a run-time technology LEF (25 nm end-of-line spacing on M1 to M3, V1
pads inside the pins), so that no V8 cut stands outside M8 and M9 and no
short-edge gap is drawn ([Cuts and short-edge gaps over the whole die](runs/layout_rules.rst),
[Sign-off of the layout-rule mends](runs/layout_signoff.rst)).

The earlier releases carry faults. Releases 1.0 (`1e16a19`), 1.1
(`a786530`) and 2.0 (`291098e`) carry the crossing fault after both resets
(Eauze-DAS design review, D15), and 1.0.1, 1.1.1 and 2.0.1 (`a88c6fa`) the
case of a second core reset. Releases 2.0 and 2.0.1 carry 16 V8 cuts outside
the M8 ring (x = 62.671 um, y = 2.84 to 3.64 um and 141.08 to 141.88 um, the
kit's V8.AUX.1). None of them was measured for short-edge gaps, and the
flow's stock `gcd`, routed with the kit's LEF, had 82 on M1 and 8 on M3.
Their power-target figures are of the cell pins alone, without wires.

Open:
- `partial_power` at 1.x (listed).
- `gds_rules`: sign-off's DRC samples windows and misses short-edge gaps
  against long edges; `make gds-rules` stands in.
- The 1.x flow loads both corners in one session, and sign-off one, so their
  setup figures differ by a few ps.
- CI takes longer than its 20-minute aim (1,259 s on the last landing).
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
  once 1.0's views exist its checks run beside the ECO1 layout. The
  eight-lane detailed routes and ECO1's routing rounds take turns on a lock
  (`build/signoff.lock`), because two of them side by side need about 45 GB.
  It fails on
  any failure but a miss that `signoff/pending` lists, which it prints as
  open. A level whose final GDS breaks a whole-die rule fails
  (`make gds-rules-step`).
- Each level also builds alone: `make views` (1.0, `build/flow/`), `make
  eco1-views` (1.1, `build/eco1/`, on a 1.0 database) and `make lanes8-views`
  (2.0, `build/lanes8/flow/`); `make signoff-release1`, `eco1-signoff` and
  `lanes8-signoff` add the own checks and the sign-off command.
- The own checks are `make design-targets`, `clock-targets`, `power-targets`,
  `scan-sim`, `reset-sim`, `cdc-sim`, `operand-hold` and `gds-rules`. The
  last judges each level's whole final GDS for V1 to V8 cuts outside their
  metals and for short-edge gaps (`scripts/check_gds_rules.py`), which
  sign-off's sampled DRC windows can miss. `make gds-rules-test` runs it on
  three small layouts that `tests/gds_rules/run_tests.py` writes, one clean
  and two with faults, and runs `make gds-rules-step` on a whole-level layout
  with and without a short-edge gap. `make power-targets` on a routed level
  reads its final stage's SPEF.

A stage runs again only when the content of its inputs or its settings
changes, and the thread count is one of them. CI passed on the last landing
in 1,259 s with the locked folder beside a clean clone and an empty HOME. From
an empty `build/`, `make signoff` at `dd0c70e` built and judged all three
levels in 4 h 22 min, with at least 8.6 GB of the machine's 48 GB free
throughout, and exited with status 2 on the power script's fault at 1.1.2
(signoff-all-11). Resumed at `ecae8ab`, it ran only the power targets and
the sign-off commands again, in 33 min, and exited with status 0. The block's use at a top is in
[Eauze-DAS integration](doc/integration.rst), its function in the
[specification](doc/specification.rst) and [interface](doc/interface.rst), and
every run in [Runs](runs/runs.rst).

## Known weaknesses

The run records and the design review give each in full.
- One mutant survives at every level (the reset value of `u_intake.point_first`).
- The four reset synchronizer flops are not in the scan chains.
- Sign-off's DRC draws 52 of 260 windows at 1.x and 69 of 345 at 2.0, and its
  deck flags a short edge only against another short edge; `make gds-rules`
  stands in over the whole die for the cut and short-edge rules alone.
- The ECO stage routes every net again unless Vt flavour changes alone meet
  every slack, and in signoff-all-11 neither ECO stage could keep its route
  (a slew miss at 1.0, hold at -6.3 ps after flavour changes at 2.0). Each detailed
  route of every net took 3,149 to 3,260 s at 1.0 (8 threads) and 4,368 to
  4,549 s at 2.0 (7 threads), with up to 23.3 GB at 2.0.
- ECO1's routing rests on the checker, since the router ignores held shapes.
- No ECO1 spare group lies between the bank rows at 1.1.2, so a change there routes up to 40 um.
- The ECO1 patch is found by random simulation, and `equiv` is its proof.
- After database edits, routing must estimate from placement (EST-0104).
- Hold at FF and setup at SS leave only a few ps at each level (see the table),
  and 2.0.2 keeps 1.4 ps of setup at SS on `desc_valid`.
- The clock tree stage judges each balancing move on the arrivals from before its round, so moves onto one net add up (eight u_fuse entry gates onto one buffer at 1.0.2).
- Chains stitched by leaf carry more wire than chains stitched by location.
- Equivalence holds `scan_en` and `test_mode` at 0.
- Release 1.x's stages judge hold with both corners loaded; only 2.0's hold stage judges FF alone.
- The hold stage's shift-mode session times no D-pin path (the kit's SE condition), so those are judged in the functional mode.
- Each ps of hold on `desc_valid` costs 3 to 9 ps of setup at SS, since that path is also the setup path.
- An eight-lane RTL change in a shared file moves the 1.0 netlist's checksum (review D11).
