# Eauze-DAS

Eauze-DAS is the temporal deformable attention sampler of a driver-assist BEV
perception engine. For each query-head it bilinearly samples a 16 x 16 pixel,
32-channel INT8 window of the current BEV map at four points and of the previous
map at four ego-motion-warped points, and returns the attention-weighted sum as
32 INT16 channels in four 128-bit beats. It is one flat ASAP7 hard macro,
`eauze_das`, 198.396 x 127.440 um, with eight `fakeram_256x64` SRAMs, built at
four lanes (one query-head every 32 cycles) and clocked at 1.06 GHz (943 ps),
signed off at SS (0.63 V, 100 C) with 5% OCV, hold also at FF and TT.

![routed layout](runs/closing_layout.jpg)

## Release 1.0

Release 1.0 is the design of commit `1e16a19`; later commits leave its RTL,
bench, flow scripts and database unchanged and add release 1.1 (below),
records and documents. The closing run, closing-3 (`make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of `ff11c30`, `runs/closing_3.rst`),
ended in `SIGNOFF FAIL eauze_das (not signed off): 27 passed; failed: slack`,
where slack failed only because four hold rows of `signoff/pending` had nothing
left under them. Commit `1e16a19` removes those rows and nothing else; in the
same checkout, updated to it, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`
found every stage up to date and gave

    SIGNOFF PASS eauze_das: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

and `signoff run signoff/eauze_das.toml --release` on that result gave

    SIGNOFF PASS eauze_das: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Signed off: every check of the sign-off command, at SS, TT and FF in both
modes. Not met, and outside the command's checks: the partial-load power target
(57.1% of full load against 45%, bound by the four lanes; `partial_power` in
`signoff/pending`), so `make signoff` itself still exits with an error from
`make power-targets`. The whole clean run at `1e16a19` (closing-4, `make
signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from an empty `build/`, 2 h 7 min)
repeated it: the same final database (equal SHA-256), the same
`runs/signoff.csv`, and

    SIGNOFF PASS eauze_das: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Figures below come from run closing-3 (`make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of commit `ff11c30`, its sign-off
command run again at `1e16a19` in the same checkout; `runs/closing_3.rst`)
unless a row names another run. Figures that rest on the SRAM's typical-only
Liberty (paths at the banks, SRAM power, IR drop) are estimates.

## Release 1.1 (ECO1)

Release 1.1 changes one rule: OOW_COUNT counts a point outside the window only
when its weight is not 0, so heads that software pads with zero-weight points
far outside the map no longer read as ego-motion errors (the interface,
Out-of-window counter). Samples, results, rate, latency, registers, resets and
port timing are those of release 1.0. It is made as an ECO on the release 1.0
layout, whose RTL, bench and flow scripts stay as they are, so `make signoff`
still rebuilds 1.0 with the same final database (SHA-256 `1d04334f...` in
closing-3, closing-4 and closing-5).

- `eco/eco1.patch` holds the RTL, model, case generator, cases and bench
  changes; `make eco1-source` applies it to a copy under `build/eco1/src`,
  which `signoff/eauze_das_eco1.toml` names as its design and bench. The fault
  `tests/faults/eco1_outside_ignores_weight.patch` puts the 1.0 rule back, and
  the patched bench catches it.
- `make eco1-synth` synthesizes the copy with the frozen script, and
  `scripts/eco_cone.py` finds the registers whose next state changed (the two
  `outside` flops, as expected) and one AND2 gate for each on the 1.0 final
  netlist.
- `flow/eco1.tcl` adds the two gates beside their flops and 81 spare groups
  (1% of the standard-cell area, RVT) on free sites clear of 1.0 M2 wires,
  moving no 1.0 cell; 78 groups stay after the routing check. `flow/eco1_route.tcl` routes only the changed nets, with
  every other net held as a special net in a scratch session, and
  `flow/eco1_timing.tcl` takes the new wires onto the patched database, checks
  them there with the router's checker and times them at SS and FF
  (`runs/eco1.rst`).

Run closing-5 (`runs/eco1.rst`) was `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of `1e956d6` with an empty
`build/`, which rebuilt release 1.0, then `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` in the same checkout updated to `a786530`, which found
every 1.0 stage up to date and built ECO1 on its database:

    SIGNOFF PASS eauze_das: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS eauze_das_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

and `signoff run signoff/eauze_das_eco1.toml --release` on that result:

    SIGNOFF PASS eauze_das_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

![ECO1 change over the 1.0 layout](runs/eco1_change.png)

Release 1.1 is the design of commit `a786530` with the ECO in `eco/` and
`flow/eco1*.tcl`. Sign-off's frozen figures: 0 cells moved, 0 removed, 0
resized, 704 added (the two patch gates and 78 spare groups of nine), and 84
nets routed again (the six nets of the patch and one tie net a group).
ECO1's worst setup is +6.4 ps at SS (the 1.0 input port path
`desc_data[338]`), +96.3 ps at TT and +146.7 ps at FF; its worst hold +14.2 ps
at SS and TT and +8.9 ps at FF. Port skew, clock-pin slew, IR drop, power,
idle and partial power are those of 1.0 to the digits given below
(`runs/eco1.rst`, Timing after the change). As for 1.0, `make signoff` ends
with an error from `make power-targets` (`partial_power`); in closing-5 it
also failed in `make clock-targets` on the ECO1 database, which counted the
spare flops as unclocked registers. Commit `f7b8957` fixes that script; run
by hand on both final databases of closing-5 in both modes, it found 5228 of
5228 registers clocked at SS, TT and FF, with the 78 spare flops apart in ECO1.

In the same checkout at `7c5e004`, with every stage of both levels up to date,
`make signoff NUM_CORES=8` gave `SIGNOFF PASS eauze_das: 29 passed` and
`SIGNOFF PASS eauze_das_eco1: 30 passed` (record checks included), and every
own script passed but `make power-targets` (`partial_power`) at both levels.

Not run: one `make signoff` from an empty `build/` at a single commit that
builds both levels. Closing-5 built 1.0 from empty at `1e956d6` and ECO1 in
the same checkout at `a786530`; that whole run would take about 3 h 20 min on
eight threads.

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass; `--release` 29 pass (clean checkout of `ff11c30`: SIGNOFF FAIL on four stale pending rows only) | closing-4, closing-3 at `1e16a19`, closing-5 | met |
| Sign-off verdict, release 1.1 (ECO1) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass; `--release` 30 pass | closing-5 at `a786530`, release-2 | met |
| Function, twelve bench runs | all pass | 16 of 16 items; all twelve runs on the synthesized and the final netlist from four starts (gatesim 24 of 24) | closing-3 | met |
| Equivalence, final netlist to synthesized netlist and RTL | proved | pass (equiv, rtl) | closing-3 | met |
| Review faults caught (R1 to R6, S1 to S5, P1) | every one | 12 of 12 | closing-3 | met |
| Mutants, all / control | at least 85% | 96.7% (29 of 30, survivor `u_intake.point_first`) / 20 of 20 | closing-3 | met |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | closing-3, CI | met |
| Cycles per head | at most 32 | 32 at `LANES` = 4 | bench `workload` | met |
| First beat after accept | at most 20 cycles | 20 | bench `workload` | met |
| Die area | at most 25,284 um2 | 25,283.6 um2 | closing-3 | met |
| Setup, SS, TT and FF, both modes | no violation | SS +5.4 ps (`func`, input port `desc_data[338]`), TT +97.2 ps, FF +146.0 ps | closing-3 | met |
| Hold, SS, TT and FF, both modes | no violation | SS +14.1 ps, TT +14.1 ps, FF +8.9 ps | closing-3 | met |
| Port registers within 5% of the period of the clock mean | 47.15 ps | 35.2 / 28.0 / 23.6 ps at SS / TT / FF | closing-3 | met |
| Clock-pin slew at TT | at most 60 ps | 25.1 ps | closing-3 | met |
| Slew and capacitance, every corner | Liberty limits | 0 pins over | closing-3 | met |
| DRC, LVS | no marker in rules that stock blocks keep clean; LVS clean | pass (258 rules); 0 shorts, 0 of 55,685 nets open | closing-3 | met |
| Static IR drop | at most 3% per rail | 0.63% VDD, 0.79% VSS (estimate) | closing-3 | met |
| Power at TT, workload | none | 64.6 mW, of it 48.1 mW the SRAMs' estimate | closing-3 | estimate |
| Standard-cell power, full load / idle / one descriptor per 64 cycles | none | 17.54 / 2.54 / 10.02 mW, SRAMs 23.9 mW more (estimate), typical corner | `make power-targets`, closing-3 | estimate |
| Idle power / full load | at most 15% | 14.5% | `make power-targets`, closing-3 | met |
| One descriptor per 64 cycles / full load | at most 45% | 57.1% | `make power-targets`, closing-3 | open, see below |
| Operands held in held slots | held | held in every stage, edges and workload runs | `make operand-hold`, closing-3 | met |
| Scan chains, shift through every chain of the final netlist | 16, pass | 16 chains (303 to 328 flops) and 8 SRAMs, 0 misses | `make scan-sim`, closing-3 | met |
| Four-state reset, crossing unit testbench | pass | pass; 108 of 108 runs | `make reset-sim`, `make cdc-sim`, closing-3 | met |
| Utilization at the floorplan / final | 53% | 52.99% / 57.54% | `make design-targets`, closing-3 | met |
| Flops behind clock gates | at least 90% | 95.08% | `make design-targets`, closing-3 | met |
| SLVT share | at most 25% of cells | 0.32% | `make design-targets`, closing-3 | met |
| Standard cells | about 50,000 | 50,412 synthesized, 54,663 in the final database | closing-3 | met |
| Router violations, antenna | 0 | 0 and 0 | closing-3 | met |

The statement of work accepts four lanes at 32 cycles per head; the first
synthesis gave 97,214 cells at eight lanes and 59,151 at four, so four lanes
came nearest the planned 50,000. At four lanes one descriptor per 64 cycles is
half the full rate, so partial-load power cannot fall below about
0.5 + 0.5 x the idle ratio of full load (the specification, Power at idle and
partial load; 57.3% at the measured 14.5%), and the 45% target stays open.

The project's own scripts cover what sign-off does not measure: utilization,
Vt mix and gating share (`make design-targets`), insertion delay, skew and port
register skew in both modes at every corner (`make clock-targets`), idle and
partial power (`make power-targets`, from the activity files
`build/targets/final/power/workload.saif`, `idle.saif` and `sparse.saif` that
`make power-activity` writes from the bench's own runs on the final netlist),
operand holding in held slots (`make operand-hold`), the crossing unit
testbench (`make cdc-sim`), and the scan shift and four-state reset
simulations. Each was seen to fail on a bad input (`runs/target_checks.rst`,
`tests/cdc/README.rst`, `runs/power.rst`, `runs/operand_hold.rst`).

## What is closed and what is open

Closed:
- Specification (four-lane schedule, power bound at four lanes), interface,
  integration notes and design review documents in `doc/`; a bit-exact Python
  model with 104 tests and 107 generated cases that the bench checks bit for bit.
- Full-size RTL at `LANES` = 4, frozen at `52438fd` and changed once since, at
  `31be1fa`, so that the fuse weight registers hold in held slots
  (`runs/operand_hold.rst`); a self-checking bench of twelve runs with resets
  at every cycle of the crossings, the readies' first cycle after a core reset
  and the test-mode bypass; every review finding planted as a patch the bench
  catches; the crossing unit testbench.
- The flow from netlist to GDS with hand-off views, the outline frozen with the
  RTL, and the closure work of `runs/sram_hold.rst`, `runs/port_skew.rst`,
  `runs/clock_estimates.rst`, `runs/eco_routing.rst` and
  `runs/setup_margin.rst`: SRAM input hold from -8.74 ps (signoff-1) to a worst
  hold of +8.9 ps at FF, port skew from 58.8 to 35.2 ps, every sign-off check
  of closing-3 passing.

- Release 1.1 (ECO1): the OOW_COUNT rule as a patch in `eco/` with its
  model, cases, bench and fault; the changed registers found and patched with
  one gate each on the 1.0 layout, 78 spare groups, only the 84 changed nets
  routed again, no 1.0 cell moved; its own sign-off configuration, views and
  record (`runs/eco1.rst`).

Open:
- The partial-load power target (57.1% against 45%), bound by the lane count
  (`partial_power` in `signoff/pending`), at both releases.

## Known weaknesses

- One mutant survives because nothing at the ports can show it: the reset
  value of `u_intake.point_first` (only a point-table entry that is rewritten
  before use changes).
- The four reset synchronizer flops have an asynchronous reset and no scan
  twin, so they stay out of the chains.
- Sign-off's DRC draws its own windows (52 of 260); no window outside its draw
  was checked.
- Release 1.0's own ECO stage (`make eco`) routes every net again (39 minutes
  on eight threads in closing-3) and moves every wire; in closing-3 it took one
  scan step's hold to +1.3 ps at FF, which a flavour change on the rerouted
  wires brought back to +10.3 ps. ECO1 routes only its changed nets, by holding
  every other net as a special net in a scratch session (`runs/eco1.rst`); the
  1.0 stage is frozen and keeps its full reroute.
- The router reports nothing against held shapes (corner spacing, a held wire
  over a new cell), so ECO1's routing rests on the router's checker run on the
  patched database afterwards; three spare groups were taken out on its
  markers.
- ECO1's spares sit on free stretches that no 1.0 M2 wire crosses. Such
  stretches lie where the cells are sparse, so only one of the 78 groups is in
  the dense band between the two rows of banks, and a change there must route
  up to 42 um to a spare (`doc/integration.rst`, Spare cells).
- `scripts/eco_cone.py` finds the changed registers and the patch gate by
  random simulation (4,096 vectors); the proof is sign-off's `equiv`, which
  compares the ECO1 final netlist with the new synthesis register by register.
- The routing stage and the ECO edit the database directly; after such edits
  the routing stage must estimate from placement before it estimates from the
  global route, or repair stops (EST-0104, run closing-2). The ECO's port
  register moves have the same exposure and did not run in closing-3.
- Setup at SS has +5.4 ps on an input port path and idle power 0.5 points
  under its limit: small margins.
- Until commit `dc27169` the bench declared both reset ports low from the start,
  which in a two-state simulation gives the synchronizers no falling edge; one
  run with random initial values failed on that in sign-off's mutant baseline
  (`runs/closing_2.rst`). The ports now fall at time 0.
- The chains stitched by leaf have more flop-to-flop wire than the chains
  stitched by location at placement.
- The equivalence check compares only with `scan_en` and `test_mode` at 0, and
  no scan output; the chains are checked by the scan shift simulation.

## RTL freeze and outline

The RTL was frozen at commit `52438fd`. Its netlist (`make synth`) had 50,343
cells in 6,330 um2 of standard-cell outline, and the eight SRAMs take
5,618 um2. The one change since, at `31be1fa` (asked for by `make operand-hold`
on run closing-1), gives 50,412 cells. The specification derives the outline
from 53% starting utilization at 1.6 to 1; since the freeze it is fixed in
`flow/floorplan.tcl`, and `scripts/check_floorplan.py` holds the placed design
to it in `make place`:

| | Width | Height | Area |
|---|---|---|---|
| Core, at (4.32, 4.32) um | 189.756 um | 118.800 um | 22,543 um2 (1.597 to 1) |
| Die, with a 4.32 um ring margin | 198.396 um | 127.440 um | 25,283.6 um2 (goal at most 25,284) |

An RTL change needs a reason on record (a report, a review finding or a
failing test) named in its commit message and in `runs/`.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, ImageMagick's
`convert` (only to shrink the layout pictures for `runs/`), GNU make and
Python 3 with pytest. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`; run-time copies go under `build/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, `signoff run signoff/eauze_das.toml --only
lock,design,bench,coverage,mutants`, the patched copy's model tests and
`signoff run signoff/eauze_das_eco1.toml --only lock,design,bench,faults`, the
four-state reset simulation, the crossing unit testbench, the flow through
placement with its own checks, the scan shift simulation and `signoff run
--early` on the placed database. In a clean clone of `a786530` with an empty `HOME`, `make ci NUM_CORES=6`
passed in 704 s.

The whole sign-off, of release 1.0 and then of ECO1 on its database, is:

    make signoff NUM_CORES=8

It builds every stage from the netlist to GDS and the hand-off views, runs the
scan shift, reset, crossing and operand-hold simulations and the project's
target scripts on the final database, then `signoff run
signoff/eauze_das.toml` (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`),
and fails if any part does; `make power-targets` (`partial_power`) fails it today.
From an empty `build/` it takes about two and a half hours on eight threads (2 h 18 min in closing-3), most of it
the two detailed routes (routing and ECO); in closing-5 the 1.0 part took 2 h 19 min, and ECO1 with both
sign-offs 57 minutes more. Keep `NUM_CORES` the same from run
to run: it is one of the settings that each stage records, so a change runs
the stages again.

Stages and hand-off views, each writing under `build/flow/` (views stay out of
git):

| Target | Output |
|---|---|
| `make synth` | `synth/eauze_das.v` |
| `make floorplan`, `make place` | `floorplan/`, `place/` databases, with `scan_chains.txt` |
| `make cts` | `cts/eauze_das.odb`, chains stitched again (`cts/scan_chains.txt`) |
| `make route` | `route/eauze_das.odb` |
| `make eco` | `eco/eauze_das.odb`, one round of repair on extracted wires and flavour changes after its reroute, or the routed database unchanged |
| `make final` | `final/eauze_das.odb`, `.def`, `.v` (logical netlist), `_physical.v` (physical netlist), `.spef`, `.gds` |
| `make views` | `views/eauze_das.lef`, `eauze_das_func.sdc`, `eauze_das_shift.sdc`, Liberty `eauze_das_ss.lib`, `_tt.lib`, `_ff.lib` |

ECO1 (release 1.1) builds on an existing 1.0 final database and never
rebuilds it; each target writes under `build/eco1/`:

| Target | Output |
|---|---|
| `make eco1-source` | `src/`, the sources with `eco/eco1.patch` applied, and `design.json` |
| `make eco1-synth` | `synth/eauze_das.v`, the copy synthesized by the frozen script |
| `make eco1-cone` | `cone/cone.rpt`, `patch.tsv`: changed registers and one gate each |
| `make eco1` | `flow/eco/eauze_das.odb`: patch gates and spares placed, changed nets routed and checked, flavour changes and fillers |
| `make eco1-final`, `make eco1-views` | `flow/final/` and `views/`, as for 1.0 |
| `make eco1-picture` | `eco1_change.png`, the change over the 1.0 layout |
| `make eco1-signoff` | all of the above, the own checks on the ECO1 database, and `signoff run signoff/eauze_das_eco1.toml` |

Own checks: `make design-targets`, `make clock-targets`, `make power-targets`
(with `TARGETS_STAGE` or `CLOCK_TARGETS_STAGE` naming the stage), `make scan-sim`
(`SCAN_SIM_STAGE=final` for the final netlist), `make reset-sim`,
`make cdc-sim`, `make operand-hold`. Also `make synth-lanes8` (the eight-lane
count only) and `make test` (model and bench only). Each stage runs again only
when the content of its inputs or its settings changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and its tests, SRAM simulation model |
| `tb/` | top-level testbench |
| `tests/cases/` | generated case file (`scripts/make_cases.py`) |
| `tests/faults/` | review faults planted by patch |
| `tests/cdc/` | unit testbench of the register port and the settings crossing |
| `tests/reset/`, `tests/scan/` | four-state reset and scan shift testbenches |
| `flow/` | constraints, Yosys and OpenROAD scripts |
| `scripts/` | stage stamps, liberty unpacking, floorplan, target and simulation scripts |
| `signoff/` | sign-off configurations of both releases, locked limits, open items |
| `eco/` | ECO1's patch of RTL, model, cases and bench |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
