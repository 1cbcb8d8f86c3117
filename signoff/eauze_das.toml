include = "signoff/eauze_das.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/eauze_das.v"
odb = "build/flow/final/eauze_das.odb"
gds = "build/flow/final/eauze_das.gds"

[[mode]]
name = "func"
sdc = ["flow/eauze_das_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eauze_das_shift.sdc"]

# our own model: a write replaces the word, unlike the kit's
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in placement; functional mode holds scan_en and test_mode at 0"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, released by a synchronizer in each domain"

# drivers and loads of every port, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In scan shift the functional ports keep their functional delays, all 0.38 ns or more.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# scan ports in functional mode, once chains are stitched: 30% of the chain's clock period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

# settings and counter handshakes, each a two-flop das_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.settings_request", "u_cfg_cdc.settings_acknowledge", "u_cfg_cdc.settings_missing", "u_cfg_cdc.settings_asking", "u_cfg_cdc.snapshot_request", "u_cfg_cdc.snapshot_acknowledge"]
reason = "request, acknowledge and needs-settings levels of the four-phase handshakes between clk_cfg and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_settings*", "u_cfg_cdc.held_clear"]
reason = "held settings set, stable while the request is high and loaded by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot*"]
reason = "count snapshot, stable while the acknowledge is high and loaded on clk_cfg on the synchronized acknowledge"

# review findings, each planted as the direct removal of its fix

# R1: one head context entry, so a head's later beats take the next head's tag and settings
# (res_tag mismatch on beat 2 in every run with heads back to back)
[[fault]]
patch = "tests/faults/r1_one_head_context.patch"
fails = "bench"

# R2: accumulator gate needs a sampled map, so a group with nothing in use on its first
# slot is added to the previous group (beat mismatch in all twelve runs)
[[fault]]
patch = "tests/faults/r2_accumulate_gated_by_flags.patch"
fails = "bench"

# R3: input register gated by a flop of desc_valid, so a descriptor accepted in its first
# valid cycle is never captured (wrong tag and data on the first head of every run)
[[fault]]
patch = "tests/faults/r3_input_gate_ahead.patch"
fails = "bench"

# R4: reset left out of every clock-gate enable, so a core reset with no count increment
# keeps the old out-of-window count (OOW_COUNT over its bound in reset_core, reset_both, random)
[[fault]]
patch = "tests/faults/r4_reset_not_in_gates.patch"
fails = "bench"

# R5: SRAM model ORs each write into the word, so refilled and rewritten pixels read wrong
# (beat mismatch in fill, edges, sparse and the reset runs)
[[fault]]
patch = "tests/faults/r5_sram_or_write.patch"
fails = "bench"

# R6: fill_ready no longer from the mode flop, so it is 1 at idle beside desc_ready
# (port mode checks fail in all twelve runs within 20 ns)
[[fault]]
patch = "tests/faults/r6_independent_readies.patch"
fails = "bench"

# S1: a point is outside when its own corner is, so points at ix or iy = -1 lose the pixels
# inside and the counter counts them (beat and OOW_COUNT mismatches in eleven runs)
[[fault]]
patch = "tests/faults/s1_outside_by_own_corner.patch"
fails = "bench"

# S2: no plain flop after the reset synchronizer, so the readies and cfg_ack drop between
# edges when a reset port falls (edge-only assertion in the three reset runs and random)
[[fault]]
patch = "tests/faults/s2_reset_sync_no_output_flop.patch"
fails = "bench"

# S3: no request for the applied set after a core reset, so later heads use the reset set
# (desc_ready rises one edge after every core reset ends, before any set can have arrived,
# in all twelve runs, and beats mismatch in reset_core and random)
[[fault]]
patch = "tests/faults/s3_no_resend_after_core_reset.patch"
fails = "bench"

# S4: the core loads and acknowledges a set only when a descriptor is accepted, so an apply
# with no traffic stays pending (APPLY_PENDING still 1 in all twelve runs)
[[fault]]
patch = "tests/faults/s4_settings_load_at_head_start.patch"
fails = "bench"

# S5: the held set is reset by rst_cfg, so it can change while the core may load it (the
# stability assertion in das_cfg_cdc fires in reset_cfg and reset_both)
[[fault]]
patch = "tests/faults/s5_held_set_reset.patch"
fails = "bench"

# D15: a core without settings loads with no wait after its reset, so it takes a set from
# before a configuration reset that follows its own within 8 ns, after a COMMAND write that
# ends just before that reset or after an earlier core reset. The locked bench has no such
# reset timing, so the crossing testbench runs its command_reset and second_core_reset
# tests alone, and the command fails unless both pass.
[[fault]]
name = "d15_no_wait_after_core_reset"
patch = "tests/faults/d15_no_wait_after_core_reset.patch"
command = '''
mkdir -p build/cdc_fault && \
verilator --binary --timing --assert -j 1 --timescale 1ps/10fs -Wno-fatal -Wno-lint -Wno-style \
  --top-module cfg_cdc_tb -Mdir build/cdc_fault rtl/das_pkg.sv rtl/das_sync.sv rtl/das_clock_gate.sv rtl/das_reset_sync.sv rtl/das_regs.sv rtl/das_cfg_cdc.sv \
  tests/cdc/cfg_cdc_tb.sv > build/cdc_fault/build.log 2>&1 && \
build/cdc_fault/Vcfg_cdc_tb +only=command_reset +seed=1 +verilator+seed+1 > build/cdc_fault/run.log; \
build/cdc_fault/Vcfg_cdc_tb +only=second_core_reset +seed=1 +verilator+seed+1 > build/cdc_fault/run2.log; \
cat build/cdc_fault/run.log build/cdc_fault/run2.log; \
grep -q "^BENCH PASS$" build/cdc_fault/run.log && grep -q "^BENCH PASS$" build/cdc_fault/run2.log
'''
says = "core held a set other than the reset set before it arrived"

# P1: the operand stages of both pipelines are clocked whenever a head is active, so held
# slots still load their operands. Results do not change, so only the operand-hold checks
# catch it. They read registers inside the design, which the bench check forbids, so this
# build compiles them in. Any failure other than the operand-hold messages, or a run with no
# verdict, fails the command.
[[fault]]
name = "p1_operands_not_held"
patch = "tests/faults/p1_operands_not_held.patch"
command = '''
mkdir -p build/operand_hold && \
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  -DOPERAND_HOLD_CHECKS --x-initial unique --x-assign unique --top-module eauze_das_tb -Mdir build/operand_hold \
  $(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  > build/operand_hold/build.log && \
build/operand_hold/Veauze_das_tb +test=edges +seed=5 > build/operand_hold/run.log; \
cat build/operand_hold/run.log; \
grep -Eq "^BENCH (PASS|FAIL edges: [0-9]+ errors)$" build/operand_hold/run.log && \
! grep "BENCH FAIL" build/operand_hold/run.log | grep -Ev ": [0-9]+ errors$"
'''
says = "operands of a held slot changed: row interpolation"
