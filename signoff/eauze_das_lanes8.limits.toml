# Eauze-DAS eight-lane derivative sign-off limits, from the specification

kind = "block"
kit = "asap7"

# about 97,000 cells at eight lanes in trial synthesis; ceiling at twice that
cells = 195000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop is judged with 3 mW in each SRAM
[power]
macro_mw.fakeram_256x64 = 3.0

# clocks, functional mode; uncertainty is [hold, setup]
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets, functional mode
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# one query-head per 16 cycles at eight lanes; first beat within 20 cycles
[[goal]]
figure = "bench_cycles_per_head"
max = 16

[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline frozen with the eight-lane RTL: die 226.152 x 144.720 um (core 217.512 x 136.080 um),
# 1.6 to 1 from 53% starting utilization of the synthesized cells and SRAMs
[[goal]]
figure = "die_area_um2"
max = 32729
