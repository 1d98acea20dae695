kind = "block"
kit = "asap7"

# ceiling, twice the planned 52,000 cells of the nine-macro block
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram7_128x64 = 1.5

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = "lvl_ready"
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "lvl_*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput with lvl_ready held high
[[goal]]
figure = "bench_block_cycles"
max = 64.0

# blocks lost under 10% random lvl_ready low, beyond what the stalled cycles account for
[[goal]]
figure = "stall_excess_blocks"
value = "bench_stall_lost_blocks - bench_stall_cycles / 64.0"
max = 0.0

# outline at 52% starting utilisation of the four-lane synthesis, about 51% to 53%
[[goal]]
figure = "die_area_um2"
min = 33500.0
max = 34800.0
