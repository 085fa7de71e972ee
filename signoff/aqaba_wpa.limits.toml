# Aqaba-WPA sign-off limits, from the requirements' Targets, Clocks and modes,
# and Interfaces and outline sections, with the outline held from RTL freeze.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, supplies on M8 and M9
[routing]
top_layer = "M7"

# Macro power assumed for static IR drop
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 2.5

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_dp"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_dq"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift, every flop on clk_core
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets against each port's own clock
[[timing.port]]
name = "ltx_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "lrx_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "wdata_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Sustained throughput, from the workload run's FIGURE bytes_per_core_cycle
[[goal]]
figure = "bench_bytes_per_core_cycle"
min = 32.0

# Uncontended snoop latency in core cycles, worst over the runs that print FIGURE snoop_cycles
[[goal]]
figure = "bench_max_snoop_cycles"
max = 5

# Nine 128x64 buffer macros and at least three 64x64 tag macros
[[goal]]
figure = "macro_area_um2"
min = 3230.0

# Outline held from RTL freeze: 302.40 x 120.96 um (5:2, long side south), the die
# that 52% starting utilization gave the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 36600.0
