# Lubango-BTB sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned about 43,000 cells, from trial synthesis at 96 level-0 entries;
# this is a ceiling at twice that
cells = 86000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate, from the memory plan (estimates)
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

[timing]
max_delay_ns = 0.909

# core clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# register port clock, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fetch interface, north edge
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# update interface, south edge
[[timing.port]]
name = ["up_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# register port, west edge, on reg_clk
[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every other port and mode: 40% of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# throughput: two fetch blocks a cycle on level-0 hits
[[goal]]
figure = "bench_fetch_blocks_per_cycle"
min = 2.0

# throughput: one resolved branch accepted a cycle
[[goal]]
figure = "bench_updates_per_cycle"
min = 1.0

# latency: level-0 next-address loop
[[goal]]
figure = "bench_max_l0_loop_cycles"
max = 1

# latency: level-1 pair
[[goal]]
figure = "bench_max_l1_pair_cycles"
max = 5

# latency: level-2 override
[[goal]]
figure = "bench_max_l2_override_cycles"
max = 6

# outline fixed at RTL freeze: 241.056 x 162.270 um die from 63% utilization
[[goal]]
figure = "die_area_um2"
max = 39116.2
