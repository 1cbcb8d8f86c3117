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
Releases 1.0.1, 1.1.1 and 2.0.1 are the same three levels with the settings
crossing mended, so that after both resets the core takes the reset set first
(Eauze-DAS design review, D15), and each is laid out anew. They still let the
core take a pre-reset set when a second core reset comes, with the
configuration reset, while the first one's settings are on their way. The RTL
of `83e18dd` mends that case too; its layouts, releases 1.0.2, 1.1.2 and
2.0.2, are not signed off yet (see Closed and open).

![release 2.0.1 layout](runs/release_2_0_1_layout.jpg)

## Targets and results

| Target | Goal | 1.0.1 | 1.1.1 | 2.0.1 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 (signoff-all-5) | PASS, 30 (signoff-all-5) | PASS, 29 (lanes8-run-6) |
| Bench, gate simulation | twelve runs pass | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 |
| Equivalence to synthesis and RTL | proved | pass | pass | pass |
| Faults caught | every one | 12 of 12; 13 of 13 with D15 | 1 of 1 (its own) | 18 of 18 |
| Mutants, all / control | 85% / 70% | 96.7% / 100% | 96.7% / 100% | 96.7% / 100% |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| Cycles per head; first beat | 32 (2.0: 16); 20 | 32; 20 | 32; 20 | 16; 16 |
| Die area | 25,284 um2 (2.0: 32,729) | 25,283.6 um2 | 25,283.6 um2 | 32,728.7 um2 |
| Setup, SS / TT / FF | no violation | +6.2 / +98.3 / +148.5 ps | +6.2 / +98.3 / +147.9 ps | +4.8 / +96.6 / +141.4 ps |
| Hold, SS / TT / FF | no violation | +10.0 / +12.6 / +5.7 ps | +10.0 / +12.6 / +5.2 ps | +20.3 / +16.6 / +3.9 ps |
| Port register skew, SS / TT / FF | 47.15 ps | 35.7 / 30.5 / 27.7 ps | 35.7 / 30.5 / 27.7 ps | 25.4 / 18.2 / 15.5 ps |
| Clock-pin slew at TT | 60 ps | 24.5 ps | 24.5 ps | 27.2 ps |
| DRC, LVS, opens, shorts | clean | clean | clean | clean |
| Static IR drop, VDD / VSS | 3% | 0.57% / 0.85% (est.) | 0.57% / 0.85% (est.) | 0.64% / 1.20% (est.) |
| Power at TT, workload | none | 64.6 mW (est.) | 64.6 mW (est.) | 71.5 mW, 48.0 of it SRAM (est.) |
| Idle; one descriptor per 64 cycles | 15%; 45% of full | 13.6%; 56.8%, open | 13.6%; 56.8%, open | 8.6%; 31.4% |
| Scan shift, reset, operand hold | pass | pass | pass | pass |
| Utilization, floorplan / final | 53% | 52.88% / 57.38% | 57.70% final | 52.99% / 56.84% |
| Gated flops; SLVT share | 90%; 25% | 95.11%; 0.28% | 93.70%; 0.27% | 96.06%; 0.36% |
| Standard cells, synthesized / final | about 50,000 | 50,242 / 54,273 | 50,257 / 54,986 | 82,611 / 86,774 |

The 1.0.1 and 1.1.1 figures come from run signoff-all-5 (`make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of `a47e754`), with
"pass" where no figure was recorded. Its faults check judged the twelve
faults of that commit. The D15 fault was added at `f967d48`, and the faults
check then caught 13 of 13 at 1.0 (the crossing testbench catches D15, which
the locked bench cannot). The 2.0.1 figures come from lanes8-run-6 (`make lanes8-signoff
SIGNOFF_ARGS=--record` in a clean checkout of `a88c6fa`, given signoff-all-5's
derivative stages up to the clock tree, whose inputs are unchanged). Estimates rest on the SRAM's typical-only
Liberty. [Settings crossing after both resets](runs/settings_crossing.rst)
records the fix and these runs.

## Closed and open

Releases 1.0.1, 1.1.1 and 2.0.1 are the design of `a88c6fa`. Of the commits
after `a47e754`, at which signoff-all-5 ran, only `a88c6fa` changes a stage
input: the route stage takes its hold leftovers' endpoints by name before it
inserts buffers. 1.0.1's route stage inserted no buffer there, so by reading
the script it does the same at `a88c6fa`. It was not run again. Releases 1.0.1 and 1.1.1 pass every check of the sign-off
command (signoff-all-5) but miss the partial-load power target, which four
lanes cannot meet (one descriptor per 64 cycles is half their full rate), so
they stay listed under `partial_power` in `signoff/pending` and are not
signed off.

Release 2.0.1 passes every check of the sign-off command with the locked
limits in place: `SIGNOFF PASS eauze_das_lanes8: 29 passed` (lanes8-run-6),
with its eighteen faults, D15 among them, caught. Its RTL is the release 1.1.1
source at `LANES` = 8, and its outline is that of 2.0.

The earlier releases 1.0 (`1e16a19`), 1.1 (`a786530`) and 2.0 (the design of
`291098e`) carry the crossing fault of D15. Their records stay in `runs/`.

The RTL of `83e18dd` mends the rest of D15: a core without settings loads only
a request that its synchronizer raises 15 `clk_core` cycles or more after its
reset ended, so it takes no set from before a configuration reset that follows
its own within 8 ns, whatever core resets came before. The crossing testbench's
`second_core_reset` fails on the RTL of `a88c6fa` (108 of 108 runs) and passes
on the new RTL, and the faults check catches the wait taken out at 1.x and at
eight lanes ([Settings crossing after a second core reset](runs/second_core_reset.rst)).
The first `make signoff` of it, signoff-all-6 from a clean checkout of
`8487268`, did not close 1.0.2: its clock tree came out with clock pins over
their slew limit and port registers up to 140 ps after the mean, and the ECO
stage ended at -158.5 ps of setup at SS. Its 1.x chain was stopped during the
own checks, with no sign-off run.

Open:
- Releases 1.0.2, 1.1.2 and 2.0.2, with the mended crossing, are not laid out
  and signed off; one `make signoff` from a clean checkout must still build
  and sign off all three levels. Since `8f3dbf3` the clock tree stage repairs
  clock slew again after each pass that moves clock pins. On signoff-all-6's
  placed 1.0.2 database that took the clock pins over 60 ps from 147 to 0, but
  the tree still came out with 156.5 ps of skew and a mean insertion delay of
  496.1 ps at SS, against 95.9 and 384.4 ps for 1.0.1, and it has not been
  routed. Release 2.0.2's chain of signoff-all-6 (on the script before
  `8f3dbf3`) passed its ECO and hold stages (+7.6 ps of setup at SS, +5.26 ps
  of hold at FF alone, by the stages' own figures) and was stopped in its
  views stage, with no sign-off verdict.
- `partial_power` at both 1.x releases, 56.8% against 45% (signoff-all-5).
- Hold at FF at 2.0.1 is +3.9 ps on `desc_valid` to `u_intake.desc_ready_reg`,
  which flat timing at the top must confirm, and setup at SS is +4.8 ps.
- CI takes longer than its 20-minute aim: 1,703 s at `bcc9f7f` (ci-11) and
  1,812 s on an idle machine at `a6f3da5` (ci-10), against 1,351 s at
  `c3a3550` before the two syntheses and early sign-off runs of 1.0 and 1.1
  joined it.
- No single `make signoff` at `a88c6fa` has built all three levels. Signoff-all-5
  (1.x, at `a47e754`) and lanes8-run-6 (2.0.1) stand for it.
- The clock tree stage's result depends on the netlist more than it should:
  1.0.1's tree and 1.0.2's, from the same scripts and a netlist 128 cells
  larger, differ by 78 ps of skew at SS (signoff-all-5, signoff-all-6).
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
and at `a6f3da5` in 1,812 s on an otherwise idle machine (ci-10). From an empty `build/`, `make signoff` at `a47e754` built
and signed off 1.0.1 and 1.1.1 in 3 h 57 min, largest process 23.1 GB
(signoff-all-5). Its 2.0 chain stopped in the route stage on the fault that
`a88c6fa` mends, so it exited with status 2, and lanes8-run-6 then built and
signed off 2.0.1 from the route stage on in 3 h 39 min (largest process 23.3
GB, exit status 0). The block's use at a top is in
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
- Setup at SS (+6.2 ps) and hold at FF (+5.7 and +5.2 ps) at 1.0.1 and 1.1.1 have small margins.
- Chains stitched by leaf carry more wire than chains stitched by location.
- Equivalence holds `scan_en` and `test_mode` at 0.
- Release 1.x's stages judge hold with both corners loaded; only 2.0's hold stage judges FF alone.
- The hold stage's shift-mode session times no D-pin path (the kit's SE condition), so those are judged in the functional mode.
- Each ps of hold on `desc_valid` costs 3 to 9 ps of setup at SS, since that path is also the setup path.
- An eight-lane RTL change in a shared file moves the 1.0 netlist's checksum (review D11).
