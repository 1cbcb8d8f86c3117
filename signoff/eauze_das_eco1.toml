include = "signoff/eauze_das_eco1.limits.toml"
# the patched copy of the sources, made by make eco1-source
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/eauze_das.v"
odb = "build/eco1/flow/final/eauze_das.odb"
gds = "build/eco1/flow/final/eauze_das.gds"

[[mode]]
name = "func"
sdc = ["flow/eauze_das_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eauze_das_shift.sdc"]

# our own model: a write replaces the word, unlike the kit's
[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/model/fakeram_256x64.sv"]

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

# ECO1 on the release 1.0 layout
# Every 1.0 cell stays in its place. Fillers in the gaps that the new cells take are placed anew.
[frozen]
start = "build/flow/final/eauze_das.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop"]
reason = "ECO1 adds the changed registers' new fan-in and spare cells to release 1.0 and routes only the nets whose pins change; the spare flops are new registers with their clock pins tied low, off the clock tree, which the clock_tree item counts as added sinks"

[[goal]]
figure = "cells_moved"
max = 0

# two patch gates and at most 81 spare groups of nine cells (1% of the standard-cell area)
[[goal]]
figure = "cells_added"
max = 731

# the two D nets, their two new inputs and the two new nets of the patch, and one tie net a group
[[goal]]
figure = "nets_rerouted"
max = 87

# The patched bench must catch the 1.0 rule, which counts every point outside the window.
[[fault]]
patch = "tests/faults/eco1_outside_ignores_weight.patch"
fails = "bench"
