# Bregenz-ITC: limits of the specification for the flat block

kind = "block"
kit = "asap7"

# twice the estimate of 50,000 standard cells
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# targets stand at SS; macro power for IR is the specification's estimate
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeregfile_32x46 = 1.2

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# management clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "clk_mgmt"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# ingress, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# command port, west edge
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4 master, north edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# redistributor output, east edge, timed to the farthest neighbour
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# register port on clk_mgmt, south edge
[[timing.port]]
name = "mgmt_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clock ports
[[timing.port]]
name = ["clk", "clk_mgmt"]
driver = "BUFx4_ASAP7_75t_R"

# resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# hit throughput, from the workload run's FIGURE hit_mtps line
[[goal]]
figure = "bench_hit_mtps"
min = 850

# hit latency in core cycles, from the FIGURE hit_latency_cycles line
[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# sustained miss throughput, depth over memory latency: MISS_DEPTH 24 over the 128-cycle memory latency of the
# misses run, with clean victims and with dirty ones, from its FIGURE miss_per_cycle and miss_dirty_per_cycle lines
[[goal]]
figure = "bench_miss_per_cycle"
min = 0.1875

[[goal]]
figure = "bench_miss_dirty_per_cycle"
min = 0.1875

# the outline fixed at RTL freeze: 1.6:1 at 54% starting utilization of the first synthesis at
# MISS_DEPTH 24 (246.672 x 154.17 um); the block may not grow to ease closure
[[goal]]
figure = "die_area_um2"
max = 38030
