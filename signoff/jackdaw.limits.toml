# jackdaw: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[power]
workload = "test=virus"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.26]

# Sample port

[[timing.port]]
name = ["smp_frame", "smp_data*"]
modes = ["func"]
input_ns = [2.0, 36.0]
against = "pin"

# Decision port

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 68.0]
against = "pin"
load_ff = 10000

# Register ring

[[timing.port]]
name = ["ring_din"]
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["ring_dout"]
modes = ["func"]
output_ns = [0.0, 50.0]
against = "pin"
load_ff = 10000

# TAP, and every port in shift

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"
load_ff = 10000

# Throughput and workload

[[goal]]
figure = "rotation_cycles_x_lanes"
value = "bench_rotation_cycles * bench_lanes"
max = 1024

[[goal]]
figure = "workload_ns"
max = 86950

# Outline, fixed at RTL freeze: die 3240 x 2592 um (1.25:1, 53% utilization)

[[goal]]
figure = "die_area_um2"
min = 8398000
max = 8398160
