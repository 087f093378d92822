# Top level: the specification's limits
kind = "block"
kit = "asap7"
# Planned size as placed, partitions aside
cells = 30000

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "m_axi_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "s_axis_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "pool*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_rows_per_cycle"
min = 0.24

[[goal]]
figure = "bench_lookups_per_cycle"
min = 0.95

[[goal]]
figure = "bench_prefetch_latency"
max = 11

[[goal]]
figure = "bench_delivery_latency"
max = 8

[[goal]]
figure = "bench_bist_cycles"
max = 50000

# Outline at 52% flat utilization: the cells of routed runs R1 and R2 (four partitions of 5,429 um2
# and the top's own 4,574 um2) over the die less the 30 memories (28,090 um2)
[[goal]]
figure = "die_area_um2"
max = 78650
