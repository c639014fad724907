# Lubango-BTB on one SRAM shape (release 4.0): the limits of the compact
# derivative, with the level-2 table in sixteen 256x64 macros, from the
# specification
kind = "block"
kit = "asap7"

# planned about 43,000 cells, as for the 1.1 GHz grade; a ceiling at twice that
cells = 86000

[limits]
ir_drop_pct = 3
# the bench catches at least what release 2.1's caught on the same draw:
# 27 of 30 mutants over all modules and 19 of 20 in control logic
mutants_percent = 90
control_mutants_percent = 95

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate at 1.2 GHz: the memory plan's 1.1 GHz figures
# pro rata by frequency (estimates). Power is measured in the functional
# mode at the typical corner, on the bench's workload run from its start.
[power]
macro_mw.fakeram_256x64 = 1.97
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = 0

# crossings and reset inputs, one core period
[timing]
max_delay_ns = 0.833

# core clock, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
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

# fetch interface, north edge: 33.0% and 31.9% of the period, the shares
# of the 1.1 GHz grade's 300 ps and 290 ps
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.266]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# update interface, south edge: 45.1% of the period, the share of 410 ps
[[timing.port]]
name = ["up_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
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

# the L1_UNCHECKED counter of release 1.1 stays tested
[[goal]]
figure = "bench_l1_unchecked_checks"
min = 1

# CONTROL.L0_ALLOC_OFF of release 3.2 stays tested
[[goal]]
figure = "bench_l0_alloc_off_checks"
min = 1

# the compact outline: at most 90% of the die of releases 1.0 to 2.2
# (241.056 x 162.270 um = 39,116.2 um2), still 1.5:1 with its long side
# north
[[goal]]
figure = "die_area_um2"
max = 35204.5

# the outline stays a 1.5:1 rectangle with its long side north: the die's
# east-west width over its north-south height (releases 1.0 to 2.2: 1.486)
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.48
max = 1.52

# power recovery (release 2.1) kept: the power on the workload less the
# SRAMs' fixed part, now twenty 256x64 macros at their full-rate estimate
# (20 x 1.97 mW) and their Liberty leakage (20 x 0.1289 mW)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - 41.978"
max = 8.40

# the power window is the workload's whole run, 3093.3 ns at 833 ps in
# release 2.0
[[goal]]
figure = "workload_ns"
min = 3093.0
