# Scorpius-SRL sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged at the slow corner, with each RAM's own power added
[power]
corner = "SS"
macro_mw = { fakeram7_128x64 = 1.5, fakeregfile_128x64 = 1.2 }

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets in functional mode
[[timing.port]]
name = ["ret*", "ld*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ckpt*", "rwd*", "perr*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "drn*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["s_axi_*", "aresetn"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Port budgets in scan shift, half the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and load latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_load_searches_per_cycle"
min = 2.0

[[goal]]
figure = "bench_stores_in_per_cycle"
min = 1.0

[[goal]]
figure = "bench_stores_out_per_cycle"
min = 1.0

[[goal]]
figure = "bench_burst_stores_per_cycle"
min = 2.0

[[goal]]
figure = "bench_load_latency_bank0"
max = 7

[[goal]]
figure = "bench_load_latency_bank1"
max = 7

[[goal]]
figure = "bench_load_latency_bank2"
max = 7

[[goal]]
figure = "bench_load_latency_bank3"
max = 7

[[goal]]
figure = "bench_load_latency_bank4"
max = 7

[[goal]]
figure = "bench_load_latency_bank5"
max = 7

[[goal]]
figure = "bench_load_latency_bank6"
max = 7

[[goal]]
figure = "bench_load_latency_bank7"
max = 7

# Outline, fixed at RTL freeze: 4:1, sized from a starting utilization of 52%
# of the core area left by the macros and their 2 um halos (10,345.9 um2).
# With the 7,315.6 um2 of cells at freeze this is a core of about
# 312.5 x 78.1 um and, with 2.16 um margins, a die of about 26,120 um2; the
# bound adds 1.5% for rounding to rows and sites and for the cells of a
# bus change. The starting utilization itself is measured by the project.
[[goal]]
figure = "die_area_um2"
max = 26500
