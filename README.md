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

![release 2.0 layout](runs/release_2_0_layout.jpg)

## Targets and results

| Target | Goal | 1.0 | 1.1 | 2.0 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, `--release` 29 (closing-3) | PASS, `--release` 30 (closing-5) | PASS, `--release` 30 (lanes8-release-2) |
| Bench, gate simulation | twelve runs pass | 16 of 16; 24 of 24 | pass | 16 of 16; 24 of 24 |
| Equivalence to synthesis and RTL | proved | pass | pass | pass |
| Faults caught | every one | 12 of 12 | 1 of 1 (its own) | 17 of 17 |
| Mutants, all / control | 85% / 70% | 96.7% / 100% | pass | 96.7% / 100% |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | pass | 100% / 100% |
| Cycles per head; first beat | 32 (2.0: 16); 20 | 32; 20 | 32; 20 | 16; 16 |
| Die area | 25,284 um2 (2.0: 32,729) | 25,283.6 um2 | 25,283.6 um2 | 32,728.7 um2 |
| Setup, SS / TT / FF | no violation | +5.4 / +97.2 / +146.0 ps | +6.4 / +96.3 / +146.7 ps | +25.0 / +104.2 / +147.7 ps |
| Hold, SS / TT / FF | no violation | +14.1 / +14.1 / +8.9 ps | +14.2 / +14.2 / +8.9 ps | +14.9 / +10.3 / +3.6 ps |
| Port register skew, SS / TT / FF | 47.15 ps | 35.2 / 28.0 / 23.6 ps | 35.2 / 28.0 / 23.6 ps | 25.1 / 23.2 / 21.5 ps |
| Clock-pin slew at TT | 60 ps | 25.1 ps | 25.1 ps | 25.8 ps |
| DRC, LVS, opens, shorts | clean | clean | clean | clean |
| Static IR drop, VDD / VSS | 3% | 0.63% / 0.79% (est.) | 0.63% / 0.79% (est.) | 0.75% / 1.23% (est.) |
| Power at TT, workload | none | 64.6 mW (est.) | 64.6 mW (est.) | 71.5 mW, 48.0 of it SRAM (est.) |
| Idle; one descriptor per 64 cycles | 15%; 45% of full | 14.5%; 57.1%, open | 14.5%; 57.1%, open | 8.5%; 31.5% |
| Scan shift, reset, operand hold | pass | pass | pass | pass |
| Utilization, floorplan / final | 53% | 52.99% / 57.54% | 57.86% final | 53.00% / 56.82% |
| Gated flops; SLVT share | 90%; 25% | 95.08%; 0.32% | 93.68%; pass | 96.03%; 0.52% |
| Standard cells, synthesized / final | about 50,000 | 50,412 / 54,663 | 55,367 | 82,623 / 86,624 |

The 1.0 figures come from run closing-3 (`make signoff` from a clean checkout
of `ff11c30`, sign-off again at `1e16a19`), the 1.1 figures from closing-5
(`a786530`, own scripts again at `7c5e004`), with "pass" where no figure was
recorded, and the 2.0 figures from lanes8-release-2 (`make lanes8-signoff
SIGNOFF_ARGS=--release` at `291098e`). Estimates rest on the SRAM's
typical-only Liberty. [Release 2.0](runs/release_2_0.rst) records the release
runs of 2.0.

## Closed and open

Release 1.0 is commit `1e16a19` and release 1.1 commit `a786530`. Both pass
every check of the sign-off command but miss the partial-load power target,
which four lanes cannot meet (one descriptor per 64 cycles is half their full
rate), so they stay listed under `partial_power` in `signoff/pending` and are
not signed off ([Release 1.0](runs/release_1_0.rst),
[Release 1.1](runs/release_1_1.rst)).

Release 2.0 is the design of `291098e` and passes every check of the sign-off
command with the locked limits in place: `SIGNOFF PASS eauze_das_lanes8: 30
passed` with `--release` (lanes8-release-2), and 29 with `--record` in a clean
`make signoff` (signoff-all-3), where 1.0 and 1.1 also read SIGNOFF PASS. Its RTL is the release 1.1 source at
`LANES` = 8, frozen since `2e0020b`, and its outline is frozen with it. A hold
stage judges FF alone and mends the one input path that sign-off read short
(Eauze-DAS design review, D13 and D14).

Open:
- `partial_power` at both 1.x releases, 57.1% against 45% (closing-3).
- Hold at FF at 2.0 is +3.6 ps on `desc_valid` to `u_intake.desc_ready_reg`,
  which flat timing at the top must confirm.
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
  testbenches; lock, design, bench, coverage, mutants and faults at 2.0, its
  reset simulation, the flow through placement, scan shift and `signoff run
  --early`.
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
changes, and the thread count is one of them. CI passed in 1,351 s at
`c3a3550` with the locked folder beside a clean clone and an empty HOME, on an
otherwise idle machine (run ci-7). From an empty `build/`, `make signoff` took 4 h 25
min at `291098e`, exit status 0, largest process 23.4 GB (signoff-all-3). Its
1.0, 2.0 and ECO1 placement databases equal the working build's, and ECO1's
routed database differs in byte order only (see Open). The block's use at a top is in
[Eauze-DAS integration](doc/integration.rst), its function in the
[specification](doc/specification.rst) and [interface](doc/interface.rst), and
every run in [Runs](runs/runs.rst).

## Known weaknesses

The run records and the design review give each in full.
- One mutant survives at every level (the reset value of `u_intake.point_first`).
- The four reset synchronizer flops are not in the scan chains.
- Sign-off's DRC draws 52 of 260 windows at 1.0.
- The ECO stages route every net again (47 minutes of detailed routing at 2.0).
- ECO1's routing rests on the checker, since the router ignores held shapes.
- One of ECO1's 78 spare groups lies between the bank rows.
- The ECO1 patch is found by random simulation, and `equiv` is its proof.
- After database edits, routing must estimate from placement (EST-0104).
- Setup at SS at 1.0 (+5.4 ps) and idle power at 1.x (0.5 points) have small margins.
- Chains stitched by leaf carry more wire than chains stitched by location.
- Equivalence holds `scan_en` and `test_mode` at 0.
- Release 1.x's stages judge hold with both corners loaded; only 2.0's hold stage judges FF alone.
- The hold stage's shift-mode session times no D-pin path (the kit's SE condition), so those are judged in the functional mode.
- Each ps of hold on `desc_valid` costs 3 to 9 ps of setup at SS, since that path is also the setup path.
- An eight-lane RTL change in a shared file moves the 1.0 netlist's checksum (review D11).
