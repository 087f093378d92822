# Staging partition: the specification's limits
kind = "block"
kit = "asap7"
# Planned size as placed, with SLOTS = 96
cells = 40000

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

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# Outline at 54% utilization: the cells of routed run R1 (5,429 um2) over the core less the
# macros (6,882 um2)
[[goal]]
figure = "die_area_um2"
max = 16940
