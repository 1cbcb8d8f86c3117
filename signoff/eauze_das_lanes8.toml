# Eauze-DAS eight-lane derivative (release 2.0): the sources and function of release 1.1 at
# LANES = 8, with its own outline
include = "signoff/eauze_das_lanes8.limits.toml"
# the release 1.1 copy of the sources with EAUZE_DAS_LANES defined as 8, made by make lanes8-source
design = "build/lanes8/design.json"

[files]
synth = "build/lanes8/flow/synth/eauze_das.v"
odb = "build/lanes8/flow/final/eauze_das.odb"
gds = "build/lanes8/flow/final/eauze_das.gds"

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
from = ["u_cfg_cdc.settings_request", "u_cfg_cdc.settings_acknowledge", "u_cfg_cdc.settings_missing", "u_cfg_cdc.settings_needed", "u_cfg_cdc.snapshot_request", "u_cfg_cdc.snapshot_acknowledge"]
reason = "request, acknowledge and needs-settings levels of the four-phase handshakes between clk_cfg and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_settings*", "u_cfg_cdc.held_clear"]
reason = "held settings set, stable while the request is high and loaded by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot*"]
reason = "count snapshot, stable while the acknowledge is high and loaded on clk_cfg on the synchronized acknowledge"
